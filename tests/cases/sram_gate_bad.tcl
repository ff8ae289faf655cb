# ============================================================================
# sram_gate_bad.tcl : placed bank with one SRAM clocked past its gate
# ============================================================================

# The first data macro's clock pin is moved from its gate's output to the
# clock port's net, so the tree step's search for the SRAM gates must stop.
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $clock_net
    puts "sram_gate_bad.tcl: [$inst getName] clocked from [$clock_net getName]"
    break
  }
}
source $::env(PRE_CTS_TCL)
