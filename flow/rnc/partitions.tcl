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
# Channels crossed, never followed
# ----------------------------------------------------------------------------
# The wire plan runs no bus along channel 1 or along the channels between
# columns, and no pin faces them. A wire that took the short way along one
# filled it in the trial routes, so each is closed to the layers that run
# along it and stays open to those that cross it. Channel 2 carries the
# middle row's own buses and stays open.
proc plan::close_channel {box layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  lassign [lmap value $box {expr {round($value * $plan::dbu)}}] x0 y0 x1 y1
  foreach name $layers {
    odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
  }
}

set closed 0
set x0 [lindex $plan::column_x 0]
set x1 [expr {[lindex $plan::column_x 1] + $plan::bank_w}]
set y0 [expr {[lindex $plan::row_y 0] + $plan::bank_h}]
plan::close_channel [list $x0 $y0 $x1 [lindex $plan::row_y 1]] {M2 M4 M6}
incr closed

set y0 [lindex $plan::row_y 0]
set y1 [expr {[lindex $plan::row_y 2] + $plan::bank_h}]
set x0 [expr {[lindex $plan::column_x 0] + $plan::bank_w}]
plan::close_channel [list $x0 $y0 [lindex $plan::column_x 1] $y1] {M3 M5}
incr closed
foreach x [list [expr {[lindex $plan::column_x 1] + $plan::bank_w}] [expr {[lindex $plan::south_x 0] + $plan::bank_w}]] \
        x_end $plan::south_x {
  plan::close_channel [list $x $y0 $x_end [expr {$y0 + $plan::bank_h}]] {M3 M5}
  incr closed
}
puts "Partitions: $closed channels closed to the layers along them"
