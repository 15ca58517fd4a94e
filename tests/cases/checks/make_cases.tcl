# ARGUMENTS
# Writes the small designs on which the project's own checks must pass or
# fail into this folder, or into the one given:
# tclsh tests/cases/checks/make_cases.tcl [FOLDER]
set folder [expr { $argc > 0 ? [lindex $argv 0] : [file dirname [info script]] }]
file mkdir $folder

# TOP-LEVEL PORTS
set ports {
  clk input 1 rst_n input 1
  quad_in_valid input 1 quad_in_ready output 1 quad_in_pixel input 192
  quad_out_valid output 1 quad_out_ready input 1 quad_out_texel output 128
  l1_req_valid output 1 l1_req_ready input 1 l1_req_data output 40
  l1_ret_valid input 1 l1_ret_data input 256 l1_ret_credit output 1
  lsu_in_data input 256 lsu_in_ctrl input 16 lsu_out_data output 256 lsu_out_ctrl output 16
  ring_clk input 1 ring_rst_n input 1 ring_in_valid input 1 ring_in_data input 48
  ring_out_valid output 1 ring_out_data output 48
  test_mode input 1 scan_en input 1 scan_in input 16 scan_out output 16
}

# DESIGNS
# A design is a list of cells {name master {pin net ...} x y}, in um where it
# is placed. Nets are named by their ports where they meet one.
proc cell { name master connections { x "" } { y "" } } {
  upvar cells cells
  lappend cells [list $name $master $connections $x $y]
}

proc header { stream comment } {
  puts $stream "$comment Written by tests/cases/checks/make_cases.tcl."
}

proc write_verilog { file cells } {
  set stream [open $file w]
  header $stream "//"
  set names {}
  foreach { name direction width } $::ports {
    lappend names $name
  }
  puts $stream "module txd ([join $names {, }]);"
  set declared {}
  foreach { name direction width } $::ports {
    puts $stream "  $direction [expr { $width > 1 ? "\[[expr { $width - 1 }]:0\] " : "" }]$name;"
    dict set declared $name 1
  }
  set wires {}
  foreach item $cells {
    foreach { pin net } [lindex $item 2] {
      regsub {\[\d+\]$} $net {} base
      if { ![dict exists $declared $base] } {
        dict set wires $net 1
      }
    }
  }
  foreach net [lsort [dict keys $wires]] {
    puts $stream "  wire $net;"
  }
  foreach item $cells {
    lassign $item name master connections
    set pins {}
    foreach { pin net } $connections {
      lappend pins ".$pin\($net\)"
    }
    puts $stream "  $master $name ([join $pins {, }]);"
  }
  puts $stream "endmodule"
  close $stream
}

proc dbu { microns } {
  return [expr { int(round($microns * 1000)) }]
}

# Ports in a DEF are those that some cell uses, placed as given in pins
# {port {layer x y side}} on the die's edge, or left unplaced.
proc write_def { file cells width height { pins {} } { routes {} } } {
  set stream [open $file w]
  header $stream "#"
  puts $stream "VERSION 5.8 ;"
  puts $stream "DIVIDERCHAR \"/\" ;"
  puts $stream "BUSBITCHARS \"\[\]\" ;"
  puts $stream "DESIGN txd ;"
  puts $stream "UNITS DISTANCE MICRONS 1000 ;"
  puts $stream "DIEAREA ( 0 0 ) ( [dbu $width] [dbu $height] ) ;"

  set nets {}
  foreach item $cells {
    lassign $item name master connections
    foreach { pin net } $connections {
      dict lappend nets $net "( $name $pin )"
    }
  }
  foreach net [dict keys $routes] {
    if { ![dict exists $nets $net] } {
      dict set nets $net {}
    }
  }

  puts $stream "COMPONENTS [llength $cells] ;"
  foreach item $cells {
    lassign $item name master connections x y
    if { $x == "" } {
      puts $stream "- $name $master ;"
    } else {
      puts $stream "- $name $master + PLACED ( [dbu $x] [dbu $y] ) N ;"
    }
  }
  puts $stream "END COMPONENTS"

  set port_nets {}
  foreach { name direction size } $::ports {
    for { set index 0 } { $index < $size } { incr index } {
      set port [expr { $size > 1 ? "$name\[$index\]" : $name }]
      if { [dict exists $nets $port] || [dict exists $pins $port] } {
        dict set port_nets $port [string toupper $direction]
      }
    }
  }
  puts $stream "PINS [dict size $port_nets] ;"
  dict for { port direction } $port_nets {
    set line "- $port + NET $port + DIRECTION $direction + USE SIGNAL"
    if { [dict exists $pins $port] } {
      lassign [dict get $pins $port] layer x y side
      set rect [dict get {west {0 -24 48 24} east {-48 -24 0 24} north {-24 -48 24 0} south {-24 0 24 48}} $side]
      append line " + LAYER $layer ( [lindex $rect 0] [lindex $rect 1] ) ( [lindex $rect 2] [lindex $rect 3] )"
      append line " + PLACED ( [dbu $x] [dbu $y] ) N"
    }
    puts $stream "$line ;"
  }
  puts $stream "END PINS"

  set loose_ports [lmap port [dict keys $port_nets] { expr { [dict exists $nets $port] ? [continue] : $port } }]
  puts $stream "NETS [expr { [dict size $nets] + [llength $loose_ports] }] ;"
  dict for { net terminals } $nets {
    set line "- $net"
    if { [dict exists $port_nets $net] } {
      append line " ( PIN $net )"
    }
    append line " [join $terminals { }]"
    if { [dict exists $routes $net] } {
      append line "\n  + ROUTED [join [dict get $routes $net] "\n    NEW "]"
    }
    puts $stream "$line + USE SIGNAL ;"
  }
  foreach port $loose_ports {
    puts $stream "- $port ( PIN $port ) + USE SIGNAL ;"
  }
  puts $stream "END NETS"
  puts $stream "END DESIGN"
  close $stream
}

