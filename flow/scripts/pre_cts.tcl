# Before the clock tree

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 with 19.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder puts SRAMs on a macro tree of their own, which clocks them well before the
# registers. They join the register tree after it is built (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lappend ::sram_clock_pins [list $iterm [$net getName]]
  $iterm disconnect
}
puts "Disconnected [llength $::sram_clock_pins] SRAM clock pins"
