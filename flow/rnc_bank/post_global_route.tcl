# ============================================================================
# post_global_route.tcl : slew repair after the timing repair
# ============================================================================

# The timing repair after global routing sizes cells on paths that meet as
# well, and it can leave response drivers too weak for the 45 fF on their
# pins. Run B14 ended the stage with seven response pins over their 100 ps
# limit, and one stayed over at sign-off (105.5 ps). The design repair runs
# once more here, against the limits themselves: with the stage's margin of
# 30 % it resized or buffered some 800 cells and lost 60 ps of setup (run
# B15). The cells that it adds or sizes are legalized and routed again.
repair_design -slew_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
