# HOLD BUFFER TRIM
# The hold repairs before routing judge hold on estimated wires, and pad ends that meet their margin narrowly too.
# On the global routes the clock tree of clk comes out with about twice the skew that extraction then finds (46.8
# against 27.5 ps at SS in route-7). On the extracted layout of route-7, most register inputs right behind a hold
# buffer had 20 to 45 ps of hold slack at the worse corner, where the repairs aimed at 10. This step takes such
# padding out on the routed and extracted layout: a hold buffer goes when every register input and output port that
# it reaches keeps at least the aim plus a guard at both corners, counting the delay that the buffer takes with it
# and that of every buffer already taken out ahead of it. Buffers with the fewest endpoints are judged first.
#
# A buffer is counted as taking with it the whole delay from the output of the cell or port that drives it to the
# latest of its loads, the wires on both sides included, as if the joined net had no wire at all. In a first trial
# that counted the buffer's own delay alone, 2,522 buffers went and the worst hold slack at FF fell from 2.3 to
# 0.3 ps; counted as here, 2,368 went and it stood at 4.3 ps.
#
# Only cells named by the hold repair are candidates. The net that drove a buffer takes over its loads, and loses its
# routed wire, so that the router lays the joined net afresh.

# Early arrival at a pin or port in a scene, rising and falling, in ps; empty where it has none.
proc trim_early_arrival {object scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $object}
  if {![regexp {r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $text -> rise fall]} {
    return ""
  }
  return [list $rise $fall]
}

# The timing object of the pin or port that drives a net; empty if there is none.
proc trim_net_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && $driver ne ""} {
    return [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [get_ports [$bterm getName]]
    }
  }
  return ""
}

# Returns the names of the hold buffers that can go, judged on the parasitics loaded now.
proc hold_trim_candidates {aim guard corners} {
  set block [ord::get_db_block]
  set delays [dict create]
  set reach [dict create]
  set endpoints [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]] > 0} {
      continue
    }
    set driver [trim_net_driver [[$inst findITerm A] getNet]]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set known [expr {$driver ne "" && [llength $loads] > 0}]
    foreach corner $corners {
      if {!$known} {
        break
      }
      set before [trim_early_arrival $driver $corner]
      if {$before eq ""} {
        set known 0
        break
      }
      set delay ""
      foreach load $loads {
        set after [trim_early_arrival $load $corner]
        if {$after eq ""} {
          set known 0
          break
        }
        set step [expr {max([lindex $after 0] - [lindex $before 0], [lindex $after 1] - [lindex $before 1])}]
        if {$delay eq "" || $step > $delay} {
          set delay $step
        }
      }
      dict set delays $name $corner $delay
    }
    if {!$known} {
      continue
    }
    set ends {}
    foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only] {
      lappend ends [get_full_name $pin]
    }
    if {[llength $ends] == 0} {
      continue
    }
    dict set reach $name $ends
    foreach end $ends {
      dict set endpoints $end 1
    }
  }
  if {[dict size $endpoints] == 0} {
    return {}
  }

  # What each endpoint has to spare over the aim, by corner.
  set spare [dict create]
  set pins [get_pins [dict keys $endpoints]]
  foreach corner $corners {
    foreach path [find_timing_paths -corner $corner -path_delay min -to $pins -group_path_count 1000000 \
                    -endpoint_path_count 1] {
      dict set spare [get_full_name [$path pin]] $corner [expr {[$path slack] * 1e12 - $aim}]
    }
  }

  set order [lsort -integer -index 1 [lmap name [dict keys $reach] {list $name [llength [dict get $reach $name]]}]]
  set taken {}
  foreach item $order {
    set name [lindex $item 0]
    set fits 1
    foreach end [dict get $reach $name] {
      foreach corner $corners {
        if {![dict exists $spare $end $corner] ||
            [dict get $spare $end $corner] - [dict get $delays $name $corner] < $guard} {
          set fits 0
          break
        }
      }
      if {!$fits} {
        break
      }
    }
    if {!$fits} {
      continue
    }
    foreach end [dict get $reach $name] {
      foreach corner $corners {
        dict set spare $end $corner [expr {[dict get $spare $end $corner] - [dict get $delays $name $corner]}]
      }
    }
    lappend taken $name
  }
  return $taken
}

# Takes the named buffers out; the driving net takes over the loads and loses its wire.
proc remove_hold_buffers {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
    set wire [$input getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
