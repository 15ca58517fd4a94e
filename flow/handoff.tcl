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
