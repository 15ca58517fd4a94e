source $::env(TXD_FLOW_DIR)/through_bus.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# THROUGH BUS
# The first stage stands in the western third and the second in the eastern third, both in the band of the
# south strip that carries the bus pins. Other cells may share these regions.
set band_top [expr {[$core yMin] + round(30.24 * $dbu)}]
set third [expr {[$core dx] / 3}]
set stages [list \
  through_bus_west lsu_in_* [$core xMin] [expr {[$core xMin] + $third}] \
  through_bus_east lsu_out_* [expr {[$core xMax] - $third}] [$core xMax]]

foreach {name ports x_low x_high} $stages {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x_low [$core yMin] $x_high $band_top
  $region setRegionType INCLUSIVE
  foreach inst [bus_registers $ports] {
    $region addInst $inst
  }
}
