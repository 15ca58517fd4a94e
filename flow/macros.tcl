set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set centre_x [expr {($core_lx + $core_ux) / 2.0}]

# FIND THE SRAMS
set banks {}
set header_cache ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {bank\\?\[(\d+)\\?\]} $name -> index]} {
    dict set banks $index $inst
  } elseif {[string match *header_cache* $name]} {
    set header_cache $inst
  } else {
    utl::error FLW 901 "SRAM $name is neither a texel bank nor the header cache"
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || $header_cache eq ""} {
  utl::error FLW 902 "expected banks 0 to 7 and the header cache, found [dict keys $banks] and '$header_cache'"
}

# GRID
# Macro corners sit on multiples of 2.16 um from the core origin: eight rows high and forty sites wide, which
# also puts every SRAM pin on an M4 track.
set step 2.16
proc snap {value origin step} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

set master [[dict get $banks 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# TEXEL BANKS
# Banks of x[1] = 0 sit west of the centre and those of x[1] = 1 east of it, each group as an inner and an
# outer column of two. Every bank's pins face the centre, so the west group is mirrored. The crossbar fills
# the gap between the inner columns. The outer column's pins reach the centre over the inner column on M5
# and M6 through a routing channel that is too narrow for rows.
set crossbar_width 54.0
set channel_width 5.4
set bank_bottom [snap [expr {$core_ly + 32.4}] $core_ly $step]

set inner_west [snap [expr {$centre_x - $crossbar_width / 2.0 - $sram_width}] $core_lx $step]
set outer_west [snap [expr {$inner_west - $channel_width - $sram_width}] $core_lx $step]
set inner_east [snap [expr {$centre_x + $crossbar_width / 2.0}] $core_lx $step]
set outer_east [snap [expr {$inner_east + $sram_width + $channel_width}] $core_lx $step]

set columns [dict create \
  0 [list $inner_west MY 0] 2 [list $inner_west MY 1] 4 [list $outer_west MY 0] 6 [list $outer_west MY 1] \
  1 [list $inner_east R0 0] 3 [list $inner_east R0 1] 5 [list $outer_east R0 0] 7 [list $outer_east R0 1]]

# The upper bank of a column starts on the next grid step, 1.2 um above the lower one.
set bank_upper [snap [expr {$bank_bottom + $sram_height + $step / 2.0}] $core_ly $step]
dict for {index place} $columns {
  lassign $place x orientation row
  set y [expr {$row ? $bank_upper : $bank_bottom}]
  place_macro -macro_name [[dict get $banks $index] getName] -location [list $x $y] -orientation $orientation -exact
}

# HEADER CACHE
# The header cache stands on the south edge below the crossbar, with its pins to the west where the miss unit
# sits. It is flush with the core edge, so no short rows are left below it.
set header_x [snap [expr {$centre_x - $sram_width / 2.0}] $core_lx $step]
place_macro -macro_name [$header_cache getName] -location [list $header_x $core_ly] -orientation R0 -exact

foreach inst [concat [dict values $banks] [list $header_cache]] {
  $inst setPlacementStatus FIRM
}
