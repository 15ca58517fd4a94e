# LIBRARIES
# LVT comes first, so it sets the units and gives the flops.
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}

# The clock gate cell and the port driver are RVT cells.
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
read_liberty $lib_dir/fakeram_256x64.lib

# CELL CHOICE
# DFFHQx4 has no scan twin, and flops, latches and clock gates stay LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* DFFHQx4_ASAP7_75t_* *DFF*_ASAP7_75t_SL DHL*_SL DLL*_SL}

# SOURCES
# NUM_DECODERS is given for trial builds only. Otherwise the RTL's own value stands.
if {$env(NUM_DECODERS) ne ""} {
  read_rtl -top txd -parameter NUM_DECODERS=$env(NUM_DECODERS) {*}$env(RTL_FILES)
} else {
  read_rtl -top txd {*}$env(RTL_FILES)
}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# CONSTRAINTS
set_thread_count $env(THREADS)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# BUILD
synthesize -stages $env(SYNTH_DIR)/stages

# REPORTS
report_results > $env(SYNTH_DIR)/results.txt
report_estimate > $env(SYNTH_DIR)/estimate.txt
report_cell_usage > $env(SYNTH_DIR)/cells.txt
report_checks -path_count 20 > $env(SYNTH_DIR)/paths.txt
write_netlist -flat -paths $env(SYNTH_DIR)/txd.v

# CELLS BY UNIT
# A unit's cells carry its instance name first. Repeated units (decoder[0], decoder[1]) count together.
set counts {}
set slvt 0
set cells [get_cells *]
foreach cell $cells {
  set unit "(top)"
  if {[regexp {^([^./]+)[./]} [get_full_name $cell] -> head]} {
    regsub {\[\d+\]$} $head {} unit
  }
  dict incr counts $unit
  if {[string match *_SL [get_property $cell ref_name]]} {
    incr slvt
  }
}
set report [open $env(SYNTH_DIR)/units.txt w]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $report [format "%-20s %7d" $unit $count]
}
puts $report [format "%-20s %7d" total [llength $cells]]
puts $report [format "SLVT %d of %d cells, %.1f%%" $slvt [llength $cells] [expr {100.0 * $slvt / [llength $cells]}]]
close $report
