# Writes the small placed designs that check_layout must pass or fail, into
# this folder or the one given: tclsh tests/cases/layout/make_cases.tcl [FOLDER]

set folder [expr { $argc > 0 ? [lindex $argv 0] : [file dirname [info script]] }]

proc dbu { microns } {
  return [expr { int(round($microns * 1000)) }]
}

proc write_case { name args } {
  array set option {
    width 72.0 height 45.0 west_orient FN quad_out_x 0.83 lsu_out_y {10.0 12.0}
    extra_flop {} broken_chain -1 long_chain -1 plain_flop 0 scan_en_layer M5 core_height {} stray_cell {} loose_enable 0 whole_rows 0
  }
  array set option $args

  set width $option(width)
  set height $option(height)
  set components {}
  set pins {}
  set nets {}

  # MACROS
  lappend components "bank_west fakeram_256x64 + PLACED ( [dbu 12.0] [dbu 1.5] ) $option(west_orient)"
  lappend components "bank_east fakeram_256x64 + PLACED ( [dbu 43.28] [dbu 1.5] ) N"

  # SCAN CHAINS
  set clk_loads {}
  set ring_loads {}
  set enable_loads(0) {}
  set enable_loads(1) {}
  for { set chain 0 } { $chain < 16 } { incr chain } {
    set length [expr { $chain == $option(long_chain) ? 3 : 2 }]
    set previous "scan_in\[$chain\]"
    set from_port 1
    for { set stage 0 } { $stage < $length } { incr stage } {
      set flop "chain${chain}_flop$stage"
      set x [expr { 31.0 + 2.5 * ($chain % 4) }]
      set y [expr { 1.08 + 0.27 * (8 * ($chain / 4) + 2 * $stage) }]
      lappend components "$flop SDFHx1_ASAP7_75t_L + PLACED ( [dbu $x] [dbu $y] ) N"
      if { $chain == 15 && $stage == 0 } {
        lappend ring_loads "( $flop CLK )"
      } else {
        lappend clk_loads "( $flop CLK )"
      }
      if { $option(loose_enable) && $chain == 0 && $stage == 0 } {
        set loose_load "( $flop SE )"
      } else {
        lappend enable_loads([expr { $chain / 8 }]) "( $flop SE )"
      }
      if { $chain == 15 && $stage == 1 } {
        lappend components "chain15_lockup DLLx1_ASAP7_75t_L + PLACED ( [dbu 40.2] [dbu 20.0] ) N"
        lappend ring_loads "( chain15_lockup CLK )"
        lappend nets [list chain15_lockup_in "( chain15_flop0 QN ) ( chain15_lockup D ) ( chain15_flop1 D )"]
        set previous chain15_lockup_out
        lappend nets [list $previous "( chain15_lockup Q ) ( $flop SI )"]
      } elseif { $from_port } {
        lappend nets [list $previous "( PIN $previous ) ( $flop SI )"]
      } elseif { $chain == $option(broken_chain) } {
        lappend nets [list $previous "( [lindex $last 0] QN ) ( $flop D )"]
      } elseif { !($chain == 15 && $stage == 1) } {
        lappend nets [list $previous "( [lindex $last 0] QN ) ( $flop SI ) ( $flop D )"]
      }
      set from_port 0
      set last [list $flop]
      set previous "${flop}_out"
    }
    if { $chain % 2 } {
      lappend components "scan_out_buffer_$chain BUFx4_ASAP7_75t_L + PLACED ( [dbu 40.2] [dbu [expr { 2.0 + $chain }]] ) N"
      lappend nets [list $previous "( [lindex $last 0] QN ) ( scan_out_buffer_$chain A )"]
      lappend nets [list "scan_out\[$chain\]" "( PIN scan_out\[$chain\] ) ( scan_out_buffer_$chain Y )"]
    } else {
      lappend nets [list "scan_out\[$chain\]" "( PIN scan_out\[$chain\] ) ( [lindex $last 0] QN )"]
    }
  }
  foreach { flop x y } $option(extra_flop) {
    lappend components "$flop SDFHx1_ASAP7_75t_L + PLACED ( [dbu $x] [dbu $y] ) N"
    lappend clk_loads "( $flop CLK )"
    lappend enable_loads(0) "( $flop SE )"
  }
  foreach { x y } $option(stray_cell) {
    lappend components "stray_buffer BUFx4_ASAP7_75t_L + PLACED ( [dbu $x] [dbu $y] ) N"
  }
  if { $option(plain_flop) } {
    lappend components "plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( [dbu 36.0] [dbu 30.0] ) N"
    lappend clk_loads "( plain_flop CLK )"
  }
  lappend components "scan_en_buffer BUFx4_ASAP7_75t_L + PLACED ( [dbu 36.0] [dbu 10.0] ) N"
  lappend nets [list scan_en "( PIN scan_en ) ( scan_en_buffer A )"]
  lappend nets [list scan_en_buffered "( scan_en_buffer Y ) ( scan_en_buffer_0 A ) ( scan_en_buffer_1 A )"]
  foreach leaf {0 1} {
    lappend components "scan_en_buffer_$leaf BUFx4_ASAP7_75t_L + PLACED ( [dbu [expr { 33.0 + 4 * $leaf }]] [dbu 11.0] ) N"
    lappend nets [list scan_en_$leaf "( scan_en_buffer_$leaf Y ) [join $enable_loads($leaf)]"]
  }
  lappend nets [list clk "( PIN clk ) [join $clk_loads]"]
  lappend nets [list ring_clk "( PIN ring_clk ) [join $ring_loads]"]

  # PINS
  set north [expr { $height - 0.012 }]
  set east [expr { $width - 0.012 }]
  set placements [list \
    quad_in_valid INPUT M5 10.0 $north \
    quad_out_valid OUTPUT M5 [expr { $option(quad_out_x) * $width }] $north \
    clk INPUT M5 [expr { $width / 2 - 1 }] $north \
    rst_n INPUT M5 [expr { $width / 2 + 1 }] $north \
    l1_req_valid OUTPUT M5 5.0 0.012 \
    test_mode INPUT M5 20.0 0.012 \
    scan_en INPUT $option(scan_en_layer) 22.0 0.012 \
    "lsu_in_data\[0\]" INPUT M4 0.012 10.0 \
    "lsu_in_data\[1\]" INPUT M4 0.012 12.0 \
    "lsu_out_data\[0\]" OUTPUT M4 $east [lindex $option(lsu_out_y) 0] \
    "lsu_out_data\[1\]" OUTPUT M4 $east [lindex $option(lsu_out_y) 1] \
    ring_clk INPUT M4 0.012 30.0]
  for { set chain 0 } { $chain < 16 } { incr chain } {
    lappend placements "scan_in\[$chain\]" INPUT M5 [expr { 24.0 + 2 * $chain }] 0.012
    lappend placements "scan_out\[$chain\]" OUTPUT M5 [expr { 25.0 + 2 * $chain }] 0.012
  }
  foreach { pin direction layer x y } $placements {
    lappend pins "$pin + NET $pin + DIRECTION $direction + USE SIGNAL\
      + PORT + LAYER $layer ( -12 -12 ) ( 12 12 ) + PLACED ( [dbu $x] [dbu $y] ) N"
    if { $pin == "test_mode" && $option(loose_enable) } {
      lappend nets [list $pin "( PIN $pin ) $loose_load"]
    } elseif { ![string match "scan_*" $pin] && $pin ni {clk ring_clk} } {
      lappend nets [list $pin "( PIN $pin )"]
    }
  }

  # DEF
  set file [open [file join $::folder $name.def] w]
  puts $file "# Generated by tests/cases/layout/make_cases.tcl, do not edit."
  puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN txd ;\nUNITS DISTANCE MICRONS 1000 ;"
  puts $file "DIEAREA ( 0 0 ) ( [dbu $width] [dbu $height] ) ;"
  set sites [expr { int(($width - 2.0) / 0.054) }]
  set core_height [expr { $option(core_height) == {} ? $height - 2.0 : $option(core_height) }]
  set rows [expr { int($core_height / 0.27) }]
  # Rows stop 2 um short of each macro, as the tap step leaves them.
  set segments [list 1026 [expr { 1026 + 54 * $sites }]]
  if { !$option(whole_rows) } {
    set segments {1026 10000 30726 41280 62010 70000}
    set segments [lreplace $segments end end [expr { 1026 + 54 * $sites }]]
  }
  foreach y [list 1080 [expr { 1080 + 270 * ($rows - 1) }]] row {0 1} {
    set part 0
    foreach { x_low x_high } $segments {
      set count [expr { ($x_high - $x_low) / 54 }]
      puts $file "ROW ROW_${row}_$part asap7sc7p5t $x_low $y N DO $count BY 1 STEP 54 0 ;"
      incr part
    }
  }
  puts $file "COMPONENTS [llength $components] ;"
  foreach component $components {
    puts $file "- $component ;"
  }
  puts $file "END COMPONENTS\nPINS [llength $pins] ;"
  foreach pin $pins {
    puts $file "- $pin ;"
  }
  puts $file "END PINS\nNETS [llength $nets] ;"
  foreach net $nets {
    puts $file "- [lindex $net 0] [lindex $net 1] + USE SIGNAL ;"
  }
  puts $file "END NETS\nEND DESIGN"
  close $file
}

write_case good
write_case outline_square height 54.0 core_height 43.0
write_case utilization_wide_core width 100.0 height 62.5
write_case utilization_narrow_core width 66.0
write_case keepouts_cell_by_macro stray_cell {29.2 20.0}
write_case keepouts_rows_under_macros whole_rows 1
write_case pins_quad_out_west quad_out_x 0.3
write_case pins_bus_crossed lsu_out_y {12.0 10.0}
write_case layers_pin_on_m8 scan_en_layer M8
write_case macros_west_unmirrored west_orient N
write_case chains_broken broken_chain 7
write_case chains_unbalanced long_chain 3
write_case chains_plain_flop plain_flop 1
write_case chains_stray_flop extra_flop {stray_flop 36.0 30.0}
write_case scan_en_loose_flop loose_enable 1
