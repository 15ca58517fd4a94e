set ::scan_block [ord::get_db_block]
set ::scan_db [ord::get_db]

# CHAINS
set chain_count 16
set columns 4
set scan_en_fanout 20

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc port_center { name } {
  foreach bpin [[$::scan_block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return {0 0}
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter { inst } {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_register { inst } {
  return [regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]]
}

proc new_cell { master name x y } {
  set inst [odb::dbInst_create $::scan_block [$::scan_db findMaster $master] $name]
  if { $inst == "NULL" } {
    error "scan stitch: can't create $name as $master"
  }
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net { name } {
  set net [odb::dbNet_create $::scan_block $name]
  if { $net == "NULL" } {
    error "scan stitch: net $name exists already"
  }
  return $net
}

proc reconnect { iterm net } {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# Clock root port and edge of a register, through clock gates, buffers and inverters.
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        if { $inversions % 2 } {
          error "scan stitch: [$inst getName] is clocked on the falling edge of [$bterm getName]"
        }
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [string match "ICG*" $master] } {
      set net [[$source findITerm CLK] getNet]
    } elseif { [is_buffer $source] || [is_inverter $source] } {
      incr inversions [is_inverter $source]
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan stitch: no clock port found for [$inst getName]"
}

# Registers and input ports behind a net, through buffers, inverters and at most
# the given number of other gates.
proc cone_sources { net gates } {
  set sources {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      lappend sources [list port [$bterm getName]]
    }
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return $sources
  }
  set inst [$driver getInst]
  if { [is_register $inst] } {
    return [lappend sources [list register $inst]]
  }
  set through [expr { [is_buffer $inst] || [is_inverter $inst] }]
  if { [$inst isBlock] || (!$through && $gates == 0) } {
    return $sources
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend sources {*}[cone_sources [$iterm getNet] [expr { $through ? $gates : $gates - 1 }]]
    }
  }
  return $sources
}

# Register inputs and output ports that a net reaches, on the same terms.
proc cone_loads { net gates } {
  set loads {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_register $inst] || [$inst isBlock] } {
      lappend loads [list register $inst [[$iterm getMTerm] getName]]
      continue
    }
    set through [expr { [is_buffer $inst] || [is_inverter $inst] }]
    if { !$through && $gates == 0 } {
      lappend loads [list gate $inst]
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend loads {*}[cone_loads [$output getNet] [expr { $through ? $gates : $gates - 1 }]]
      }
    }
  }
  return $loads
}

# Groups of at most size items {object x y}, cut across the wider spread.
proc split_by_place { items size } {
  set parts [expr { ([llength $items] + $size - 1) / $size }]
  if { $parts <= 1 } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set spread_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set spread_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $spread_x >= $spread_y ? 1 : 2 }] $items]
  set cut [expr { ([llength $sorted] * ($parts / 2)) / $parts }]
  return [concat [split_by_place [lrange $sorted 0 [expr { $cut - 1 }]] $size] \
    [split_by_place [lrange $sorted $cut end] $size]]
}

# Cut a list of units {flops x y ...} into parts of equal flip-flop count.
proc cut_by_count { units parts } {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 0]]
  }
  set result {}
  set part {}
  set count 0
  set index 1
  foreach unit $units {
    lappend part $unit
    incr count [llength [lindex $unit 0]]
    if { $index < $parts && $count * $parts >= $index * $total } {
      lappend result $part
      set part {}
      incr index
    }
  }
  lappend result $part
  while { [llength $result] < $parts } {
    lappend result {}
  }
  return $result
}

