source [file join [file dirname [info script]] check_common.tcl]

# TARGETS
set slvt_limit_pct 28.0

set design_file [input_file check_vt_share CHECK_DESIGN]
set block [load_design check_vt_share $design_file]
puts "check_vt_share: read $design_file"

# SHARE
# Taps, fill and decap carry no logic and are left out of the count, and so
# are the macros.
run_check slvt {
  set counts {L 0 SL 0 R 0}
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]]
         || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    if { ![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavor] } {
      error "[$inst getName] is a [$master getName], which has no threshold voltage in its name"
    }
    dict incr counts $flavor
    incr total
  }
  if { $total == 0 } {
    error "$design_file holds no standard cells"
  }
  set share [expr { 100.0 * [dict get $counts SL] / $total }]
  set faults {}
  if { $share > $slvt_limit_pct } {
    lappend faults [format "SLVT is %.2f%% of the standard cells, above %.0f%%" $share $slvt_limit_pct]
  }
  report slvt $faults [format "SLVT %d of %d standard cells (%.2f%%), LVT %d, RVT %d" \
    [dict get $counts SL] $total $share [dict get $counts L] [dict get $counts R]]
}

finish check_vt_share
