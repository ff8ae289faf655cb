# ============================================================================
# pre_cts.tcl : SRAM clock gates set aside, clock wires on M5
# ============================================================================

# Clock wires are routed on M4 to M6, so they are estimated at M5's 19 ohm/um
# rather than the platform's 51.
set_wire_rc -clock -layer M5

# Each SRAM's clock gate leaves the clock net while the tree is built, so that
# no tree of its own is made for it and its macro. post_cts.tcl hangs the gates
# on the register tree.
set ::sram_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match "ICG*" [[[$driver getInst] getMaster] getName]]} {
    error "SRAM [$inst getName] is not clocked by a clock gate"
  }
  set gate [$driver getInst]
  set iterm [$gate findITerm CLK]
  lappend ::sram_clock_gates [list $iterm [$iterm getNet] $inst]
  $iterm disconnect
}
puts "Clock tree: [llength $::sram_clock_gates] SRAM clock gates set aside"
