# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, far ahead of the registers. Their clock pins
# come off the clock net here and join a branch of their own once the register tree stands.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  lappend ::sram_clock_pins $inst
  [$inst findITerm clk] disconnect
}
puts "CTS: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
