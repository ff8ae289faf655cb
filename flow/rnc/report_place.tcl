# ============================================================================
# report_place.tcl : timing, congestion and a DEF of the placed top
# ============================================================================

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(PLACED_ODB)
read_sdc $::env(TOP_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(RNC_FLOW_DIR)/wire_rc.tcl
set out $::env(REPORT_PREFIX)

# ----------------------------------------------------------------------------
# Timing with placement wires
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out.timing.txt
report_checks -path_delay max -from [get_pins -of_objects [get_cells u_bank*] -filter "direction == output"] \
  -digits 1 >> $out.timing.txt
report_checks -path_delay max -to [get_pins -of_objects [get_cells u_bank*] -filter "direction == input"] \
  -digits 1 >> $out.timing.txt
report_worst_slack -max -digits 1 > $out.summary.txt
report_tns -digits 1 >> $out.summary.txt

# cells of the top, taps and partitions aside, their area and SLVT share
set counts [dict create cells 0 slvt 0 taps 0 area 0.0]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    continue
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts taps
  } else {
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
  }
}
set summary [open $out.summary.txt a]
puts $summary [format "cells %d, area %.0f um2, SLVT %d (%.1f%%), taps and endcaps %d" \
  [dict get $counts cells] [dict get $counts area] [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}] [dict get $counts taps]]
close $summary

# ----------------------------------------------------------------------------
# Global route of the placed design
# ----------------------------------------------------------------------------
# Routed before the clock tree and repair, only to see whether the channels
# and strips carry the buses as the wire plan counts them.
source $::env(RNC_FLOW_DIR)/fastroute.tcl
global_route -congestion_report_file $out.congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $out.summary.txt
report_tns -digits 1 >> $out.summary.txt

# ----------------------------------------------------------------------------
# Repair on the trial route's parasitics
# ----------------------------------------------------------------------------
# As the flow repairs after its global route, with the upper rows'
# responses kept free of repeaters, and legalized and routed again. Design
# repair is left out: on these parasitics it broke the long buses into
# chains of 20 um (run V4), and setup repair sizes and buffers them.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -repair_tns 100
source $::env(RNC_FLOW_DIR)/row_crossings_check.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out.congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $out.summary.txt
report_tns -digits 1 >> $out.summary.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $out.route_timing.txt
report_checks -path_delay max -from [get_pins -of_objects [get_cells u_bank*] -filter "direction == output"] \
  -group_path_count 3 -digits 1 >> $out.route_timing.txt
report_checks -path_delay max -to [get_pins -of_objects [get_cells u_bank*] -filter "direction == input"] \
  -group_path_count 3 -digits 1 >> $out.route_timing.txt

write_def $out.def
