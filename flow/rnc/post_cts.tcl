# ============================================================================
# post_cts.tcl : constraints, clock balance, repair
# ============================================================================

set block [ord::get_db_block]
# The top's repair settings, where the tools name them
if {[info exists ::env(RNC_REPAIR_SETTINGS)]} {
  source $::env(RNC_REPAIR_SETTINGS)
}
source $::env(RNC_FLOW_DIR)/wire_rc.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(RNC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------
source $::env(RNC_FLOW_DIR)/clock_balance.tcl
balance::run -placement $::env(REPORTS_DIR)/clock_balance.txt
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
repair_timing_helper
source $::env(RNC_FLOW_DIR)/row_crossings_check.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock groups after repair
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/clock_balance.txt a]
puts $report "after repair:"
foreach group [balance::groups] {
  lassign $group name kind reference
  puts $report [format "%-10s reference %-24s %6.1f ps, clock %6.1f ps" $name $reference \
    [balance::arrival $reference] [balance::clock $group]]
}
close $report
