# Cells by top-level unit, with each unit's name taken from the start of its cells' names. Taps and fill
# belong to no unit, and repeated units (decoder[0], decoder[1]) count together.
proc report_units {} {
  set counts {}
  set slvt 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set unit "(top)"
    if {[regexp {^([^./]+)[./]} $name -> head]} {
      regsub {\[\d+\]$} $head {} unit
    }
    dict incr counts $unit
    incr total
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts [format "UNIT %-20s %7d" $unit $count]
  }
  puts [format "UNIT %-20s %7d" total $total]
  puts [format "SLVT %d of %d cells, %.1f%%" $slvt $total [expr {100.0 * $slvt / $total}]]
}

# Worst slack of each unit's endpoints, and how many come within 100 ps, from one report of every endpoint.
# Output ports count together, and cells outside every unit count as the top level.
proc report_unit_slack {check corner} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  with_output_to_variable ends {
    report_checks -corner $corner -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -format end
  }
  set worst {}
  set near {}
  foreach line [split $ends "\n"] {
    if {![regexp {^(\S+)\s+(\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)} $line \
      -> endpoint cell required arrival slack]} {
      continue
    }
    set name [string map {\\ {}} $endpoint]
    set unit "(top)"
    if {$cell eq "" || [string match "(output)*" $cell]} {
      set unit "(ports)"
    } elseif {[regexp {^([^./]+)\.} $name -> head]} {
      regsub {\[\d+\]$} $head {} unit
    }
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
      dict set worst $unit $slack
    }
    dict incr near $unit [expr {$slack < 100}]
  }
  foreach {unit slack} [lsort -stride 2 -index 1 -real $worst] {
    puts [format "SLACK %s %s %-20s %8.1f ps, %d endpoints under 100 ps" $check $corner $unit $slack \
      [dict get $near $unit]]
  }
}
