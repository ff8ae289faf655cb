# ============================================================================
# post_cts.tcl : partition clock arrivals, constraints, repair
# ============================================================================

set block [ord::get_db_block]
# The top's repair settings, where the tools name them
if {[info exists ::env(RNC_REPAIR_SETTINGS)]} {
  source $::env(RNC_REPAIR_SETTINGS)
}
source $::env(RNC_FLOW_DIR)/wire_rc.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partition clock arrivals
# ----------------------------------------------------------------------------
# Late arrivals at the slow corner. A partition's flops are clocked its own
# insertion delay (RNC_PARTITION_CLOCK_LEAD, from its final timing report)
# after its clock pin.
set arrivals {}
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && $arrival > -1e9 && $arrival < 1e9} {
    lappend arrivals $arrival
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set report [open $::env(REPORTS_DIR)/partition_clock.txt w]
puts $report [format "core_clk registers of the top          %d" [llength $arrivals]]
puts $report [format "their mean arrival, slow, late         %.1f ps" $register_mean]
puts $report [format "partition insertion delay              %.1f ps" $::env(RNC_PARTITION_CLOCK_LEAD)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set arrival [get_property [get_pins $name/core_clk] arrival_max_rise]
  set flops [expr {$arrival + $::env(RNC_PARTITION_CLOCK_LEAD)}]
  puts $report [format "%-10s clock pin %6.1f ps, its flops %6.1f ps, %+6.1f ps from the top's mean" \
    $name $arrival $flops [expr {$flops - $register_mean}]]
}
close $report

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(RNC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
repair_timing_helper
source $::env(RNC_FLOW_DIR)/row_crossings_check.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
