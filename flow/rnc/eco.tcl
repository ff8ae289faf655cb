# ============================================================================
# eco.tcl : timing ECO on the routed top, on its extracted wires
# ============================================================================
#
# Reads the routed and filled database at both corners with the functional
# constraints as sign-off reads them (scan_en and test_mode held low, the
# derates of the constraints), takes the fill out, runs the repair of the
# routed design that tools.mk names (ECO_REPAIR_TCL: slew and load, setup at
# the slow corner, hold at the fast one, each round routed, extracted and
# kept only if it gains), fills again and writes the database with a report
# of the slack before and after.
#
# Environment: ECO_IN, ECO_OUT, ECO_SDC, ECO_REPORT, ECO_REPAIR_TCL,
# ECO_SETUP_MARGIN, ECO_HOLD_MARGIN, ECO_MAX_SLEW, ECO_FILL_CELLS, RNC_REPAIR_SETTINGS, SLOW_LIB_FILES,
# FAST_LIB_FILES, PLATFORM_DIR, DONT_USE_CELLS, RNC_ROOT.

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_IN)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Repair aims at a slew of ECO_MAX_SLEW ps on every net, below the cells'
# limit of 320 ps. On the long response nets the flow's extraction reads a
# far-end slew up to 1.56 times lower than sign-off's (292 ps against 456 ps
# at the lane gates of bank 4's rsp_node[8] in run W9, with the same total
# resistance and capacitance), and 500 pins passed here that sign-off
# failed.
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
# The top's repair settings, where the tools name them
if {[info exists ::env(RNC_REPAIR_SETTINGS)]} {
  source $::env(RNC_REPAIR_SETTINGS)
}

namespace eval eco {}
proc eco::slack_line {report label} {
  set line [format "%-7s setup %8.1f ps, tns %10.1f ps; hold %7.1f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  puts $report $line
  puts "ECO: $line"
}

set report [open $::env(ECO_REPORT) w]
define_process_corner -ext_model_index 0 rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
eco::slack_line $report before
set cells_before [llength [[ord::get_db_block] getInsts]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The upper rows' responses were kept from repair up to here. Routed, some
# of them went round the lane band through the walker strip (414 um of wire
# for 300 um of span in run W6) and reach the lane gates with up to 630 ps of
# slew. They are freed, so that the repair's design step puts repeaters
# where their wires went.
remove_fillers
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 0
  }
}
source $::env(ECO_REPAIR_TCL)

# ----------------------------------------------------------------------------
# Fill again
# ----------------------------------------------------------------------------
# The fill cells are barred from repair with the rest of the barred cells,
# and allowed again for the fill.
unset_dont_use $::env(ECO_FILL_CELLS)
filler_placement $::env(ECO_FILL_CELLS)
global_connect
set placement_errors [check_placement -verbose]

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
eco::slack_line $report after
puts $report [format "instances %d before, %d after, fill included" $cells_before \
  [llength [[ord::get_db_block] getInsts]]]
close $report
write_db $::env(ECO_OUT)
