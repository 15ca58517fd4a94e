source $::env(TXD_FLOW_DIR)/clock_arrival.tcl
source $::env(TXD_FLOW_DIR)/stage_report.tcl
source $::env(TXD_FLOW_DIR)/units.tcl

# EXTRACTED TIMING
# The flow's report reads the extracted parasitics once. Each corner reads them here again, or hold at FF comes
# out a few ps away from the sign-off figure.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_stage_timing 6_final
report_clock_arrivals final

# SRAM INPUTS
# The clock advance is there for hold at these pins, which is judged at FF.
set sram_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend sram_inputs {*}[get_pins [$inst getName]/* -filter "direction == input && name != clk"]
  }
}
foreach {corner check} {fast min slow min fast max slow max} {
  with_output_to_variable text {report_checks -to $sram_inputs -corner $corner -path_delay $check -digits 1}
  regexp {(-?[\d.]+)\s+slack} $text -> slack
  puts [format "SRAM inputs %s %s slack %s ps" $corner [expr {$check eq "min" ? "hold" : "setup"}] $slack]
}

# AREA AND CELLS
report_units
report_design_area
