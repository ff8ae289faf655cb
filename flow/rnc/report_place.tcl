# ============================================================================
# report_place.tcl : timing, congestion and a DEF of the placed top
# ============================================================================

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(PLACED_ODB)
read_sdc $::env(TOP_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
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
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The router takes the supply straps out first and rounds each gcell's
# tracks down, so a flat 0.45 kept only 39% to 48% of the raw tracks. These
# values keep 55% of each layer's raw tracks on the placed top's gcell grid,
# as the wire plan counts them.
foreach {layer adjustment} {M2 0.305 M3 0.375 M4 0.375 M5 0.36 M6 0.33 M7 0.33} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out.congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $out.summary.txt
report_tns -digits 1 >> $out.summary.txt

write_def $out.def
