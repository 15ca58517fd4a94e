source $::env(TXD_FLOW_DIR)/stage_report.tcl

# POST-ROUTE HOLD REPAIR
# Hold is repaired before routing against estimated wires, and a few short paths come out a few ps worse once the
# wires are extracted (route-4: three input-port paths, down to -2.9 ps at sign-off). They are judged here on the
# extracted wires with a margin that covers the gap to sign-off's extraction, repaired with delay buffers, and
# routed again incrementally. Only the new and resized cells may move.
set hold_margin 5.0
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_stage_timing 5_2_routed

set block [ord::get_db_block]
source $::env(TXD_FLOW_DIR)/hold_trim.tcl

# HOLD BUFFER TRIM
# Padding goes where the extracted layout shows it to be more than the hold margin of the repairs before routing
# (HOLD_SLACK_MARGIN, 10 ps) asks for, with a guard of 2 ps for the joined nets, whose wires change. What the trim
# leaves under the margin below is repaired there.
set trim_aim 10.0
set trim_guard 2.0
set trimmed [hold_trim_candidates $trim_aim $trim_guard {slow fast}]
puts [format "ROUTE TRIM %d hold buffers keep more than %.1f ps past an aim of %.1f ps at both corners" \
  [llength $trimmed] $trim_guard $trim_aim]
if {[llength $trimmed] > 0} {
  global_route -start_incremental
  remove_hold_buffers $trimmed
  global_route -end_incremental
  detailed_route {*}$::all_args
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_stage_timing 5_2_trimmed
}

set worst [worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
puts [format "ROUTE ECO worst hold %.1f ps against a margin of %.1f ps, %d slew misses" $worst $hold_margin $slew_misses]
if {$worst < $hold_margin || $slew_misses > 0} {
  set_dont_use $::env(DONT_USE_CELLS)
  set before [llength [$block getInsts]]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  # The router's own options for this repair come from tools/tools.mk.
  repair_timing -hold -hold_margin $hold_margin {*}$::env(PNR_ROUTED_HOLD_ARGS)

  # A hold buffer at the driver of a long net drove 103 um of wire to a scan input at 0.43 ns in route-6. The new
  # nets have no extracted wires yet, so slew and load are repaired on wires estimated from placement.
  estimate_parasitics -placement
  repair_design
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  puts [format "ROUTE ECO %d cells added" [expr {[llength [$block getInsts]] - $before}]]

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_stage_timing 5_2_eco
  puts [format "ROUTE ECO %d slew misses after repair" [sta::max_slew_violation_count]]
}
