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

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------
# The column channel and the channels of the south leg carry buses and the
# partitions' pins. Soft blockages keep global placement out of them;
# repeaters and legalization may still use them. The two row channels hold
# the response lane segments instead (regions.tcl).
set channels {}
set x0 [expr {[lindex $plan::column_x 0] + $plan::bank_w}]
set y1 [expr {[lindex $plan::row_y 2] + $plan::bank_h}]
lappend channels [list $x0 [lindex $plan::row_y 0] [lindex $plan::column_x 1] $y1]
foreach x [list [expr {[lindex $plan::column_x 1] + $plan::bank_w}] [expr {[lindex $plan::south_x 0] + $plan::bank_w}]] \
        x_end $plan::south_x {
  lappend channels [list $x [lindex $plan::row_y 0] $x_end [expr {[lindex $plan::row_y 0] + $plan::bank_h}]]
}
foreach box $channels {
  lassign [lmap value $box {expr {round($value * $plan::dbu)}}] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
}
puts "Partitions: [llength $channels] channels kept for wires"
