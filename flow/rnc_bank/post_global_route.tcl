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

# ----------------------------------------------------------------------------
# Hold buffers with slack to spare
# ----------------------------------------------------------------------------
# The repair after the tree pads hold on placement estimates, and the later
# repairs move the paths again. In run G4, 1,106 of the partition's 3,377
# hold buffers could be taken out together at sign-off's fast corner and
# keep the hold margin, 731 of them on scan links and 239 on the fill data
# into the SRAMs. Each hold buffer whose path keeps HOLD_SLACK_MARGIN + 10 ps
# above the buffer's own delay is taken out, the most slack first, on the
# timing left by those taken out before it.
proc hold_buffer_delay {name} {
  set delay 0.0
  foreach edge {rise fall} {
    set input [get_property [get_pins $name/A] arrival_min_$edge]
    set output [get_property [get_pins $name/Y] arrival_min_$edge]
    if {[string is double -strict $input] && [string is double -strict $output]} {
      set delay [expr {max($delay, $output - $input)}]
    }
  }
  return $delay
}

set hold_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend hold_buffers [list [get_property [get_pins [$inst getName]/Y] slack_min] [$inst getName]]
  }
}
set hold_buffers [lsort -real -decreasing -index 0 $hold_buffers]
set taken_out 0
global_route -start_incremental
foreach item $hold_buffers {
  set name [lindex $item 1]
  set hold [get_property [get_pins $name/Y] slack_min]
  if {![string is double -strict $hold] || $hold - [hold_buffer_delay $name] < $::env(HOLD_SLACK_MARGIN) + 10.0} {
    continue
  }
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "hold buffer $name not found"
  }
  remove_buffers $cell
  incr taken_out
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_recovery.rpt
estimate_parasitics -global_routing
puts "Hold buffers: [llength $hold_buffers], $taken_out taken out"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
