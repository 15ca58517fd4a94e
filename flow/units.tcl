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
