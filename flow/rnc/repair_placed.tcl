# ============================================================================
# repair_placed.tcl : setup repair of the legal placement
# ============================================================================

# The stock flow repairs timing only behind the clock tree. By then the
# long buses of the top hang on chains of small slew buffers from design
# repair, which is what the placement and its trial route are judged by,
# so setup is repaired here on estimated wires and the cells are legalized
# again. Barred cells are not kept in the database and are read again.
set_dont_use $::env(DONT_USE_CELLS)
# The top's repair settings, where the tools name them
if {[info exists ::env(RNC_REPAIR_SETTINGS)]} {
  source $::env(RNC_REPAIR_SETTINGS)
}
source $::env(RNC_FLOW_DIR)/wire_rc.tcl

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
source $::env(RNC_FLOW_DIR)/row_crossings_check.tcl

detailed_placement
optimize_mirroring
puts "Placement violations after repair: [check_placement -verbose]"

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
