source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(LAYER_PARASITICS_FILE)

set faults {}
set block [ord::get_db_block]

# CONSTRAINTS
# The constraint files are read again with every query checked, since the flow's copy has already dropped
# whatever matched nothing.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::unchecked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::unchecked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
set ::unmatched {}
source $::env(TXD_SDC)
foreach query $::unmatched {
  lappend faults "constraint matches nothing: $query"
}

# ENDPOINTS
estimate_parasitics -placement
with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock}
foreach line [split $setup_report "\n"] {
  if {[string trim $line] ne ""} {
    lappend faults "timing check: [string trim $line]"
  }
}

# MACROS
# Macros stand on the row and site grid, which also puts them on the manufacturing grid.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [[$inst getBBox] getBox]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "macro $name is not fixed: [$inst getPlacementStatus]"
  }
  if {![$core contains $box]} {
    lappend faults "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend faults "macro $name is off the site grid at [$box xMin] [$box yMin]"
  }
  foreach other $macros {
    if {$other ne $inst && [$box overlaps [[$other getBBox] getBox]]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[[$row getBBox] overlaps $box]} {
      lappend faults "row [$row getName] and perhaps others run under macro $name"
      break
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Cells are not yet legal at this step, so the grid is checked without their pin shapes.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply net $net: $message"
  }
}

# The placed design goes out as DEF too, for tools that can't read this database.
write_def $::env(RESULTS_DIR)/3_3_place_gp.def

# RESULT
set report [open $::env(REPORTS_DIR)/ci_checks.txt w]
foreach fault $faults {
  puts $report $fault
}
puts $report [expr {[llength $faults] ? "CHECKS FAIL ([llength $faults])" : "CHECKS PASS"}]
close $report
puts "[llength $faults] faults, see $::env(REPORTS_DIR)/ci_checks.txt"
