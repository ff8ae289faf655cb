# ============================================================================
# post_floorplan.tcl : macros placed, flops swapped for scan flops
# ============================================================================

source $::env(FLOW_DIR)/macros.tcl
source $::env(ROOT_DIR)/flow/common/scan_swap.tcl