# SCAN FLIP-FLOPS AND THEIR CLOCKS
set flops {}
foreach inst [$::scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^SDFH} $master] } {
    if { ![$inst isPlaced] } {
      error "scan stitch: [$inst getName] is not placed yet"
    }
    lappend flops $inst
    dict set domain $inst [clock_root $inst]
    dict incr domain_size [dict get $domain $inst]
    regexp {_(ASAP7_75t_[A-Z]+)$} $master -> flavor
  } elseif { [is_register $inst] } {
    error "scan stitch: [$inst getName] ($master) is no scan flip-flop"
  }
}
if { $flops == {} } {
  error "scan stitch: no scan flip-flops in the design"
}
# The smaller clock domain leads each chain, so a chain that holds both changes
# clock once, from ring_clk to clk.
set domains [lmap entry [lsort -integer -index 1 [lmap { clock size } $domain_size { list $clock $size }]] { lindex $entry 0 }]

# SYNCHRONIZER STAGES
# A register whose input comes straight from another clock domain or a reset
# pin may be a synchronizer's first stage. It is never the last of a chain,
# since the scan output would be a second load. Where it feeds exactly one
# register of its own domain, that register follows it in the chain, so the
# stage still feeds nothing else.
set reset_ports {rst_n ring_rst_n}
set first_stage {}
set next_stage {}
foreach inst $flops {
  set own [dict get $domain $inst]
  foreach source [cone_sources [[$inst findITerm D] getNet] 1] {
    lassign $source kind object
    if { ($kind == "port" && $object in $reset_ports)
         || ($kind == "register" && [dict exists $domain $object] && [dict get $domain $object] != $own) } {
      dict set first_stage $inst 1
    }
  }
  if { ![dict exists $first_stage $inst] } {
    continue
  }
  set loads [cone_loads [[$inst findITerm QN] getNet] 1]
  if { [llength $loads] == 1 } {
    lassign [lindex $loads 0] kind load pin
    if { $kind == "register" && $pin == "D" && [dict exists $domain $load]
         && [dict get $domain $load] == $own && $load != $inst } {
      dict set next_stage $inst $load
    }
  }
}
set followers [dict values $next_stage]

set units {}
foreach inst $flops {
  if { $inst in $followers } {
    continue
  }
  set members [list $inst]
  while { [dict exists $next_stage [lindex $members end]] } {
    set next [dict get $next_stage [lindex $members end]]
    if { $next in $members } {
      break
    }
    lappend members $next
  }
  lassign [inst_center $inst] x y
  set last_safe [expr { ![dict exists $first_stage [lindex $members end]] }]
  set clock_net [[[lindex $members 0] findITerm CLK] getNet]
  lappend units [list $members $x $y [dict get $domain $inst] $last_safe [$clock_net getName]]
}

# CHAINS BY LOCATION
set groups {}
foreach column [cut_by_count [lsort -integer -index 1 $units] $columns] {
  lappend groups {*}[cut_by_count [lsort -integer -index 2 $column] [expr { $chain_count / $columns }]]
}

set ports {}
for { set index 0 } { $index < $chain_count } { incr index } {
  lassign [port_center "scan_in\[$index\]"] in_x
  lassign [port_center "scan_out\[$index\]"] out_x
  lappend ports [list $index [expr { ($in_x + $out_x) / 2 }]]
}
set ports [lsort -integer -index 1 $ports]

