# ============================================================================
# tapcell.tcl : taps and endcaps, rows cut around the partitions
# ============================================================================

source $::env(RNC_FLOW_DIR)/geometry.tcl

# The grid generator draws no rail along the notch's south edge, so the row
# under that edge in the south leg is removed to keep its cells off it.
set block   [ord::get_db_block]
set notch_x [expr {round($plan::notch_x * $plan::dbu)}]
set notch_y [expr {round($plan::notch_y * $plan::dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] == $notch_y && [$box xMax] > $notch_x} {
    puts "Removed row [$row getName] under the notch"
    odb::dbRow_destroy $row
  }
}

# Taps every 25 um keep each cell within 12.5 um of one, against a 30 um rule.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
