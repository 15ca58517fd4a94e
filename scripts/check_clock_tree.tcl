source [file join [file dirname [info script]] check_common.tcl]

# TARGETS
# SRAM clock pins lead the mean register arrival of clk by about 60 ps at SS,
# which gives the SRAMs their hold margin. The lead shrinks at FF but must not
# vanish there.
set sram_advance_ps {ss {40.0 80.0} ff {0.0 ""}}

set design_file [input_file check_clock_tree CHECK_DESIGN]
set vars_file [input_file check_clock_tree FLOW_VARS]
set sdc_file [input_file check_clock_tree CHECK_SDC]
uplevel #0 [list source $vars_file]

# TIMING VIEW
# Both corners are loaded together. Parasitics are estimated from placement,
# the same for a tree that is placed or routed.
if { [catch {
  define_corners ss ff
  foreach lib [setting SLOW_LIB_FILES] {
    read_liberty -corner ss $lib
  }
  foreach lib [setting FAST_LIB_FILES] {
    read_liberty -corner ff $lib
  }
} message] } {
  stop check_clock_tree inputs "the libraries can't be read: $message"
}
set block [load_design check_clock_tree $design_file]
if { [catch {
  source [setting LAYER_PARASITICS_FILE]
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} message] } {
  stop check_clock_tree inputs "the timing view can't be set up: $message"
}
puts "check_clock_tree: read $design_file with $sdc_file"

# TREE
# A clock port that still drives a register or an SRAM itself has no tree.
run_check tree {
  set faults {}
  set buffers {}
  foreach clock {clk ring_clk} {
    set port [$block findBTerm $clock]
    if { $port == "NULL" || [$port getNet] == "NULL" } {
      lappend faults "$clock is missing or open"
      continue
    }
    set direct 0
    foreach iterm [[$port getNet] getITerms] {
      set inst [$iterm getInst]
      if { [is_register $inst] || [[$inst getMaster] isBlock] } {
        incr direct
      }
    }
    if { $direct > 0 } {
      lappend faults "the $clock port drives $direct registers and SRAMs without a tree"
    }
  }
  report tree $faults "clk and ring_clk reach their registers and SRAMs through a tree"
}

# ARRIVALS
# The latency of a pin is the midpoint of its early and late arrival of the
# clock's rising edge, as for the mean arrival that the port budgets count
# from.
proc arrival { pin clock scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 || [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc summary { values } {
  set count [llength $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / double($count) }]
  return [list $count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

# SRAMs by their timing names, which lack the database's escapes.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macros [string map {\\ {}} [$inst getName]] [$inst getName]
  }
}

set figures {}
run_check latency {
  set faults {}
  set lines {}
  foreach clock {clk ring_clk} {
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if { ![dict exists $macros [get_full_name [get_cells -of_objects $pin]]] } {
        lappend registers $pin
      }
    }
    set srams {}
    if { $clock == "clk" } {
      set srams [lmap name [dict values $macros] { get_pins $name/clk }]
    }
    if { $registers == {} } {
      lappend faults "$clock clocks no register"
      continue
    }
    foreach scene {ss ff} {
      foreach group {registers srams} {
        set values {}
        foreach pin [set $group] {
          set value [arrival $pin $clock $scene]
          if { $value == "" } {
            lappend faults "[get_full_name $pin] has no arrival of $clock at $scene"
            continue
          }
          lappend values $value
        }
        if { $values == {} } {
          continue
        }
        lassign [summary $values] count minimum maximum mean
        dict set figures $clock $scene $group [list $count $minimum $maximum $mean]
        lappend lines [format "%-8s %-2s %-9s %5d pins, latency min %7.1f max %7.1f mean %7.1f ps, skew %6.1f ps" \
          $clock $scene $group $count $minimum $maximum $mean [expr { $maximum - $minimum }]]
      }
    }
  }
  foreach line $lines {
    puts "check_clock_tree: $line"
  }
  report latency $faults "latencies of every register and SRAM clock pin at ss and ff"
}

# SRAM CLOCK ADVANCE
run_check advance {
  set faults {}
  set notes {}
  foreach scene {ss ff} {
    if { ![dict exists $figures clk $scene srams] || ![dict exists $figures clk $scene registers] } {
      lappend faults "no SRAM or register clock pin of clk was timed at $scene"
      continue
    }
    set sram_count [lindex [dict get $figures clk $scene srams] 0]
    if { $sram_count != 9 } {
      lappend faults "clk reaches $sram_count SRAM clock pins at $scene, not 9"
    }
    set register_mean [lindex [dict get $figures clk $scene registers] 3]
    set latest_sram [lindex [dict get $figures clk $scene srams] 2]
    set earliest_sram [lindex [dict get $figures clk $scene srams] 1]
    set advance [expr { $register_mean - $latest_sram }]
    set largest [expr { $register_mean - $earliest_sram }]
    lassign [dict get $sram_advance_ps $scene] low high
    if { $high == "" && $advance <= $low } {
      lappend faults [format "at %s the SRAM clock pins lead the mean register arrival by %.1f to %.1f ps, not more than %.0f ps" \
        $scene $advance $largest $low]
    } elseif { $high != "" && ($advance < $low || $largest > $high) } {
      lappend faults [format "at %s the SRAM clock pins lead the mean register arrival by %.1f to %.1f ps, outside %.0f to %.0f ps" \
        $scene $advance $largest $low $high]
    }
    lappend notes [format "%s %.1f to %.1f ps" $scene $advance $largest]
  }
  report advance $faults "SRAM clock pins lead the mean register arrival by [join $notes {, }]"
}

finish check_clock_tree
