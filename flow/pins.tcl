set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set centre_x [expr {$die_ux / 2.0}]

# PORTS BY INTERFACE
# Bus bits go in ascending order along each edge.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      utl::error FLW 911 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Places the ports in a row from one end, one every pitch um, on tracks of the layer.
set ::placed_ports {}
proc place_row {names layer edge start pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_ux [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set die_uy [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    set lines [$tracks getGridX]
  } else {
    set lines [$tracks getGridY]
  }
  set origin [expr {[lindex $lines 0] / double($dbu)}]
  set step [expr {([lindex $lines 1] - [lindex $lines 0]) / double($dbu)}]
  set position $start
  foreach name $names {
    set on_track [expr {$origin + round(($position - $origin) / $step) * $step}]
    switch $edge {
      north { set location [list $on_track $die_uy]; set size {0.024 0.384} }
      south { set location [list $on_track 0.0]; set size {0.024 0.384} }
      west  { set location [list 0.0 $on_track]; set size {0.384 0.024} }
      east  { set location [list $die_ux $on_track]; set size {0.384 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend ::placed_ports $name
    set position [expr {$position + $pitch}]
  }
}

# NORTH
# Core clock and reset at the centre, quad requests over the west half and filtered quads over the east half.
place_row {clk rst_n} M5 north [expr {$centre_x - 0.48}] 0.96
place_row [ports_matching {quad_in_valid quad_in_ready quad_in_pixel*}] M5 north [expr {$centre_x - 98.0}] 0.48
place_row [ports_matching {quad_out_valid quad_out_ready quad_out_texel*}] M5 north [expr {$centre_x + 4.8}] 0.48

# SOUTH
# The L1 ports sit below the miss unit at the centre, the test ports east of them.
place_row [ports_matching {l1_req_valid l1_req_ready l1_req_data* l1_ret_valid l1_ret_credit l1_ret_data*}] \
  M5 south [expr {$centre_x - 57.6}] 0.384
place_row [ports_matching {test_mode scan_en scan_in* scan_out*}] M5 south [expr {$centre_x + 62.4}] 0.48

# THROUGH BUS
# Both edges carry the bus at the same heights and in the same bit order, in a band of the south strip below
# the banks and clear of the crossbar.
set band_bottom 4.32
place_row [ports_matching {lsu_in_data* lsu_in_ctrl*}] M4 west $band_bottom 0.096
place_row [ports_matching {lsu_out_data* lsu_out_ctrl*}] M4 east $band_bottom 0.096

# REGISTER RING
place_row [ports_matching {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}] \
  M4 west 60.48 0.192

# Every signal port must have a place.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $::placed_ports} {
    utl::error FLW 912 "port [$bterm getName] has no side"
  }
}
