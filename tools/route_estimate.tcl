# ============================================================================
# route_estimate.tcl : wire estimate on the global route, the tool's own
# ============================================================================
#
# Sourced ahead of the repair after global routing. The global route leaves
# the clock trunks on M4 and M5, and the router later moves them to M6 and
# M7, so the layer values priced the top's trunks at 1.7 times their routed
# delay. With the extraction rules the estimate came within 5 ps of
# sign-off's mean clock arrival at the fast corner, on C6's tree.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
