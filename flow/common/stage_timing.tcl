# ============================================================================
# stage_timing.tcl : slack and clock tree of a stage, every corner
# ============================================================================

# The constraints are read as sign-off reads them, with the tree built and
# the scan pins held by case analysis. Parasitics come from the SPEF where
# one is given, else from placement estimates with clock wires on M5.
set corners $::env(TIMING_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(DESIGN_ODB)
set ::clock_tree_built 1
foreach sdc $::env(DESIGN_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {[info exists ::env(DESIGN_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(DESIGN_SPEF)
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Slack table
# ----------------------------------------------------------------------------
set report $::env(OUT_PREFIX).txt
set channel [open $report w]
puts $channel [format "%-8s %-8s %10s %12s %10s %12s" mode corner setup_wns setup_tns hold_wns hold_tns]
foreach corner $corners {
  puts $channel [format "%-8s %-8s %10.1f %12.1f %10.1f %12.1f" $::env(TIMING_MODE) $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $channel

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Insertion delay and skew count the flops alone, each at the midpoint of its
# early and late arrival of the rising edge. Clock gates are reached early on
# purpose, and the SRAMs are listed apart.
proc rising_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set macros [$inst getName] 1
  }
}

set channel [open $report a]
puts $channel ""
puts $channel [format "%-8s %8s %10s %10s %10s %10s %10s %10s" corner flops latency_min latency_mean latency_max skew sram_min sram_max]
foreach corner $corners {
  set flops {}
  set srams {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [rising_arrival $pin $corner]
    if {$arrival eq ""} {
      continue
    }
    if {[dict exists $macros [file dirname [get_full_name $pin]]]} {
      lappend srams $arrival
    } else {
      lappend flops $arrival
    }
  }
  set low  [tcl::mathfunc::min {*}$flops]
  set high [tcl::mathfunc::max {*}$flops]
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  puts $channel [format "%-8s %8d %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $corner [llength $flops] \
    $low $mean $high [expr {$high - $low}] [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
}
puts $channel ""
close $channel

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 1 -digits 1 >> $report
  report_checks -path_delay min -corner $corner -group_path_count 1 -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
