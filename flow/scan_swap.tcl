set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  error "scan swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]

# CLOCK GATE TEST ENABLES
# Every clock gate must already take its test enable from scan_en, through
# buffers at most, because shift needs every gated register clocked.
set gates 0
foreach inst [$block getInsts] {
  if { ![string match "ICG*" [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  for { set depth 0 } { $net != "NULL" && $net != $scan_en_net && $depth < 16 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      set net "NULL"
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if { $net != $scan_en_net } {
    error "scan swap: clock gate [$inst getName] has its test enable off scan_en"
  }
  incr gates
}

# FLIP-FLOPS TO SCAN FLIP-FLOPS
# SDFH has only QN, like DFFHQN, so the functional polarity is kept. No ASAP7
# scan flip-flop has a reset or Q output or falls on the clock's low edge, so any
# other register stops the flow here rather than stay out of the chains.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^SDFH} $master_name] } {
    set enable [$inst findITerm SE]
    if { [$enable getNet] == "NULL" } {
      $enable connect $scan_en_net
    }
    incr kept
    continue
  }
  if { ![regexp {^(DFF|DHL|DLL|SDF)} $master_name] } {
    continue
  }
  if { ![regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master_name -> size flavor] } {
    error "scan swap: [$inst getName] is a $master_name, which has no scan twin"
  }

  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_$flavor] "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

puts "scan swap: $swapped flip-flops swapped, $kept already scan, $gates clock gates on scan_en"
