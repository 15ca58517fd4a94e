# Mean of the early and late arrival of the rising clock edge at a pin, in ps, or "" where the pin has none.
proc rise_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Count, least, largest and mean arrival over the clock pins of a clock's flip-flops.
proc register_arrivals {clock corner} {
  set values {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
      continue
    }
    set value [rise_arrival $pin $clock $corner]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {$values eq {}} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
}

# Arrival of clk at each SRAM clock pin, as a dictionary by instance name.
proc sram_arrivals {corner} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set name [$inst getName]
      dict set found $name [rise_arrival [get_pins $name/clk] clk $corner]
    }
  }
  return $found
}

proc report_clock_arrivals {stage} {
  foreach corner {slow fast} {
    foreach clock {clk ring_clk} {
      lassign [register_arrivals $clock $corner] count least largest mean
      puts [format "CLOCK %s %s %s: %d registers, latency %.1f to %.1f ps, mean %.1f, skew %.1f" \
        $stage $corner $clock $count $least $largest $mean [expr {$largest - $least}]]
      if {$clock eq "clk"} {
        set register_mean $mean
      }
    }
    set srams [sram_arrivals $corner]
    set advances {}
    dict for {name arrival} $srams {
      if {$arrival eq ""} {
        puts "CLOCK $stage $corner SRAM $name has no clock arrival"
        continue
      }
      lappend advances [expr {$register_mean - $arrival}]
    }
    if {$advances ne {}} {
      puts [format "CLOCK %s %s SRAM advance %.1f to %.1f ps over %d clock pins" $stage $corner \
        [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances] [llength $advances]]
    }
  }
}
