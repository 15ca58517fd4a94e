# ARGUMENTS
# The kit's models cover RVT only. The output holds a renamed copy of them and
# a wrapper for each cell in every threshold voltage, so that netlists
# simulate as mapped. It is a run-time file and belongs in the build folder.
if { $argc != 2 } {
  puts stderr "usage: tclsh cell_models.tcl KIT_VERILOG_FOLDER OUTPUT_FILE"
  exit 2
}
lassign $argv kit_folder output_file

set kit_files [lsort [glob -nocomplain -directory $kit_folder asap7sc7p5t_*_RVT_*.v]]
lappend kit_files [file join $kit_folder empty.v]
if { [llength $kit_files] < 6 } {
  puts stderr "cell_models: the kit's models are missing from $kit_folder"
  exit 1
}

set output [open $output_file w]
puts $output "// Written by scripts/cell_models.tcl from the models in $kit_folder."
set cells {}
foreach file $kit_files {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set sequential [string match "*_SEQ_*" [file tail $file]]

  # Each module header and the directions of its ports.
  foreach { whole name ports } [regexp -all -inline {\nmodule (\w+)_ASAP7_75t_R\s*(\([^)]*\))?\s*;} $text] {
    set start [string first $whole $text]
    set end [string first "endmodule" $text $start]
    set body [string range $text $start $end]
    set directions {}
    foreach { line direction names } [regexp -all -inline {\n\s*(input|output)\s+([^;]+);} $body] {
      foreach port [split [string map {" " "" "\t" ""} $names] ,] {
        dict set directions $port $direction
      }
    }
    set port_list [split [string map {( "" ) "" " " "" "\t" "" "\n" ""} $ports] ,]
    if { $ports == "" } {
      set port_list {}
    }
    foreach port $port_list {
      if { ![dict exists $directions $port] } {
        puts stderr "cell_models: $name has no direction for $port"
        exit 1
      }
    }
    dict set cells $name [list $port_list $directions $sequential]
  }
  regsub -all {\nmodule (\w+_ASAP7_75t_R)\M} $text "\nmodule kit_\\1" text
  puts $output $text
}

# WRAPPERS
# Flip-flop and latch outputs follow their clock by 10 ps. With no other
# delay in the netlist, a register behind a clock gate or a clock buffer would
# otherwise see its neighbour's new value in the same time step.
puts $output "`timescale 1ns/1ps"
foreach name [lsort [dict keys $cells]] {
  lassign [dict get $cells $name] port_list directions sequential
  foreach flavor {R L SL} {
    puts $output "module ${name}_ASAP7_75t_$flavor ([join $port_list {, }]);"
    set connections {}
    set delayed {}
    foreach port $port_list {
      set direction [dict get $directions $port]
      puts $output "  $direction $port;"
      if { $sequential && $direction == "output" && $port in {Q QN} } {
        puts $output "  wire ${port}_cell;"
        lappend connections ".$port\(${port}_cell\)"
        lappend delayed $port
      } else {
        lappend connections ".$port\($port\)"
      }
    }
    puts $output "  kit_${name}_ASAP7_75t_R model ([join $connections {, }]);"
    foreach port $delayed {
      puts $output "  assign #0.01 $port = ${port}_cell;"
    }
    puts $output "endmodule"
  }
}
close $output
puts "cell_models: [dict size $cells] cells in three flavors written to $output_file"
