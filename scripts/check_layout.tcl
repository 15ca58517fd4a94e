# TARGETS
set utilization_pct 46.0
set utilization_margin_pct 1.5
set aspect_range {1.4 1.8}
set signal_layers {M2 M7}
set chain_count 16
set chain_spread 0.10
set scan_en_fanout 32

set ::passed 0
set ::failed 0

proc report { check faults summary } {
  if { $faults == {} } {
    puts "PASS $check: $summary"
    incr ::passed
    return
  }
  foreach fault [lrange $faults 0 19] {
    puts "FAIL $check: $fault"
  }
  if { [llength $faults] > 20 } {
    puts "FAIL $check: [expr { [llength $faults] - 20 }] more"
  }
  incr ::failed
}

proc run_check { check body } {
  if { [catch { uplevel #0 $body } message] } {
    puts "FAIL $check: the check stopped: $message"
    incr ::failed
  }
}

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc is_through { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc setting { name } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return ""
}

# INPUTS
foreach name {LAYOUT_DEF FLOW_VARS} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    puts "FAIL inputs: $name does not name a readable file"
    puts "check_layout: 0 passed, 1 failed"
    exit 1
  }
}
source $::env(FLOW_VARS)
foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [center $die] die_x die_y

set macros {}
set cells {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
  if { [regexp {^(SDF|DFF|DLL|DHL)} [$master getName]] } {
    lappend registers $inst
  }
}

# OUTLINE
run_check outline {
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set ratio [expr { $width / $height }]
  set faults {}
  if { $ratio < [lindex $aspect_range 0] || $ratio > [lindex $aspect_range 1] } {
    lappend faults [format "die %.1f x %.1f um is %.2f:1 west to east, outside %s:1 to %s:1" \
      $width $height $ratio {*}$aspect_range]
  }
  report outline $faults [format "die %.1f x %.1f um, %.2f:1" $width $height $ratio]
}

# UTILIZATION
# The starting figure is that of the netlist after the scan swap, so the cells
# that scan stitching and port buffering add are left out. The margin covers the
# outline's snap to the site grid and the cells that placement resizes or adds.
run_check utilization {
  set start 0.0
  set placed 0.0
  foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    if { [regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]
         || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
    set placed [expr { $placed + $area }]
    if { [regexp {^scan_} [$inst getName]] || [regexp {^(input|output)[0-9]+$} [$inst getName]] } {
      continue
    }
    set start [expr { $start + $area }]
  }
  set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
  set start_pct [expr { 100.0 * $start / $core_area }]
  set placed_pct [expr { 100.0 * $placed / $core_area }]
  set faults {}
  set configured [setting CORE_UTILIZATION]
  if { $configured != "" && $configured != $utilization_pct } {
    lappend faults "the flow sets CORE_UTILIZATION $configured, not $utilization_pct"
  }
  if { abs($start_pct - $utilization_pct) > $utilization_margin_pct } {
    lappend faults [format "the netlist fills %.1f%% of the core at the start, not %.1f%% within %.1f points" \
      $start_pct $utilization_pct $utilization_margin_pct]
  }
  report utilization $faults [format "%.1f%% at the start and %.1f%% placed, of a %.0f um2 core" \
    $start_pct $placed_pct $core_area]
}