# SCAN AND RESET DESIGN
# Sixteen short chains of scan flip-flops, each flip-flop's D the inverse of
# its SI, so that a capture always differs from a shift. Chain 15 starts on
# ring_clk and passes a lockup latch. The control outputs come from
# flip-flops that rst_n clears, and ring_out_valid follows ring_in_valid.
proc scan_design { args } {
  array set option { lengths {} crossed {} stuck_enable {} unreset {} }
  array set option $args
  set cells {}
  for { set chain 0 } { $chain < 16 } { incr chain } {
    set length [expr { [dict exists $option(lengths) $chain] ? [dict get $option(lengths) $chain] : 2 }]
    set previous "scan_in\[$chain\]"
    for { set stage 0 } { $stage < $length } { incr stage } {
      set flop "chain${chain}_flop$stage"
      set clock [expr { $chain == 15 && $stage == 0 ? "ring_clk" : "clk" }]
      set enable [expr { $option(stuck_enable) == $flop ? "tie_high" : "scan_en" }]
      if { $chain == 15 && $stage == 1 } {
        cell scan_lockup_15_0 DLLx1_ASAP7_75t_L [list CLK ring_clk D $previous Q lockup_out]
        set previous lockup_out
      }
      set data [expr { $stage == 0 ? "chain${chain}_q[expr { $length - 1 }]" : "chain${chain}_d$stage" }]
      if { $stage > 0 } {
        cell chain${chain}_invert$stage INVx1_ASAP7_75t_L [list A $previous Y $data]
      }
      cell $flop SDFHx1_ASAP7_75t_L [list CLK $clock D $data SE $enable SI $previous QN chain${chain}_q$stage]
      set previous chain${chain}_q$stage
    }
    set out $chain
    if { [dict exists $option(crossed) $chain] } {
      set out [dict get $option(crossed) $chain]
    }
    cell scan_out_buffer_$out BUFx2_ASAP7_75t_L [list A $previous Y "scan_out\[$out\]"]
  }
  if { $option(stuck_enable) != "" } {
    cell tie_high_cell TIEHIx1_ASAP7_75t_L {H tie_high}
  }

  set controls {quad_in_ready quad_out_ready quad_out_valid quad_in_valid l1_req_valid quad_in_valid l1_ret_credit quad_in_valid}
  foreach { output source } $controls {
    if { $option(unreset) == $output } {
      cell ${output}_flop DFFHQNx1_ASAP7_75t_L [list CLK clk D ${output}_qn QN ${output}_qn]
    } else {
      cell ${output}_gate AND2x2_ASAP7_75t_L [list A rst_n B $source Y ${output}_d]
      cell ${output}_flop DFFHQNx1_ASAP7_75t_L [list CLK clk D ${output}_d QN ${output}_qn]
    }
    cell ${output}_invert INVx1_ASAP7_75t_L [list A ${output}_qn Y $output]
  }
  cell ring_out_valid_flop DFFHQNx1_ASAP7_75t_L {CLK ring_clk D ring_in_valid QN ring_out_valid_qn}
  cell ring_out_valid_invert INVx1_ASAP7_75t_L {A ring_out_valid_qn Y ring_out_valid}
  return $cells
}

