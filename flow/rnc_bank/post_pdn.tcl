# ============================================================================
# post_pdn.tcl : memory supply vias kept to one row of cuts
# ============================================================================

# The memories' M4 supply pins are 0.096 um high, four times the least
# width, and the grid's vias onto them take M4 at the pin's height (or at
# 0.048 um with one row), which the deck's rule M4.W.3 refuses: no M4 width
# may be an even multiple of the least. In the top's sign-off runs W6 and W9
# these vias gave about 1,900 markers inside the partitions. Each such via
# keeps one row of cuts, with M4 no higher than the cut.
set changed 0
foreach via [[ord::get_db_block] getVias] {
  if {![$via hasParams]} {
    continue
  }
  set params [$via getViaParams]
  if {[[$params getBottomLayer] getName] ne "M4"} {
    continue
  }
  $params setNumCutRows 1
  $params setYBottomEnclosure 0
  $via setViaParams $params
  incr changed
}
puts "Memory supply vias: $changed M4 via definitions kept to one row of cuts"
