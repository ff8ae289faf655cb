# ============================================================================
# post_detail_route.tcl : wiring kept with its violations, open nets counted
# ============================================================================

# The top's route does not close while its global route overflows. The
# wiring is written as it stands, so that fill, the final stage and the
# sign-off run can report on it, and the nets left open are counted beside
# the router's violation report. rnc.mk goes on only when this file exists.
set open_nets 0
set signal_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    incr open_nets
  }
}
set report [open $::env(REPORTS_DIR)/route_open_nets.txt w]
puts $report "signal nets $signal_nets, without wiring $open_nets"
close $report
puts "Detailed route: $open_nets of $signal_nets signal nets without wiring"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
