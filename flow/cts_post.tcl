source $::env(TXD_FLOW_DIR)/clock_arrival.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A cell and a net of one name stop some netlist readers, so buffers and nets are named apart.
proc new_clock_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# SRAM CLOCK BRANCH
# A root buffer under the clock port feeds one buffer for the west banks, one for the east banks and one for the
# header cache. The SRAMs are clocked about 60 ps ahead of the mean register arrival at SS, which gives their
# 50 ps hold and the read path its margin without rows of hold buffers.
set clock_net [[$block findBTerm clk] getNet]
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMin] / double($dbu) - 3.0}]

set root_net [odb::dbNet_create $block sram_clock_root]
$root_net setSigType CLOCK
set root [new_clock_buffer sram_clock_buffer_root BUFx12f_ASAP7_75t_L $port_x $port_y $clock_net $root_net]

set branches {}
foreach inst $::sram_clock_pins {
  set box [[$inst getBBox] getBox]
  if {[string match *header_cache* [$inst getName]]} {
    set branch header
  } elseif {[$box xMax] / $dbu < $port_x} {
    set branch west
  } else {
    set branch east
  }
  dict lappend branches $branch $inst
}

dict for {branch insts} $branches {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [[$inst getBBox] getBox]
    # Pins face the centre, so they lie on the macro's edge nearer to the clock port.
    set pin_x [expr {([$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]) / double($dbu)}]
    lappend xs $pin_x
    lappend ys [expr {[$box yMax] / double($dbu) - 0.3}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set net [odb::dbNet_create $block sram_clock_$branch]
  $net setSigType CLOCK
  new_clock_buffer sram_clock_buffer_$branch BUFx12f_ASAP7_75t_L $x $y $root_net $net
  foreach inst $insts {
    [$inst findITerm clk] connect $net
  }
}

# SRAM LEAF BUFFERS
# Every SRAM pin gets a BUFx6f of its own beside the branch buffer. It drives the wire to the pin, 2 um to the
# header cache, 24 um to an inner bank and 46 um to an outer one, so a weak delay buffer never drives a long
# wire. Such a BUFx2 made the outer banks 17 ps later than the inner ones in route-3.
set leaves {}
foreach inst $::sram_clock_pins {
  set name [$inst getName]
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $name/clk] -location $location \
    -buffer_name sram_clock_buffer_leaf -net_name sram_clock_leaf
  dict set leaves $name [[[$inst findITerm clk] getNet] getFirstOutput]
}
global_connect
detailed_placement

# ADVANCE
# Delay buffers only drive the short input net of the next buffer, so each adds a step of 10 to 20 ps at SS.
# They go first in front of the root buffer, while the latest SRAM still leads by the target, and then in front
# of each leaf buffer on its own. A step that moves a pin further from the target is taken back. Each is
# legalized before the next measurement.
set advance_target 60.0
set delay_count 0
estimate_parasitics -placement
lassign [register_arrivals clk slow] count least largest register_mean
puts [format "CTS: clk reaches %d registers at %.1f to %.1f ps at SS, mean %.1f" $count $least $largest $register_mean]

proc sram_leads {register_mean} {
  set leads {}
  dict for {name arrival} [sram_arrivals slow] {
    dict set leads $name [expr {$register_mean - $arrival}]
  }
  return $leads
}

# Puts a delay buffer in front of an input pin, beside the cell of that pin, and legalizes it.
proc add_delay_buffer {master pin_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $master -load_pins [get_pins $pin_name] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_delay_buffer -net_name sram_delay_net
  detailed_placement
  estimate_parasitics -placement
}

# Takes out the delay buffer in front of an input pin of a cell.
proc remove_delay_buffer {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set buffer [[$net getFirstOutput] getInst]
  set input [[$buffer findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $input
  estimate_parasitics -placement
}

for {set step 0} {$step < 24} {incr step} {
  set latest [tcl::mathfunc::min {*}[dict values [sram_leads $register_mean]]]
  if {$latest <= $advance_target} {
    break
  }
  add_delay_buffer BUFx4f_ASAP7_75t_L [$root getName]/A
  set after [tcl::mathfunc::min {*}[dict values [sram_leads $register_mean]]]
  if {$advance_target - $after > $latest - $advance_target} {
    remove_delay_buffer $root A
    break
  }
  incr delay_count
}

# The first delay buffer is a lighter load on the clock port than the root buffer, so the register tree comes
# about 3 ps earlier than it did before.
lassign [register_arrivals clk slow] count least largest register_mean
puts [format "CTS: clk reaches %d registers at %.1f to %.1f ps at SS, mean %.1f" $count $least $largest $register_mean]

dict for {name leaf} $leaves {
  set leaf_inst [$leaf getInst]
  for {set step 0} {$step < 8} {incr step} {
    set lead [dict get [sram_leads $register_mean] $name]
    if {$lead <= $advance_target} {
      break
    }
    add_delay_buffer BUFx2_ASAP7_75t_L [$leaf_inst getName]/A
    set after [dict get [sram_leads $register_mean] $name]
    if {$advance_target - $after > $lead - $advance_target} {
      remove_delay_buffer $leaf_inst A
      break
    }
    incr delay_count
  }
}
detailed_placement
estimate_parasitics -placement
puts "CTS: $delay_count delay buffers on the SRAM clock branch"
dict for {name lead} [sram_leads $register_mean] {
  puts [format "CTS: %s leads by %.1f ps at SS" $name $lead]
}

# RING CLOCK
# In the scan modes the tester drives both clocks from one source, so the short crossings between the domains
# need hold there. Delay buffers under the ring_clk port bring its tree to the mean arrival of clk, which leaves
# the crossings to ordinary hold repair.
set ring_port_box [lindex [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBoxes] 0]
set ring_x [expr {[$ring_port_box xMax] / double($dbu) + 3.0}]
set ring_y [expr {([$ring_port_box yMin] + [$ring_port_box yMax]) / 2.0 / $dbu}]
set ring_count 0
for {set step 0} {$step < 24} {incr step} {
  lassign [register_arrivals ring_clk slow] count least largest ring_mean
  if {$ring_mean >= $register_mean - 10.0} {
    break
  }
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net ring_clk -location [list $ring_x $ring_y] \
    -buffer_name ring_delay_buffer -net_name ring_delay_net
  incr ring_count
  estimate_parasitics -placement
}
puts "CTS: $ring_count delay buffers under the ring_clk port"
detailed_placement

# Repair keeps its hands off the branches, whose delay is set on purpose.
set_dont_touch [get_cells {sram_clock_buffer_* sram_delay_buffer* ring_delay_buffer*}]
set_dont_touch [get_nets {sram_clock_* sram_delay_net* ring_delay_net*}]
report_clock_arrivals tree

# TIMING REPAIR
# Port budgets follow the tree once the constraints are read again with the tree built.
set ::clock_tree_built 1
source $::env(TXD_SDC)

# The functional constraints give up hold between the asynchronous clocks. The scan modes time them together, so
# those paths are repaired for hold here as well.
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_arrivals repaired
source $::env(TXD_FLOW_DIR)/stage_report.tcl
report_stage_timing 4_cts