proc chain_report { file lengths { wrong {} } } {
  set stream [open $file w]
  header $stream "#"
  puts $stream "chain scan_in scan_out flip_flops inverted lockups first last"
  for { set chain 0 } { $chain < 16 } { incr chain } {
    set length [expr { [dict exists $lengths $chain] ? [dict get $lengths $chain] : 2 }]
    set inverted [expr { $length % 2 }]
    if { [dict exists $wrong $chain] } {
      lassign [dict get $wrong $chain] length inverted
    }
    set lockups [expr { $chain == 15 }]
    puts $stream "$chain scan_in\[$chain\] scan_out\[$chain\] $length $inverted $lockups chain${chain}_flop0 chain${chain}_flop[expr { $length - 1 }]"
  }
  close $stream
}

# THROUGH BUS DESIGN
# Every bit passes a west and an east flip-flop on clk, each followed by an
# inverter, so that the bit arrives upright.
proc bus_design { args } {
  array set option { faults 0 }
  array set option $args
  set cells {}
  foreach { bus size } {data 256 ctrl 16} {
    for { set index 0 } { $index < $size } { incr index } {
      set bit ${bus}_$index
      set west_x [expr { 20.0 + 0.27 * ($index % 32) }]
      set east_x [expr { 200.0 + 0.27 * ($index % 32) }]
      set row_y [expr { 5.0 + 0.27 * ($index / 32) + ($bus == "ctrl" ? 3.0 : 0.0) }]
      set in "lsu_in_$bus\[$index\]"
      set out "lsu_out_$bus\[$index\]"
      set west_clock clk
      set east_clock clk
      set west_data $in
      set east_data middle_$bit
      set last_master INVx1_ASAP7_75t_L
      if { $option(faults) } {
        switch $bit {
          data_3 { set east_data middle_data_4 }
          data_4 { set east_data middle_data_3 }
          data_9 {
            cell reset_gate_$bit AND2x2_ASAP7_75t_L [list A $in B rst_n Y gated_$bit]
            set west_data gated_$bit
          }
          data_17 { set last_master BUFx2_ASAP7_75t_L }
          data_100 {
            cell clock_gate_$bit ICGx1_ASAP7_75t_R {CLK clk ENA quad_in_valid SE scan_en GCLK gated_clk}
            set east_clock gated_clk
          }
          data_200 { set west_clock ring_clk }
          ctrl_2 {
            cell extra_$bit DFFHQNx1_ASAP7_75t_L [list CLK clk D middle_$bit QN extra_q_$bit]
            set east_data extra_q_$bit
          }
        }
      }
      cell west_$bit DFFHQNx1_ASAP7_75t_L [list CLK $west_clock D $west_data QN west_q_$bit] $west_x $row_y
      cell middle_$bit INVx1_ASAP7_75t_L [list A west_q_$bit Y middle_$bit] [expr { $west_x + 40.0 }] $row_y
      cell east_$bit DFFHQNx1_ASAP7_75t_L [list CLK $east_clock D $east_data QN east_q_$bit] $east_x $row_y
      cell out_$bit $last_master [list A east_q_$bit Y $out] [expr { $east_x + 20.0 }] $row_y
    }
  }
  return $cells
}

# Pins of the through bus at the floorplan's heights, in bit order from the
# south, the same on both edges.
proc bus_pins { width { moves {} } } {
  set pins {}
  set index 0
  foreach { bus size } {data 256 ctrl 16} {
    for { set bit 0 } { $bit < $size } { incr bit } {
      set y [expr { 4.332 + 0.096 * $index }]
      dict set pins "lsu_in_$bus\[$bit\]" [list M4 0 $y west]
      dict set pins "lsu_out_$bus\[$bit\]" [list M4 $width $y east]
      incr index
    }
  }
  return [dict merge $pins $moves]
}

