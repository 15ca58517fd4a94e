source [file join [file dirname [info script]] check_common.tcl]

set design_file [input_file check_through_bus CHECK_DESIGN]
set block [load_design check_through_bus $design_file]
puts "check_through_bus: read $design_file"

set bits {}
for { set index 0 } { $index < 256 } { incr index } {
  lappend bits [list data $index]
}
for { set index 0 } { $index < 16 } { incr index } {
  lappend bits [list ctrl $index]
}

# The register behind a clock pin must be clocked by the clk port through
# buffers and inverter pairs alone, so neither a clock gate nor ring_clk.
proc clock_fault { inst } {
  set pin [$inst findITerm CLK]
  if { $pin == "NULL" || [$pin getNet] == "NULL" } {
    return "[$inst getName] has no clock"
  }
  lassign [net_source [$pin getNet]] source inversions
  if { $source == "NULL" } {
    return "the clock of [$inst getName] has no driver"
  }
  if { ![is_port $source] } {
    return "[$inst getName] is clocked by [master_name [$source getInst]] [[$source getInst] getName]"
  }
  if { [$source getName] != "clk" } {
    return "[$inst getName] is clocked by [$source getName]"
  }
  if { $inversions % 2 } {
    return "[$inst getName] is clocked on the falling edge of clk"
  }
  return ""
}

# Loads that scan adds to a stage's output: the next SI pin of its chain, or
# the scan_out port where the chain ends.
proc is_scan_load { object } {
  if { [is_port $object] } {
    return [string match "scan_out*" [$object getName]]
  }
  return [expr { [[$object getMTerm] getName] == "SI" && [string match "SDF*" [master_name [$object getInst]]] }]
}

# The flip-flop D pin or output port behind a net, and the inversions to it.
# Anything else that the net reaches through buffers and inverters, scan
# loads aside, is a fault.
proc data_load { net what } {
  set found {}
  set faults {}
  foreach load [net_loads $net] {
    lassign $load object inversions
    if { [is_scan_load $object] } {
      continue
    }
    if { [is_port $object] } {
      lappend found [list port $object $inversions]
      continue
    }
    set inst [$object getInst]
    set pin [[$object getMTerm] getName]
    if { $pin == "D" && [regexp {^(SDF|DFF)} [master_name $inst]] } {
      lappend found [list flop $inst $inversions]
    } else {
      lappend faults "$what reaches pin $pin of [master_name $inst] [$inst getName]"
    }
  }
  if { $faults == {} && [llength $found] != 1 } {
    lappend faults "$what reaches [llength $found] flip-flops and ports, not one"
  }
  return [list [lindex $found 0] $faults]
}

proc output_pin { inst } {
  foreach name {QN Q} {
    set pin [$inst findITerm $name]
    if { $pin != "NULL" } {
      return [list $pin [expr { $name == "QN" }]]
    }
  }
  return {NULL 0}
}

# STAGES
# Each bit must pass from lsu_in to the lsu_out bit of the same index through
# exactly two flip-flops on clk, with only buffers and inverters between them
# and an even number of inversions in all, counting each QN output.
run_check stages {
  set faults {}
  set stage_flops {}
  foreach bit $bits {
    lassign $bit bus index
    set in_name "lsu_in_$bus\[$index\]"
    set out_name "lsu_out_$bus\[$index\]"
    set port [$block findBTerm $in_name]
    if { $port == "NULL" || [$port getNet] == "NULL" } {
      lappend faults "$in_name is missing or open"
      continue
    }
    set net [$port getNet]
    set inversions 0
    set stages {}
    set bit_faults {}
    while { 1 } {
      lassign [data_load $net [expr { $stages == {} ? $in_name : "stage [llength $stages] of $in_name" }]] found load_faults
      if { $load_faults != {} } {
        lappend bit_faults {*}$load_faults
        break
      }
      lassign $found kind object path_inversions
      incr inversions $path_inversions
      if { $kind == "port" } {
        if { [$object getName] != $out_name } {
          lappend bit_faults "$in_name arrives at [$object getName]"
        }
        break
      }
      lappend stages $object
      if { [llength $stages] > 2 } {
        lappend bit_faults "$in_name passes a third flip-flop, [$object getName]"
        break
      }
      set clock [clock_fault $object]
      if { $clock != "" } {
        lappend bit_faults $clock
      }
      lassign [output_pin $object] output inverting
      if { $output == "NULL" || [$output getNet] == "NULL" } {
        lappend bit_faults "[$object getName] drives nothing"
        break
      }
      incr inversions $inverting
      set net [$output getNet]
    }
    if { $bit_faults == {} && [llength $stages] != 2 } {
      lappend bit_faults "$in_name reaches $out_name through [llength $stages] flip-flops, not two"
    }
    if { $bit_faults == {} && $inversions % 2 } {
      lappend bit_faults "$in_name arrives inverted at $out_name"
    }
    foreach flop $stages {
      if { [dict exists $stage_flops $flop] } {
        lappend bit_faults "[$flop getName] serves $in_name and [dict get $stage_flops $flop]"
      }
      dict set stage_flops $flop $in_name
    }
    lappend faults {*}$bit_faults
  }
  report stages $faults "[llength $bits] bits from lsu_in to lsu_out of the same index through two flip-flops on clk,\
    with buffers and inverters alone between them"
}

# PINS
# A layout must put lsu_in on the west edge and lsu_out on the east edge, each
# bit at the height of its partner, which also keeps the bit order.
proc pin_box { port } {
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return "NULL"
}

set placed_pins 0
foreach port [$block getBTerms] {
  if { [pin_box $port] != "NULL" } {
    incr placed_pins
  }
}

if { $placed_pins == 0 } {
  puts "check_through_bus: $design_file places no pins, so the pin check is left to its layout"
} else {
  run_check pins {
    set die [$block getDieArea]
    set faults {}
    foreach bit $bits {
      lassign $bit bus index
      set in_name "lsu_in_$bus\[$index\]"
      set out_name "lsu_out_$bus\[$index\]"
      set in_box [pin_box [$block findBTerm $in_name]]
      set out_box [pin_box [$block findBTerm $out_name]]
      if { $in_box == "NULL" || $out_box == "NULL" } {
        lappend faults "$in_name or $out_name is not placed"
        continue
      }
      if { [$in_box xMin] != [$die xMin] } {
        lappend faults [format "%s is not on the west edge (x %.3f um)" $in_name [microns [$in_box xMin]]]
      }
      if { [$out_box xMax] != [$die xMax] } {
        lappend faults [format "%s is not on the east edge (x %.3f um)" $out_name [microns [$out_box xMax]]]
      }
      set in_y [lindex [center $in_box] 1]
      set out_y [lindex [center $out_box] 1]
      if { $in_y != $out_y } {
        lappend faults [format "%s enters at y %.3f um, %s leaves at %.3f um" $in_name [microns $in_y] \
          $out_name [microns $out_y]]
      }
    }
    report pins $faults "[llength $bits] lsu_in pins on the west edge, each level with its lsu_out pin on the east edge"
  }
}

finish check_through_bus
