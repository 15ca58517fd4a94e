source [file join [file dirname [info script]] check_common.tcl]

# TARGETS
set chain_count 16
set chain_spread 0.10

set design_file [input_file check_scan_chains CHECK_DESIGN]
set report_file [input_file check_scan_chains SCAN_CHAINS]
set block [load_design check_scan_chains $design_file]
puts "check_scan_chains: read $design_file and $report_file"

# STITCH REPORT
# One row a chain: index, scan_in, scan_out, flip-flops, inverted, lockups,
# first and last flip-flop.
set reported {}
set stream [open $report_file]
set line_number 0
while { [gets $stream line] >= 0 } {
  incr line_number
  if { [regexp {^\s*(#|$)} $line] || [regexp {^chain } $line] } {
    continue
  }
  if { ![regexp {^(\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) ([01]) (\d+) \S+ \S+$} $line \
         -> index in out length inverted lockups] || $in != $index || $out != $index } {
    close $stream
    stop check_scan_chains report "line $line_number of $report_file can't be read: $line"
  }
  dict set reported $index [list $length $inverted $lockups]
}
close $stream

# TRACE
# Each chain is followed from its scan_in port through buffers, inverters,
# lockup latches and the SI pin of every scan flip-flop to its scan_out port.
# The next stage must be the only scan load of the net, so a chain that
# breaks, forks or ends on the wrong port fails.
proc next_stage { net } {
  set found {}
  foreach load [net_loads $net] {
    lassign $load object inversions
    if { [is_port $object] } {
      if { [string match "scan_out*" [$object getName]] } {
        lappend found [list port $object $inversions]
      }
      continue
    }
    set inst [$object getInst]
    set pin [[$object getMTerm] getName]
    if { $pin == "SI" && [string match "SDF*" [master_name $inst]] } {
      lappend found [list flop $inst $inversions]
    } elseif { $pin == "D" && [string match "DLL*" [master_name $inst]] } {
      lappend found [list latch $inst $inversions]
    }
  }
  return $found
}

set traced {}
set on_chain {}
set trace_faults {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set port [$block findBTerm "scan_in\[$index\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    lappend trace_faults "scan_in\[$index\] is missing or open"
    continue
  }
  set net [$port getNet]
  set flops {}
  set hops {}
  set inversions 0
  set lockups 0
  set ended 0
  while { !$ended } {
    set found [next_stage $net]
    if { [llength $found] != 1 } {
      set what [expr { $found == {} ? "breaks" : "forks" }]
      lappend trace_faults "chain $index $what after [llength $flops] flip-flops"
      break
    }
    lassign [lindex $found 0] kind object path_inversions
    incr inversions $path_inversions
    if { $flops != {} } {
      lset hops end [expr { ([lindex $hops end] + $path_inversions) % 2 }]
    }
    switch $kind {
      port {
        if { [$object getName] != "scan_out\[$index\]" } {
          lappend trace_faults "chain $index ends on [$object getName]"
          break
        }
        set ended 1
      }
      latch {
        incr lockups
        set net [[$object findITerm Q] getNet]
      }
      flop {
        if { [dict exists $on_chain $object] } {
          lappend trace_faults "chain $index meets [$object getName] a second time"
          break
        }
        dict set on_chain $object $index
        lappend flops $object
        lappend hops 0
        # SDFH has only QN, so every flip-flop inverts the bit it passes on.
        incr inversions
        set net [[$object findITerm QN] getNet]
      }
    }
    if { $net == "NULL" } {
      lappend trace_faults "chain $index stops at an open output after [llength $flops] flip-flops"
      break
    }
  }
  if { $ended } {
    dict set traced $index [list $flops [expr { $inversions % 2 }] $lockups $hops]
  }
}

run_check trace {
  set faults $trace_faults
  set off_chain 0
  foreach inst [$block getInsts] {
    if { [string match "SDF*" [master_name $inst]] && ![dict exists $on_chain $inst] } {
      incr off_chain
      if { $off_chain <= 5 } {
        lappend faults "[$inst getName] is on no chain"
      }
    }
  }
  if { $off_chain > 5 } {
    lappend faults "[expr { $off_chain - 5 }] more scan flip-flops are on no chain"
  }
  report trace $faults "$chain_count chains from scan_in to scan_out, [dict size $on_chain] scan flip-flops, each on one"
}

# BALANCE
run_check balance {
  set lengths [lmap index [lsort -integer [dict keys $traced]] { llength [lindex [dict get $traced $index] 0] }]
  if { [llength $lengths] != $chain_count } {
    error "[llength $lengths] of $chain_count chains could be traced"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr { $shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0 }]
  set faults {}
  if { $shortest == 0 || $longest > (1.0 + $chain_spread) * $shortest } {
    lappend faults [format "chains of %d to %d flip-flops are %.1f%% apart, more than %.0f%%" \
      $shortest $longest $spread [expr { 100 * $chain_spread }]]
  }
  report balance $faults [format "%d chains of %d to %d flip-flops, %.2f%% apart" \
    $chain_count $shortest $longest $spread]
}

# AGAINST THE STITCH REPORT
run_check report {
  set faults {}
  if { [dict size $reported] != $chain_count } {
    lappend faults "the stitch report lists [dict size $reported] chains, not $chain_count"
  }
  dict for { index entry } $traced {
    lassign $entry flops inverted lockups
    if { ![dict exists $reported $index] } {
      lappend faults "chain $index is not in the stitch report"
      continue
    }
    lassign [dict get $reported $index] report_length report_inverted report_lockups
    if { [llength $flops] != $report_length } {
      lappend faults "chain $index has [llength $flops] flip-flops, the report says $report_length"
    }
    if { $inverted != $report_inverted } {
      lappend faults "chain $index is [expr { $inverted ? "" : "not " }]inverted, the report says otherwise"
    }
    if { $lockups != $report_lockups } {
      lappend faults "chain $index has $lockups lockup latches, the report says $report_lockups"
    }
  }
  report report $faults "length, inversion and lockup latches of every traced chain as reported"
}

# CHAIN ORDER
# The scan simulation reads every flip-flop of each chain in order, and a
# chain that could not be traced is written as empty. Names are
# written as escaped Verilog identifiers. Bit j of a chain's tail inversion
# tells whether inverters lie between flip-flop j and scan_out, its own QN and
# those of later flip-flops aside.
set order_file [setting SCAN_ORDER]
if { $order_file != "" && [dict size $traced] > 0 } {
  set longest 1
  for { set index 0 } { $index < $chain_count } { incr index } {
    if { ![dict exists $traced $index] } {
      dict set traced $index {{} 0 0 {}}
    }
    set longest [expr { max($longest, [llength [lindex [dict get $traced $index] 0]]) }]
  }
  set stream [open $order_file w]
  puts $stream "// Written by scripts/check_scan_chains.tcl from $design_file."
  puts $stream "localparam int TRACED_LONGEST = $longest;"
  puts $stream "localparam int TRACED_LENGTH \[16\] = '{[join [lmap index [lsort -integer [dict keys $traced]] { llength [lindex [dict get $traced $index] 0] }] {, }]};"
  set tails {}
  foreach index [lsort -integer [dict keys $traced]] {
    set parity 0
    set bits {}
    foreach hop [lreverse [lindex [dict get $traced $index] 3]] {
      set parity [expr { $parity ^ $hop }]
      append bits $parity
    }
    lappend tails "TRACED_LONGEST'(${longest}'b[string repeat 0 [expr { $longest - [string length $bits] }]]$bits)"
  }
  puts $stream "localparam bit \[TRACED_LONGEST-1:0\] TAIL_INVERSION \[16\] = '{[join $tails {, }]};"
  puts $stream "logic flop_d \[16\]\[TRACED_LONGEST\];"
  puts $stream "logic flop_qn \[16\]\[TRACED_LONGEST\];"
  puts $stream "logic flop_clk \[16\]\[TRACED_LONGEST\];"
  dict for { index entry } $traced {
    set position 0
    foreach flop [lindex $entry 0] {
      set name "dut.\\[string map {\\ {}} [$flop getName]] "
      puts $stream "assign flop_d\[$index\]\[$position\] = $name.D;"
      puts $stream "assign flop_qn\[$index\]\[$position\] = $name.QN;"
      puts $stream "assign flop_clk\[$index\]\[$position\] = $name.CLK;"
      incr position
    }
  }
  close $stream
  puts "check_scan_chains: wrote the order of [dict size $on_chain] traced flip-flops to $order_file"
}

finish check_scan_chains
