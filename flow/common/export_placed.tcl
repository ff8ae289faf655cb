# ============================================================================
# export_placed.tcl : placed DEF, netlist and slow-corner timing
# ============================================================================

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(DESIGN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set prefix $::env(OUT_PREFIX)
write_def $prefix.def
write_verilog $prefix.v
write_db $prefix.odb

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set report $prefix.timing.txt
set channel [open $report w]
puts $channel [format "setup_wns_slow_ps  %.1f" [worst_slack -max -corner slow]]
puts $channel [format "setup_tns_slow_ps  %.1f" [total_negative_slack -max -corner slow]]
puts $channel [format "hold_wns_fast_ps   %.1f" [worst_slack -min -corner fast]]
close $channel
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 1 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_design_area >> $report
