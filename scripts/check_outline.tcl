source [file join [file dirname [info script]] check_common.tcl]

# TARGETS
set aspect_range {1.4 1.8}
set signal_layers {M2 M7}

set design_file [input_file check_outline CHECK_DESIGN]
set vars_file [input_file check_outline FLOW_VARS]
set block [load_design check_outline $design_file]
if { [setting MIN_ROUTING_LAYER] == "" } {
  uplevel #0 [list source $vars_file]
}
puts "check_outline: read $design_file and $vars_file"
set tech [[ord::get_db] getTech]

# OUTLINE
# The die must be wider than high within the ratio, since the through bus
# crosses it from west to east.
run_check outline {
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  if { $height <= 0 } {
    error "the die has no height"
  }
  set ratio [expr { $width / $height }]
  set faults {}
  if { $ratio < [lindex $aspect_range 0] || $ratio > [lindex $aspect_range 1] } {
    lappend faults [format "the die is %.3f um west to east and %.3f um south to north, %.3f:1, outside %s:1 to %s:1" \
      $width $height $ratio {*}$aspect_range]
  }
  report outline $faults [format "die %.3f x %.3f um, %.3f:1 with the long side west to east" $width $height $ratio]
}

# LAYERS
proc level { name } {
  set layer [$::tech findLayer $name]
  if { $layer == "NULL" || [$layer getRoutingLevel] == 0 } {
    error "$name is no routing layer of the technology"
  }
  return [$layer getRoutingLevel]
}

set lowest [level [lindex $signal_layers 0]]
set highest [level [lindex $signal_layers 1]]

# The flow's own limits hold until the design is routed, and still bind the
# router after.
run_check settings {
  set faults {}
  foreach { name wanted } [list MIN_ROUTING_LAYER [lindex $signal_layers 0] MAX_ROUTING_LAYER [lindex $signal_layers 1]] {
    if { [setting $name] != $wanted } {
      lappend faults "the flow sets $name to '[setting $name]', not $wanted"
    }
  }
  report settings $faults "the flow routes signals from [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
}

# Every signal wire and patch lies on M2 to M7, and every via below M7's top.
# Vias from M1 reach the cells' own pins.
run_check wires {
  set faults {}
  set routed 0
  set segments 0
  set used {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    # A path that starts on a layer and leaves it at once by a via, as every pin access from M1 does, has one
    # point there and no wire. A second point on the same layer makes a wire, and so does a patch.
    set points 0
    while { [set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $operation == $odb::dbWireDecoder_TECH_VIA || $operation == $odb::dbWireDecoder_VIA } {
        set via [expr { $operation == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia] }]
        set top [[$via getTopLayer] getRoutingLevel]
        if { $top > $highest } {
          lappend faults "[$net getName] has a via to [[$via getTopLayer] getName]"
        }
        set points 1
        continue
      }
      if { $operation in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                               $odb::dbWireDecoder_VWIRE] } {
        set points 0
        continue
      }
      if { $operation == $odb::dbWireDecoder_POINT || $operation == $odb::dbWireDecoder_POINT_EXT } {
        incr points
        if { $points < 2 } {
          continue
        }
      } elseif { $operation != $odb::dbWireDecoder_RECT } {
        continue
      }
      incr segments
      set layer [$decoder getLayer]
      dict incr used [$layer getName]
      set level [$layer getRoutingLevel]
      if { $level < $lowest || $level > $highest } {
        lappend faults "[$net getName] is routed on [$layer getName]"
      }
    }
  }
  foreach port [$block getBTerms] {
    if { [$port getSigType] in {POWER GROUND} } {
      continue
    }
    foreach bpin [$port getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if { $level < $lowest || $level > $highest } {
          lappend faults "port [$port getName] is on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if { $routed == 0 } {
    set summary "$design_file is not routed yet, so only the ports and the flow's settings are judged"
  } else {
    set summary "$routed signal nets in $segments pieces on [join [lsort [dict keys $used]] {, }]"
  }
  report wires $faults $summary
}

finish check_outline