# MACRO KEEP-OUTS
run_check keepouts {
  set faults {}
  set halo_x [setting MACRO_ROWS_HALO_X]
  set halo_y [setting MACRO_ROWS_HALO_Y]
  if { $halo_x == "" || $halo_y == "" } {
    lappend faults "the flow sets no MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y"
    set halo_x 0
    set halo_y 0
  }
  set keepouts {}
  foreach macro $macros {
    set box [$macro getBBox]
    set margin_x [expr { int($halo_x * [$block getDbUnitsPerMicron]) }]
    set margin_y [expr { int($halo_y * [$block getDbUnitsPerMicron]) }]
    set halo [$macro getHalo]
    if { $halo != "NULL" } {
      set margin_x [expr { max($margin_x, [$halo xMin], [$halo xMax]) }]
      set margin_y [expr { max($margin_y, [$halo yMin], [$halo yMax]) }]
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend faults "[$macro getName] reaches out of the core"
    }
    lappend keepouts [list $macro [expr { [$box xMin] - $margin_x }] [expr { [$box yMin] - $margin_y }] \
      [expr { [$box xMax] + $margin_x }] [expr { [$box yMax] + $margin_y }]]
  }
  for { set i 0 } { $i < [llength $macros] } { incr i } {
    for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
      lassign $keepout macro x_low y_low x_high y_high
      if { [$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low } {
        lappend faults "row [$row getName] enters the keep-out of [$macro getName]"
      }
    }
  }
  foreach inst $cells {
    if { ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout macro x_low y_low x_high y_high
      if { [$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low } {
        lappend faults "[$inst getName] lies within the keep-out of [$macro getName]"
      }
    }
  }
  report keepouts $faults "[llength $macros] macros, halo $halo_x x $halo_y um, no row or cell inside"
}

# PIN SIDES
# The through bus leaves the east edge on the same tracks as it enters the west.
run_check pins {
  set rules {
    quad_in_*  {north west}
    quad_out_* {north east}
    clk        {north any}
    rst_n      {north any}
    l1_*       {south any}
    test_mode  {south any}
    scan_*     {south any}
    lsu_in_*   {west any}
    lsu_out_*  {east any}
    ring_*     {west any}
  }
  set faults {}
  set pin_y {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if { $boxes == {} } {
      lappend faults "$name is not placed"
      continue
    }
    set box [lindex $boxes 0]
    lassign [center $box] x y
    dict set pin_y $name $y
    set distances [list \
      north [expr { [$die yMax] - [$box yMax] }] south [expr { [$box yMin] - [$die yMin] }] \
      west [expr { [$box xMin] - [$die xMin] }] east [expr { [$die xMax] - [$box xMax] }]]
    set side ""
    set nearest ""
    foreach { edge distance } $distances {
      if { $nearest == "" || $distance < $nearest } {
        set side $edge
        set nearest $distance
      }
    }
    set half [expr { $x < $die_x ? "west" : "east" }]
    set rule ""
    foreach { pattern wanted } $rules {
      if { [string match $pattern $name] } {
        set rule $wanted
        break
      }
    }
    if { $rule == "" } {
      lappend faults "$name has no side in the floorplan"
    } elseif { $side != [lindex $rule 0] || ([lindex $rule 1] != "any" && $half != [lindex $rule 1]) } {
      lappend faults "$name is on the $side edge, $half half; it belongs [join [lsearch -all -inline -not $rule any]]"
    }
  }
  foreach name [dict keys $pin_y lsu_in_*] {
    set partner [string map {lsu_in_ lsu_out_} $name]
    if { ![dict exists $pin_y $partner] } {
      lappend faults "$name has no $partner"
    } elseif { [dict get $pin_y $name] != [dict get $pin_y $partner] } {
      lappend faults [format "%s leaves at y %.3f um, %s enters at %.3f um" $partner \
        [microns [dict get $pin_y $partner]] $name [microns [dict get $pin_y $name]]]
    }
  }
  report pins $faults "[dict size $pin_y] ports on their edges, through bus level"
}

# MACRO ORIENTATION
# Every macro beside the centre line faces its pins to it, so the west group is
# mirrored. A macro that stands across the line may face either way.
run_check macros {
  set faults {}
  set centred 0
  foreach macro $macros {
    set orient [$macro getOrient]
    if { $orient ni {R0 MY MX R180} } {
      lappend faults "[$macro getName] is turned $orient"
      continue
    }
    set sum 0.0
    set count 0
    foreach iterm [$macro getITerms] {
      if { [$iterm getSigType] == "SIGNAL" } {
        set sum [expr { $sum + [lindex [center [$iterm getBBox]] 0] }]
        incr count
      }
    }
    set box [$macro getBBox]
    lassign [center $box] macro_x
    if { $count == 0 || ([$box xMin] <= $die_x && [$box xMax] >= $die_x) } {
      incr centred
      continue
    }
    set pins_x [expr { $sum / $count }]
    if { ($pins_x - $macro_x) * ($die_x - $macro_x) <= 0 } {
      lappend faults "[$macro getName] ($orient) faces its pins away from the centre"
    }
  }
  report macros $faults "[expr { [llength $macros] - $centred }] macros face the centre line, $centred stand across it"
}

# SCAN CHAINS
# Chains are followed from scan_in to scan_out through SI pins, buffers and
# lockup latches, so a chain that breaks, forks or ends on the wrong port fails.
run_check chains {
  set faults {}
  set on_chain {}
  set lengths {}
  set lockups 0
  for { set index 0 } { $index < $chain_count } { incr index } {
    set port [$block findBTerm "scan_in\[$index\]"]
    if { $port == "NULL" || [$port getNet] == "NULL" } {
      lappend faults "scan_in\[$index\] is missing"
      lappend lengths 0
      continue
    }
    set net [$port getNet]
    set length 0
    set ended 0
    while { !$ended } {
      set found {}
      set pending [list $net]
      for { set visited 0 } { $visited < 64 && $pending != {} } { incr visited } {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
          if { [string match "scan_out*" [$bterm getName]] } {
            lappend found [list port $bterm]
          }
        }
        foreach iterm [$current getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          set master [[$inst getMaster] getName]
          if { $pin == "SI" && [string match "SDF*" $master] } {
            lappend found [list flop $inst]
          } elseif { $pin == "D" && [string match "DLL*" $master] } {
            lappend found [list latch $inst]
          } elseif { [is_through $inst] } {
            lappend pending [[$inst findITerm Y] getNet]
          }
        }
      }
      if { [llength $found] != 1 } {
        lappend faults "chain $index [expr { $found == {} ? "breaks" : "forks" }] after $length flip-flops"
        break
      }
      lassign [lindex $found 0] kind object
      switch $kind {
        port {
          if { [$object getName] != "scan_out\[$index\]" } {
            lappend faults "chain $index ends on [$object getName]"
          }
          set ended 1
        }
        latch {
          incr lockups
          dict set on_chain $object $index
          set net [[$object findITerm Q] getNet]
        }
        flop {
          if { [dict exists $on_chain $object] } {
            lappend faults "chain $index meets [$object getName] a second time"
            break
          }
          dict set on_chain $object $index
          incr length
          set net [[$object findITerm QN] getNet]
        }
      }
      if { $net == "NULL" } {
        lappend faults "chain $index stops at an open output after $length flip-flops"
        break
      }
    }
    lappend lengths $length
  }
  foreach inst $registers {
    set master [[$inst getMaster] getName]
    if { [string match "SDF*" $master] && ![dict exists $on_chain $inst] } {
      lappend faults "[$inst getName] is on no chain"
    } elseif { [regexp {^(DFF|DHL)} $master] } {
      lappend faults "[$inst getName] is a $master, not a scan flip-flop"
    } elseif { [string match "DLL*" $master] && ![dict exists $on_chain $inst] } {
      lappend faults "[$inst getName] is a latch off the chains"
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if { $longest > (1.0 + $chain_spread) * $shortest } {
    lappend faults "chain lengths run from $shortest to $longest flip-flops, more than [expr { int(100 * $chain_spread) }]% apart"
  }
  report chains $faults "$chain_count chains of $shortest to $longest flip-flops, $lockups lockup latches"
}

# SCAN ENABLE TREE
run_check scan_en {
  set faults {}
  set reached {}
  set widest 0
  set buffers 0
  set port [$block findBTerm scan_en]
  set pending [list [$port getNet]]
  while { $pending != {} } {
    set pending [lassign $pending net]
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if { [is_through $inst] } {
        incr buffers
        lappend pending [[$inst findITerm Y] getNet]
      } elseif { [[$iterm getMTerm] getName] == "SE" } {
        dict set reached $inst 1
      }
    }
    set widest [expr { max($widest, $loads) }]
    if { $loads > $scan_en_fanout } {
      lappend faults "[$net getName] on the scan_en tree drives $loads pins"
    }
  }
  foreach inst $registers {
    if { [string match "SDF*" [[$inst getMaster] getName]] && ![dict exists $reached $inst] } {
      lappend faults "[$inst getName] takes SE from off the scan_en tree"
    }
  }
  report scan_en $faults "$buffers buffers, at most $widest loads a net"
}

# ROUTING LAYERS
run_check layers {
  proc level { name } {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if { $layer == "NULL" } {
      return -1
    }
    return [$layer getRoutingLevel]
  }
  set faults {}
  set lowest [level [lindex $signal_layers 0]]
  set highest [level [lindex $signal_layers 1]]
  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
    set value [setting $name]
    if { $value == "" } {
      if { $name in {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} } {
        lappend faults "the flow sets no $name"
      }
      continue
    }
    if { [level $value] < $lowest || [level $value] > $highest } {
      lappend faults "the flow sets $name to $value"
    }
  }
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if { [level $layer] < $lowest || [level $layer] > $highest } {
          lappend faults "[$bterm getName] has a pin on $layer"
        }
      }
    }
  }
  report layers $faults "signals on [join $signal_layers { to }]"
}

puts "check_layout: $::passed passed, $::failed failed"
exit [expr { $::failed > 0 }]
