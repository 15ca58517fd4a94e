# The register behind a through-bus port, found through the buffers and inverters on its way: forward from an
# input, back from an output.
proc bus_register {bterm} {
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {$forward != [$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set next [[$inst findITerm [expr {$forward ? "Y" : "A"}]] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  return ""
}

proc bus_registers {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set inst [bus_register $bterm]
    if {$inst eq ""} {
      utl::error FLW 921 "no register found behind [$bterm getName]"
    }
    lappend found $inst
  }
  return $found
}
