# ============================================================================
# scan_insert.tcl : scan swap and stitch on a placed top
# ============================================================================

# For scan put into a database that is already placed and repaired, ahead
# of the clock tree. The scan flops are wider than the plain ones, so the
# cells are legalized after the swap. The stitch's new wires and the ten
# thousand new loads of the scan enable are then repaired as in placement,
# design first and setup after. Barred cells are not kept in the database
# and are read again.
source $::env(RNC_FLOW_DIR)/scan_swap.tcl
detailed_placement
source $::env(RNC_FLOW_DIR)/scan_stitch.tcl

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design
source $::env(RNC_FLOW_DIR)/repair_placed.tcl
