# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, about M2. The tree's trunks
# route on M5 and above, so size the tree against M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks the SRAMs well
# ahead of the registers that feed them and costs hold buffers on every input.
# Take the SRAMs off the clock net here and hang each on the register tree after
# the tree is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 921 "SRAM [$inst getName] has no clock net."
  }
  lappend ::sram_clock_pins [list $pin [$net getName]]
  $pin disconnect
}
utl::info FLW 922 "Took [llength $::sram_clock_pins] SRAM clock pins off the tree."
