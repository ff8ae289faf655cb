# ============================================================================
# gates_bad.tcl : placed bank with a stacked macro and a floating supply
# ============================================================================

# Sourced by gates.tcl after the database is read. One tag macro is moved onto
# its neighbour and one tap cell is taken off VDD, so the macro and supply
# gates must fail.
set block [ord::get_db_block]
set tags [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram7_64x28" ? [$inst getName] : [continue]}
}]]
set moved [$block findInst [lindex $tags 0]]
set other [$block findInst [lindex $tags 1]]
$moved setPlacementStatus PLACED
$moved setLocation {*}[$other getLocation]
$moved setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
puts "gates_bad.tcl: [$moved getName] moved onto [$other getName], a tap cell taken off VDD"