# SMALL LAYOUTS
# Vt cases: twelve logic cells and a row of SLVT taps and fill that the share
# leaves out.
proc vt_design { slvt } {
  set cells {}
  for { set index 0 } { $index < 12 } { incr index } {
    set flavor [expr { $index < $slvt ? "SL" : "L" }]
    cell logic_$index NAND2xp5_ASAP7_75t_$flavor {} [expr { 2.0 + 1.0 * $index }] 2.16
  }
  for { set index 0 } { $index < 20 } { incr index } {
    cell tap_$index TAPCELL_ASAP7_75t_SL {} [expr { 2.0 + 1.0 * $index }] 4.32
    cell fill_$index FILLER_ASAP7_75t_SL {} [expr { 2.0 + 1.0 * $index }] 6.48
    cell decap_$index DECAPx1_ASAP7_75t_SL {} [expr { 2.0 + 1.0 * $index }] 8.64
  }
  return $cells
}

# Routing cases: one net from a west port to a buffer, on the layers given.
proc routed_design { } {
  set cells {}
  cell sink BUFx2_ASAP7_75t_L {A route_net Y sink_out} 100.0 50.0
  cell source BUFx2_ASAP7_75t_L {A quad_in_valid Y route_net} 20.0 50.0
  return $cells
}

set good_routes {route_net {
  {M1 ( 21000 51000 ) VIA12}
  {M2 ( 21000 51000 ) ( 40000 * ) VIA23}
  {M3 ( 40000 51000 ) ( * 80000 ) VIA34}
  {M4 ( 40000 80000 ) ( 60000 * ) VIA45}
  {M5 ( 60000 80000 ) ( * 90000 ) VIA56}
  {M6 ( 60000 90000 ) ( 80000 * ) VIA67}
  {M7 ( 80000 90000 ) ( * 51000 )}
  {M2 ( 80000 51000 ) ( 101000 * )}
}}
set m1_routes {route_net {
  {M1 ( 21000 51000 ) ( 101000 * )}
}}
set m8_routes {route_net {
  {M2 ( 21000 51000 ) ( 40000 * )}
  {M7 ( 40000 51000 ) ( 60000 * ) VIA78}
  {M8 ( 60000 51000 ) ( * 80000 )}
}}
set quad_pin {quad_in_valid {M5 60.0 150.0 north}}

# Clock cases: nine SRAMs and sixteen flip-flops on clk, four on ring_clk.
# Each SRAM has a buffer of its own under the root, and the registers hang
# three buffers below it, so the SRAMs lead them by about two buffer delays.
# In the late case the SRAMs hang below the registers' last buffer instead.
# The SRAMs overlap, which the check does not judge, so that their clock pins
# lie together and see one latency.
proc clock_design { tree } {
  set cells {}
  set register_net clk
  if { $tree != "none" } {
    cell clock_root BUFx12f_ASAP7_75t_L {A clk Y clock_root} 105.0 110.0
    cell clock_register_1 BUFx4_ASAP7_75t_L {A clock_root Y clock_register_1} 119.0 110.0
    cell clock_register_2 BUFx4_ASAP7_75t_L {A clock_register_1 Y clock_register_2} 119.0 70.0
    cell clock_register_3 BUFx4_ASAP7_75t_L {A clock_register_2 Y clock_register_3} 119.0 32.0
    set register_net clock_register_3
  }
  for { set index 0 } { $index < 9 } { incr index } {
    set x [expr { 100.0 + 0.5 * $index }]
    set y 60.0
    set sram_net clk
    if { $tree != "none" } {
      set source [expr { $tree == "late" ? "clock_register_3" : "clock_root" }]
      cell clock_sram_$index BUFx4_ASAP7_75t_L [list A $source Y clock_sram_$index] [expr { $x - 1.5 }] [expr { $y + 40.5 }]
      set sram_net clock_sram_$index
    }
    cell bank_$index fakeram_256x64 [list clk $sram_net] $x $y
  }
  for { set index 0 } { $index < 16 } { incr index } {
    cell flop_$index DFFHQNx1_ASAP7_75t_L [list CLK $register_net D quad_in_valid QN flop_q_$index] \
      [expr { 110.0 + 1.08 * $index }] 30.24
  }
  set ring_net ring_clk
  if { $tree != "none" } {
    cell ring_root BUFx4_ASAP7_75t_L {A ring_clk Y ring_root} 5.0 70.0
    set ring_net ring_root
  }
  for { set index 0 } { $index < 4 } { incr index } {
    cell ring_flop_$index DFFHQNx1_ASAP7_75t_L [list CLK $ring_net D ring_in_valid QN ring_q_$index] \
      [expr { 10.0 + 1.08 * $index }] 70.2
  }
  return $cells
}
set clock_pins {clk {M5 119.448 149.31 north} ring_clk {M4 0 70.0 west}}

