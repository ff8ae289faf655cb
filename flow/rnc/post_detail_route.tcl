# ============================================================================
# post_detail_route.tcl : wiring kept with its violations, open nets counted
# ============================================================================

# ----------------------------------------------------------------------------
# Route ECO
# ----------------------------------------------------------------------------
# The router rests once its count falls too slowly, which left 325
# violations in two spots in run W2. A second pass with another seed then
# reroutes the nets around them. It runs only when the first pass left
# violations: on the clean route of run W3 it put 268 back.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "Detailed route: $violations violations in the first pass"
if {$violations > 0} {
  detailed_route -or_seed 7 -droute_end_iter 20 -verbose 1 -output_drc $drc_report
}

# ----------------------------------------------------------------------------
# Open nets
# ----------------------------------------------------------------------------
# The wiring is written as it stands, so that fill, the final stage and the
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
