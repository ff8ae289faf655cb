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
# Environment: ECO_IN, ECO_OUT, ECO_SDC, ECO_REPORT, ECO_REPAIR_TCL, ECO_SLVT_SHARE,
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
# far-end slew up to 1.59 times lower than sign-off's with the same total
# resistance and capacitance, because sign-off's extractor puts each
# segment's coupling at its far end (167 ps against 266 ps at a landing
# buffer of run C3, runs/Q_correlation.rst).
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
# The top's repair settings, where the tools name them
if {[info exists ::env(RNC_REPAIR_SETTINGS)]} {
  source $::env(RNC_REPAIR_SETTINGS)
}

source $::env(RNC_ROOT)/flow/common/eco_procs.tcl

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

# ----------------------------------------------------------------------------
# Surplus hold buffers
# ----------------------------------------------------------------------------
# The repair after global routing pads hold on the global route's estimate
# of the clock tree, which reads the long clock wires of the top up to twice
# as slow as extraction does (clkbuf_7_4_0_core_clk 67.4 ps against 34.0 ps
# at the fast corner in run C3). Where the capture branch is the longer one,
# hold looks some 80 ps shorter than it is. In C3 that put nine hold buffers
# on port 0's lane behind its last lane gate, the trunk of the top's worst
# setup path, with 167 ps of hold slack left after them. Hold buffers on
# paths within ECO_RECOVER_SETUP ps of setup are taken out, one at a time,
# the most setup-critical first, while the hold slack through each stays
# ECO_HOLD_MARGIN + 10 ps above its own delay at the time it is taken out.
# Their nets are routed again. The top sets ECO_RECOVER_SETUP above any
# slack, so that every hold buffer left is one that sign-off's fast corner
# needs.
proc eco::hold_candidates {} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set setup [get_property [get_pins [$inst getName]/Y] slack_max]
    if {[string is double -strict $setup] && $setup < $::env(ECO_RECOVER_SETUP)} {
      lappend candidates [list $setup [$inst getName]]
    }
  }
  return [lsort -real -increasing -index 0 $candidates]
}

proc eco::buffer_delay {name} {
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

source $::env(RNC_FLOW_DIR)/fastroute.tcl
global_route -start_incremental
set recovered_nets {}
set recovered 0
set hold_candidates [eco::hold_candidates]
foreach item $hold_candidates {
  set name [lindex $item 1]
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    continue
  }
  set hold [get_property [get_pins $name/Y] slack_min]
  if {![string is double -strict $hold] || $hold - [eco::buffer_delay $name] < $::env(ECO_HOLD_MARGIN) + 10.0} {
    continue
  }
  # Either net may survive the merge, and a port may drive it.
  set input_net [get_full_name [get_nets -of_objects [get_pins $name/A]]]
  set output_net [get_full_name [get_nets -of_objects [get_pins $name/Y]]]
  remove_buffers $cell
  incr recovered
  lappend recovered_nets $input_net $output_net
}
eco::route_again $recovered_nets
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set line [format "hold buffers within %s ps of setup %d, %d taken out, %d nets routed again" \
  $::env(ECO_RECOVER_SETUP) [llength $hold_candidates] $recovered [llength [lsort -unique $recovered_nets]]]
puts $report $line
puts "ECO: $line"
eco::slack_line $report recover

# The scan and test ports stand on M5 across the die's south edge, west of
# the walker strip. In run C8 the routed repair changed cells on four of
# their nets and left those nets short of the ports, which sign-off's
# routing and LVS checks found. Their paths are held in the functional
# mode and have the tester's budgets in shift mode, so their nets and the
# cells on them are kept from the routed repair.
set test_port_cells {}
foreach port [get_ports {scan_en test_mode scan_in* scan_out*}] {
  set net [get_nets -quiet -of_objects $port]
  if {[llength $net] != 1} {
    continue
  }
  set_dont_touch $net
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend test_port_cells [get_cells -of_objects $pin]
  }
}
if {[llength $test_port_cells]} {
  set_dont_touch $test_port_cells
}

source $::env(ECO_REPAIR_TCL)

if {[llength $test_port_cells]} {
  unset_dont_touch $test_port_cells
}
foreach port [get_ports {scan_en test_mode scan_in* scan_out*}] {
  set net [get_nets -quiet -of_objects $port]
  if {[llength $net] == 1} {
    unset_dont_touch $net
  }
}

# ----------------------------------------------------------------------------
# Nets routed round
# ----------------------------------------------------------------------------
# The repair's incremental routes can leave a net going far round. In run
# C4 five nets between the link hub and the south strip ran 280 to 312 um
# for a span of 106 to 120 um, and the slew at one of their loads reached
# 307 ps here and 324.5 ps at sign-off, over the limit of 320 ps. Routed
# again on their own after the repair, they took 108 to 160 um. A signal
# net of over 100 um that runs more than twice its span plus 20 um is
# routed again when the slew at one of its pins is over the repair's limit.
# In run C17 all 149 such nets were routed again, and the reroute's
# congestion repair took scan_en, test_mode and two scan ports at the south
# edge with them and left those with no wire.
proc eco::detoured_nets {} {
  set names {}
  set wire 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set length [expr {double([[$net getWire] getLength]) / $dbu}]
    if {$length < 100.0} {
      continue
    }
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$length > 2.0 * $span + 20.0} {
      lappend names [$net getName]
      set wire [expr {$wire + $length}]
    }
  }
  return [list $names $wire]
}

