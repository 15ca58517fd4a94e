# PLACED TIMING
# The detailed placement step reloads the platform's wire values, so the project's are taken again here.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

foreach corner {slow fast} {
  set setup_wns [worst_slack -max -corner $corner]
  set setup_tns [total_negative_slack -max -corner $corner]
  set hold_wns [worst_slack -min -corner $corner]
  set hold_tns [total_negative_slack -min -corner $corner]
  puts [format "PLACED %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps" \
    $corner $setup_wns $setup_tns $hold_wns $hold_tns]
}
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $::env(REPORTS_DIR)/3_placed_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > $::env(REPORTS_DIR)/3_placed_hold.rpt

# CELLS, AREA AND SLACK BY UNIT
source $::env(TXD_FLOW_DIR)/units.tcl
report_units
report_design_area
report_unit_slack setup slow
report_unit_slack hold fast

# THROUGH BUS
source $::env(TXD_FLOW_DIR)/through_bus.tcl
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {stage ports} {first lsu_in_* second lsu_out_*} {
  set xs {}
  foreach inst [bus_registers $ports] {
    lappend xs [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
  }
  puts [format "THROUGH BUS %s stage: %d registers from x %.1f to %.1f um" $stage [llength $xs] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# LAYOUT AND NETLIST
# Pictures, the layout checks and the equivalence check read these, since other tools can't read this database.
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
