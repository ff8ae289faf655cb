# ============================================================================
# partitions.tcl : the eight banks on their sites
# ============================================================================

source $::env(RNC_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rnc_bank"} {
    continue
  }
  if {![regexp {^u_bank(\d)$} [$inst getName] -> bank] || ![info exists plan::sites($bank)]} {
    utl::error FLW 811 "partition instance [$inst getName] has no site"
  }
  lassign $plan::sites($bank) x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} {
  utl::error FLW 812 "placed $placed partitions, expected 8"
}

puts "Partitions: $placed banks placed"