proc eco::wire_length {names} {
  set block [ord::get_db_block]
  set wire 0.0
  foreach name $names {
    set routed [[$block findNet $name] getWire]
    if {$routed ne "NULL"} {
      set wire [expr {$wire + double([$routed getLength]) / [$block getDbUnitsPerMicron]}]
    }
  }
  return $wire
}

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
lassign [eco::detoured_nets] detoured_all
set detoured {}
foreach name $detoured_all {
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::env(ECO_MAX_SLEW)} {
      lappend detoured $name
      break
    }
  }
}
set detoured_wire [eco::wire_length $detoured]
if {[llength $detoured]} {
  global_route -start_incremental
  eco::route_again $detoured
}

# ----------------------------------------------------------------------------
# Route faults left by the ECO's routing
# ----------------------------------------------------------------------------
# The incremental routes can end with a fault that the router keeps through
# its rounds: in run C5 one V6 cut too close to another on a rerouted net,
# which sign-off's routing check then failed. The whole routed top is
# checked, and the signal nets of every marker other than a link pin's end
# against the notch are routed again on their own, up to three times. The
# supply rails' ends at the notch are left as they are. The last
# check is written to ECO_DRC_REPORT for the final stage's marker check.
# Nets whose metal does not reach all their pins count as faults too.
source $::env(ECO_WIRING_TCL)
lassign [eco::mend_route_faults $::env(ECO_DRC_REPORT) link_*] faults_found faults_left pass
set line [format "route faults beside the notch markers: %d nets before, %d after %d passes" \
  $faults_found $faults_left $pass]
puts $report $line
puts "ECO: $line"
set open_nets [rnc_open_nets]
if {[llength $open_nets]} {
  error "ECO: nets left open: $open_nets"
}

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set line [format "nets routed round %d, %d over the slew limit routed again: %.0f um of wire before, %.0f um after" \
  [llength $detoured_all] [llength $detoured] $detoured_wire [eco::wire_length $detoured]]
puts $report $line
puts "ECO: $line"
eco::slack_line $report reroute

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

# ----------------------------------------------------------------------------
# SLVT back to LVT
# ----------------------------------------------------------------------------
# The repair after global routing leaves SLVT cells on paths with slack to
# spare: 33.0 % of the top's cells in run C2, against the specification's
# 32 %, where C1 had 23.3 %. Cells with at least 30 ps over the setup
# margin go back to their LVT twin, the most slack first, in groups that
# are kept only while setup and hold stay within the margins, until the
# share reaches ECO_SLVT_SHARE percent. The top sets it to 0, so that every
# such cell that the margins allow saves its leakage. The twins have the
# same footprint and pins, so the routing stands. Clock cells and held cells
# keep theirs.
proc eco::slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

set candidates {}
foreach cell [get_cells -hierarchical -filter {ref_name =~ *_SL} *] {
  set slvt_name [get_property $cell ref_name]
  set lvt_name "[string range $slvt_name 0 end-2]L"
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $slvt_name] || [[sta::sta_to_db_inst $cell] isDoNotTouch]
      || [[ord::get_db] findMaster $lvt_name] eq "NULL"} {
    continue
  }
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      set worst -1e9
      break
    }
    if {[get_property $pin direction] eq "output"} {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst >= $::env(ECO_SETUP_MARGIN) + 30.0} {
    lappend candidates [list $worst $cell $lvt_name $slvt_name]
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]

# Where the worst slack already lies under a margin, a group is kept when
# it leaves that slack as it was. In run C17 the top's setup was 32.8 ps
# after the reroute, and no group could be kept against the 35 ps margin.
set share_before [eco::slvt_share]
set setup_floor [expr {min($::env(ECO_SETUP_MARGIN), [sta::worst_slack -max])}]
set hold_floor [expr {min($::env(ECO_HOLD_MARGIN), [sta::worst_slack -min])}]
set group_size 400
set start 0
while {$start < [llength $candidates] && [eco::slvt_share] > $::env(ECO_SLVT_SHARE)} {
  set group [lrange $candidates $start [expr {$start + $group_size - 1}]]
  foreach item $group {
    replace_cell [lindex $item 1] [lindex $item 2]
  }
  if {[sta::worst_slack -max] < $setup_floor || [sta::worst_slack -min] < $hold_floor} {
    foreach item $group {
      replace_cell [lindex $item 1] [lindex $item 3]
    }
    if {$group_size <= 25} {
      break
    }
    set group_size [expr {$group_size / 4}]
    continue
  }
  incr start [llength $group]
}
set line [format "SLVT share %.1f %% before, %.1f %% after, %d of %d candidates back to LVT" \
  $share_before [eco::slvt_share] $start [llength $candidates]]
puts $report $line
puts "ECO: $line"
eco::slack_line $report final
puts $report [format "instances %d before, %d after, fill included" $cells_before \
  [llength [[ord::get_db_block] getInsts]]]
close $report
write_db $::env(ECO_OUT)