# WRITE
write_verilog $folder/scan_good.v [scan_design]
write_verilog $folder/scan_crossed.v [scan_design crossed {3 4 4 3}]
write_verilog $folder/scan_enable_stuck.v [scan_design stuck_enable chain6_flop1]
write_verilog $folder/scan_unbalanced.v [scan_design lengths {5 3}]
write_verilog $folder/reset_unknown.v [scan_design unreset l1_req_valid]
chain_report $folder/chains_good.txt {}
chain_report $folder/chains_unbalanced.txt {5 3}
chain_report $folder/chains_wrong_length.txt {} {7 {3 1}}

write_verilog $folder/bus_good.v [bus_design]
write_verilog $folder/bus_faults.v [bus_design faults 1]
write_def $folder/bus_good.def [bus_design] 238.896 149.31 [bus_pins 238.896]
write_def $folder/bus_pins_moved.def [bus_design] 238.896 149.31 [bus_pins 238.896 {
  lsu_out_data[10] {M4 238.896 5.388 east}
  lsu_out_data[11] {M4 238.896 5.292 east}
  lsu_in_ctrl[3] {M5 30.0 149.31 north}
}]

write_def $folder/vt_good.def [vt_design 3] 40.0 25.0
write_def $folder/vt_slvt_heavy.def [vt_design 4] 40.0 25.0

write_def $folder/outline_good.def [routed_design] 238.896 149.31 $quad_pin $good_routes
write_def $folder/outline_square.def [routed_design] 149.31 149.31 {quad_in_valid {M5 60.0 149.31 north}}
write_def $folder/outline_tall.def [routed_design] 149.31 238.896 {quad_in_valid {M5 60.0 238.896 north}}
write_def $folder/routed_m1.def [routed_design] 238.896 149.31 {quad_in_valid {M1 60.0 150.0 north}} $m1_routes
write_def $folder/routed_m8.def [routed_design] 238.896 149.31 $quad_pin $m8_routes

write_def $folder/clock_good.def [clock_design early] 238.896 149.31 $clock_pins
write_def $folder/clock_late_sram.def [clock_design late] 238.896 149.31 $clock_pins
write_def $folder/clock_no_tree.def [clock_design none] 238.896 149.31 $clock_pins

# SETTINGS
# The flow's settings that the checks read, for the kit as installed.
proc write_vars { file max_layer } {
  set stream [open $file w]
  header $stream "#"
  set lib {$::env(FLOW_HOME)/platforms/asap7/lib/NLDM}
  set lef {$::env(FLOW_HOME)/platforms/asap7/lef}
  puts $stream "set env(PLATFORM_DIR) \"\$::env(FLOW_HOME)/platforms/asap7\""
  puts $stream "set env(TECH_LEF) \"$lef/asap7_tech_1x_201209.lef\""
  puts $stream "set env(SC_LEF) \"$lef/asap7sc7p5t_28_L_1x_220121a.lef\""
  puts $stream "set env(ADDITIONAL_LEFS) \"$lef/fakeram_256x64.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef\""
  foreach { name corner } {SLOW_LIB_FILES SS FAST_LIB_FILES FF} {
    set files {}
    foreach { group date } {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      lappend files "$lib/asap7sc7p5t_${group}_LVT_${corner}_nldm_$date.lib[expr { $group == "SEQ" ? "" : ".gz" }]"
    }
    lappend files "$lib/fakeram_256x64.lib"
    puts $stream "set env($name) \"[join $files { }]\""
  }
  puts $stream "set env(LAYER_PARASITICS_FILE) \"flow/rc.tcl\""
  puts $stream "set env(MIN_ROUTING_LAYER) \"M2\""
  puts $stream "set env(MAX_ROUTING_LAYER) \"$max_layer\""
  close $stream
}
write_vars $folder/flow_vars.tcl M7
write_vars $folder/flow_vars_m8.tcl M8

set stream [open $folder/clock.sdc w]
header $stream "#"
puts $stream "create_clock -name clk -period 1000 \[get_ports clk\]"
puts $stream "create_clock -name ring_clk -period 4000 \[get_ports ring_clk\]"
close $stream
