# ============================================================================
# pre_cts.tcl : SRAM clock pins set aside, clock wires on M5
# ============================================================================

# Clock wires are routed on M4 to M6, so they are estimated at M5's 19 ohm/um
# rather than the platform's 51.
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the clock net while the tree is built, so that no
# tree of their own is made for them. post_cts.tcl hangs them on the register
# tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins set aside"
