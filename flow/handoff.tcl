source $::env(FLOW_VARS)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# One corner a session, or the fast view takes the slow corner's clock-to-output and hides hold at the chip.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# The views' constraints leave out set_driving_cell, which the chip gives at its own ports.
set ::clock_tree_built 1
source $out/txd_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -library_name txd_$corner $out/txd_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $out/txd.lef
}

# PIN ORDER
# One line a pin, by edge and then along it, in um from the outline's lower left corner.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set pins {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 * $to_um}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 * $to_um}]
        set layer [[$box getTechLayer] getName]
        set west [expr {abs([$box xMin] - [$die xMin])}]
        set east [expr {abs([$die xMax] - [$box xMax])}]
        set south [expr {abs([$box yMin] - [$die yMin])}]
        set north [expr {abs([$die yMax] - [$box yMax])}]
        set nearest [lindex [lsort -real -index 1 [list [list west $west] [list east $east] \
          [list south $south] [list north $north]]] 0 0]
        set along [expr {$nearest in {west east} ? $y : $x}]
        lappend pins [list $nearest $along [$term getName] $layer $x $y]
      }
    }
  }
  set file [open $out/txd_pins.csv w]
  puts $file "edge,position_um,pin,layer,x_um,y_um"
  foreach pin [lsort -index 0 [lsort -index 1 -real $pins]] {
    lassign $pin edge along name layer x y
    puts $file [format "%s,%.3f,%s,%s,%.3f,%.3f" $edge $along $name $layer $x $y]
  }
  close $file
}
