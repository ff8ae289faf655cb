# ============================================================================
# post_global_route.tcl : setup and hold repair on global-route parasitics
# ============================================================================

# The stock repair after global routing starts with design repair, which on
# these parasitics broke the long buses into chains of 20 um in the trial
# route of run V4. Only timing is repaired here, at both corners, with the
# upper rows' responses kept free of repeaters, and the moved cells are
# legalized and routed again.
set_dont_use $::env(DONT_USE_CELLS)
# The top's repair settings, where the tools name them
if {[info exists ::env(RNC_REPAIR_SETTINGS)]} {
  source $::env(RNC_REPAIR_SETTINGS)
}
# The global route leaves the clock trunks lower than the router will put
# them, so the estimate is taken with the extraction rules where the tools
# name them.
if {[info exists ::env(RNC_ROUTE_ESTIMATE)]} {
  source $::env(RNC_ROUTE_ESTIMATE)
}
estimate_parasitics -global_routing

# The clock groups are balanced again on the route's estimate, which reads
# the trunk's runs up to 30 ps apart from the placement's (trial D4).
source $::env(RNC_FLOW_DIR)/clock_balance.tcl
balance::run -global_routing $::env(REPORTS_DIR)/clock_balance_route.txt
repair_timing_helper
source $::env(RNC_FLOW_DIR)/row_crossings_check.tcl

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# The stock step wrote its guides before this hook, so they are written
# again for the changed nets.
write_guides $::env(RESULTS_DIR)/route.guide
