source $::env(TXD_FLOW_DIR)/clock_arrival.tcl
source $::env(TXD_FLOW_DIR)/stage_report.tcl

# GLOBAL ROUTE TIMING
estimate_parasitics -global_routing
report_stage_timing 5_grt
report_clock_arrivals routed
