# The swap makes new instances, so it runs before the through-bus registers join their regions.
source $::env(TXD_FLOW_DIR)/scan_swap.tcl
source $::env(TXD_FLOW_DIR)/regions.tcl

# STARTING UTILIZATION
report_design_area
