# ============================================================================
# pre_cts.tcl : scan, clock wires on M5
# ============================================================================

# The partitions stay on the clock net. Their models carry the insertion
# delay of their own trees (max_clock_tree_path), which the tree builder
# balances against the top's registers.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
if {[info exists ::env(RNC_SCAN_TCL)] && $::env(RNC_SCAN_TCL) ne ""} {
  source $::env(RNC_SCAN_TCL)
}
