# RESULTS
set ::passed 0
set ::failed 0

proc report { check faults summary } {
  if { $faults == {} } {
    puts "PASS $check: $summary"
    incr ::passed
    return
  }
  foreach fault [lrange $faults 0 19] {
    puts "FAIL $check: $fault"
  }
  if { [llength $faults] > 20 } {
    puts "FAIL $check: [expr { [llength $faults] - 20 }] more"
  }
  incr ::failed
}

proc run_check { check body } {
  if { [catch { uplevel #0 $body } message] } {
    puts "FAIL $check: the check stopped: $message"
    incr ::failed
  }
}

# A script with no check run has not passed either.
proc finish { script } {
  puts "$script: $::passed passed, $::failed failed"
  exit [expr { $::failed > 0 || $::passed == 0 }]
}

proc stop { script check message } {
  puts "FAIL $check: $message"
  incr ::failed
  finish $script
}

# INPUTS
proc input_file { script name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    stop $script inputs "$name names no file"
  }
  if { ![file readable $::env($name)] } {
    stop $script inputs "$::env($name) ($name) can't be read"
  }
  return $::env($name)
}

proc setting { name } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return ""
}

# The flow's settings name the kit's LEF files. A netlist is linked against
# them, a DEF read over them, and a database carries its own.
proc load_design { script file } {
  if { [catch { read_design $script $file } message] } {
    stop $script inputs "$file can't be read: $message"
  }
  return [ord::get_db_block]
}

proc read_design { script file } {
  if { [file extension $file] == ".odb" } {
    read_db $file
    return
  }
  uplevel #0 [list source [input_file $script FLOW_VARS]]
  foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  switch [file extension $file] {
    .def {
      read_def $file
    }
    .v {
      read_verilog $file
      link_design txd
    }
    default {
      error "it is no netlist, DEF or database"
    }
  }
}

# CELLS
proc master_name { inst } {
  return [[$inst getMaster] getName]
}

proc is_register { inst } {
  return [regexp {^(SDF|DFF|DLL|DHL|ASYNC)} [master_name $inst]]
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB)} [master_name $inst]]
}

proc is_inverter { inst } {
  return [regexp {^(INV|CKINV)} [master_name $inst]]
}

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Loads of a net that are not buffers or inverters, each {iterm inversions},
# found through any tree of buffers and inverters, with the ports it reaches
# as {bterm inversions}.
proc net_loads { net { inversions 0 } { depth 0 } } {
  set loads {}
  if { $depth > 32 } {
    error "[$net getName] leads through more than 32 buffers"
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      lappend loads [list $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] || [is_inverter $inst] } {
      set output [$inst findITerm Y]
      if { [$output getNet] != "NULL" } {
        lappend loads {*}[net_loads [$output getNet] [expr { $inversions + [is_inverter $inst] }] [expr { $depth + 1 }]]
      }
    } else {
      lappend loads [list $iterm $inversions]
    }
  }
  return $loads
}

# The driver of a net behind any chain of buffers and inverters: an output
# iterm or an input port, and the inversions on the way.
proc net_source { net { inversions 0 } { depth 0 } } {
  if { $depth > 32 } {
    error "[$net getName] is driven through more than 32 buffers"
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [list $bterm $inversions]
    }
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return [list NULL $inversions]
  }
  set inst [$driver getInst]
  if { [is_buffer $inst] || [is_inverter $inst] } {
    set input [$inst findITerm A]
    if { [$input getNet] == "NULL" } {
      return [list NULL $inversions]
    }
    return [net_source [$input getNet] [expr { $inversions + [is_inverter $inst] }] [expr { $depth + 1 }]]
  }
  return [list $driver $inversions]
}

proc is_port { object } {
  return [expr { [$object getTypeName] == "dbBTerm" }]
}