set chains {}
foreach group $groups port $ports {
  set order {}
  foreach clock $domains {
    set members [lsearch -all -inline -index 3 -exact $group $clock]
    if { $members == {} } {
      continue
    }
    set xs [lmap unit $members { lindex $unit 1 }]
    set ys [lmap unit $members { lindex $unit 2 }]
    set x_low [tcl::mathfunc::min {*}$xs]
    set width [expr { max(1, [tcl::mathfunc::max {*}$xs] - $x_low) }]
    set height [expr { max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
    # Serpentine in an even number of upright bands, so each domain's run ends
    # at the south side, where the scan ports are.
    set bands [expr { max(2, 2 * int(round(sqrt([llength $members] * double($width) / $height) / 2))) }]
    set keyed {}
    foreach unit $members {
      set band [expr { min($bands - 1, int(($bands * ([lindex $unit 1] - $x_low)) / $width)) }]
      set rise [expr { $band % 2 ? -[lindex $unit 2] : [lindex $unit 2] }]
      lappend keyed [list $band $rise $unit]
    }
    # Flip-flops behind one clock gate are taken together, each gate's share in serpentine order, and the gates
    # by the mean place of their share along the serpentine. The tree puts a gate's flip-flops under leaves of
    # their own, so a step between gates parts the clock paths three to six levels above the leaves, where the
    # early and late derates cost hold. Such steps needed most of the hold buffers after the tree.
    set position 0
    set gates {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      set unit [lindex $entry 2]
      dict lappend gates [lindex $unit 5] [list $position $unit]
      incr position
    }
    set ranked {}
    dict for {gate entries} $gates {
      set mean [expr { [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / double([llength $entries]) }]
      lappend ranked [list $mean $entries]
    }
    foreach gate [lsort -real -index 0 $ranked] {
      foreach entry [lindex $gate 1] {
        lappend order [lindex $entry 1]
      }
    }
  }
  if { ![lindex $order end 4] } {
    set safe [lsearch -exact -index 4 -integer -all $order 1]
    set safe [lindex $safe end]
    if { $safe == "" || [lindex $order $safe 3] != [lindex $order end 3] } {
      error "scan stitch: chain [lindex $port 0] has no register that may end it"
    }
    set unit [lindex $order $safe]
    set order [lreplace $order $safe $safe]
    lappend order $unit
  }
  lappend chains [list [lindex $port 0] $order]
}

# STITCHING
set lockups 0
set buffer_master BUFx4_$flavor
set report {}
foreach chain $chains {
  lassign $chain index order
  set in_net [[$::scan_block findBTerm "scan_in\[$index\]"] getNet]
  set out_net [[$::scan_block findBTerm "scan_out\[$index\]"] getNet]
  lassign [port_center "scan_in\[$index\]"] x y
  if { [$in_net getITermCount] > 0 } {
    error "scan stitch: scan_in\[$index\] drives something already"
  }
  set buffer [new_cell $buffer_master "scan_in_buffer_$index" $x $y]
  [$buffer findITerm A] connect $in_net
  set previous [new_net "scan_in_buffered_$index"]
  [$buffer findITerm Y] connect $previous

  # The RTL ties scan_out low until now. A port that shares its tie with
  # other ports first gets a net of its own.
  if { [$out_net getBTermCount] > 1 } {
    set port [$::scan_block findBTerm "scan_out\[$index\]"]
    $port disconnect
    set out_net [new_net "scan_out_$index"]
    $port connect $out_net
  }
  set driver [$out_net getFirstOutput]
  while { $driver != "NULL" } {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input "NULL"
    if { [is_buffer $inst] } {
      set input [[$inst findITerm A] getNet]
    } elseif { ![string match "TIELO*" $master] } {
      error "scan stitch: scan_out\[$index\] is driven by $master [$inst getName], not by a tie"
    }
    set net [$driver getNet]
    odb::dbInst_destroy $inst
    if { $net != $out_net && [$net getITermCount] == 0 && [$net getBTermCount] == 0 } {
      odb::dbNet_destroy $net
    }
    set driver "NULL"
    if { $input != "NULL" && [$input getITermCount] == 1 } {
      set driver [$input getFirstOutput]
    }
  }

  set count 0
  set chain_lockups 0
  set last "NULL"
  foreach unit $order {
    foreach flop [lindex $unit 0] {
      if { $last != "NULL" && [dict get $domain $last] != [dict get $domain $flop] } {
        # Lockup latch, open while the launching clock is low, so the next
        # domain's register can take the bit up to half a cycle late.
        lassign [inst_center $flop] x y
        set latch [new_cell DLLx1_$flavor "scan_lockup_${index}_$lockups" $x $y]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        set previous [new_net "scan_lockup_${index}_${lockups}_out"]
        [$latch findITerm Q] connect $previous
        incr lockups
        incr chain_lockups
      }
      reconnect [$flop findITerm SI] $previous
      set output [$flop findITerm QN]
      if { [$output getNet] == "NULL" } {
        $output connect [new_net "[$flop getName]__scan_qn"]
      }
      set previous [$output getNet]
      set last $flop
      incr count
    }
  }

  lassign [port_center "scan_out\[$index\]"] x y
  set buffer [new_cell $buffer_master "scan_out_buffer_$index" $x $y]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lappend report [list $index $count $chain_lockups [[lindex $order 0 0 0] getName] [$last getName]]
}

# SCAN ENABLE TREE
# Every SE pin hangs on one tree of buffers, built by location under the
# port's own buffer, so the shift enable settles well inside a shift cycle.
# Buffers and inverter pairs that placement put on scan_en make way for it.
set port_net [[$::scan_block findBTerm scan_en] getNet]
set sinks {}
set old_buffers {}
set pending [list $port_net 0]
while { $pending != {} } {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] || [is_inverter $inst] } {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet] [expr { $inverted ^ [is_inverter $inst] }]
    } elseif { $inverted } {
      error "scan stitch: [$inst getName] takes scan_en inverted"
    } else {
      lassign [inst_center $inst] x y
      lappend sinks [list $iterm $x $y]
    }
  }
}
foreach sink $sinks {
  [lindex $sink 0] disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

lassign [port_center scan_en] x y
set root [new_cell $buffer_master scan_en_buffer $x $y]
[$root findITerm A] connect $port_net
set root_net [new_net scan_en_buffered]
[$root findITerm Y] connect $root_net

set level 0
set tree_buffers 1
while { [llength $sinks] > $scan_en_fanout } {
  set next {}
  set group_index 0
  foreach group [split_by_place $sinks $scan_en_fanout] {
    set x [expr { [tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group] }]
    set buffer [new_cell $buffer_master "scan_en_buffer_${level}_$group_index" $x $y]
    set net [new_net "scan_en_${level}_$group_index"]
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      [lindex $sink 0] connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
    incr group_index
    incr tree_buffers
  }
  set sinks $next
  incr level
}
foreach sink $sinks {
  [lindex $sink 0] connect $root_net
}

# Timing repair after the tree takes out buffers that serve no timing path, and in route-4 it left five nets of
# this tree with over 100 SE pins each and a slew of 0.44 ns. The tree's buffers are therefore kept as built.
foreach inst [$::scan_block getInsts] {
  if { [string match scan_en_buffer* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# SUPPLIES
# The grid was built before placement, so the cells added here join it now.
global_connect

# REPORT
set lengths [lmap entry $report { lindex $entry 1 }]
puts "scan stitch: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths] flip-flops, $lockups lockup latches,\
  [dict size $next_stage] synchronizer stages kept in order, [dict size $first_stage] registers barred from chain ends"
puts "scan stitch: scan_en tree of $tree_buffers buffers in [expr { $level + 1 }] levels"
foreach entry [lsort -integer -index 0 $report] {
  lassign $entry index count chain_lockups first last
  puts [format "scan stitch: chain %2d  %5d flip-flops  %s ... %s" $index $count $first $last]
}

# Every SDFH passes its bit on inverted and a lockup latch does not, so a chain
# with an odd count of flip-flops gives scan_in back inverted on scan_out.
if { [info exists ::env(REPORTS_DIR)] } {
  set file [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
  puts $file "chain scan_in scan_out flip_flops inverted lockups first last"
  foreach entry [lsort -integer -index 0 $report] {
    lassign $entry index count chain_lockups first last
    puts $file "$index scan_in\[$index\] scan_out\[$index\] $count [expr { $count % 2 }] $chain_lockups $first $last"
  }
  close $file
}
