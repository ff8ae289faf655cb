# ============================================================================
# post_cts.tcl : partition clock arrivals, constraints, repair
# ============================================================================

set block [ord::get_db_block]
# The top's repair settings, where the tools name them
if {[info exists ::env(RNC_REPAIR_SETTINGS)]} {
  source $::env(RNC_REPAIR_SETTINGS)
}
source $::env(RNC_FLOW_DIR)/wire_rc.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partition clock arrivals
# ----------------------------------------------------------------------------
# Late arrivals at the slow corner. A partition's flops are clocked its own
# mean insertion delay after its clock pin, as the partition's final timing
# report gives it (RNC_PARTITION_TIMING).
set timing_report [open $::env(RNC_PARTITION_TIMING)]
set timing_text [read $timing_report]
close $timing_report
if {![regexp -line {^slow\s+\d+\s+[-0-9.]+\s+([-0-9.]+)\s} $timing_text -> partition_insertion]} {
  error "no slow-corner insertion delay in $::env(RNC_PARTITION_TIMING)"
}

proc register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > -1e9 && $arrival < 1e9} {
      lappend arrivals $arrival
    }
  }
  return [list [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

proc partition_offset {name insertion mean} {
  set arrival [get_property [get_pins $name/core_clk] arrival_max_rise]
  return [list $arrival [expr {$arrival + $insertion - $mean}]]
}

lassign [register_mean] register_count register_mean
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getName]
  }
}

set report [open $::env(REPORTS_DIR)/partition_clock.txt w]
puts $report [format "core_clk registers of the top          %d" $register_count]
puts $report [format "their mean arrival, slow, late         %.1f ps" $register_mean]
puts $report [format "partition insertion delay              %.1f ps" $partition_insertion]
foreach name $partitions {
  lassign [partition_offset $name $partition_insertion $register_mean] arrival offset
  puts $report [format "%-10s clock pin %6.1f ps, its flops %6.1f ps, %+6.1f ps from the top's mean" \
    $name $arrival [expr {$arrival + $partition_insertion}] $offset]
}

# ----------------------------------------------------------------------------
# Partition clock balance
# ----------------------------------------------------------------------------
# The tree builder balances each partition's clock pin against the top's
# registers by the latency of the partition's model, but only to within
# about 20 ps. In run C7 every partition's flops were clocked 17 to 21 ps
# before the top's mean at the slow corner (C6: -5 to +6 ps). Flat timing
# reads the walker inputs against the mean of all registers, which the
# partitions' flops then pull early, and their hold missed by 7.2 ps at the
# fast corner. A partition clocked more than RNC_PARTITION_BALANCE ps early
# gets clock buffers on its pin, one at a time, while each brings its flops
# nearer the top's mean.
set balance $::env(RNC_PARTITION_BALANCE)
foreach name $partitions {
  lassign [partition_offset $name $partition_insertion $register_mean] arrival offset
  set pin [[$block findInst $name] findITerm core_clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set added 0
  while {$offset < -$balance && $added < 3} {
    set buffer [insert_buffer -buffer_cell $::env(RNC_PARTITION_DELAY_CELL) -load_pins [list $name/core_clk] \
      -buffer_name ${name}_clock_delay$added -net_name ${name}_clock_delay$added]
    $buffer setLocation $pin_x $pin_y
    estimate_parasitics -placement
    lassign [partition_offset $name $partition_insertion $register_mean] arrival new_offset
    if {abs($new_offset) >= abs($offset)} {
      set cell [get_cells -quiet [$buffer getName]]
      if {[llength $cell] != 1} {
        error "delay buffer [$buffer getName] not found"
      }
      remove_buffers $cell
      estimate_parasitics -placement
      break
    }
    set offset $new_offset
    incr added
  }
  puts $report [format "%-10s %d delay buffers, its flops %+6.1f ps from the top's mean" $name $added $offset]
}
close $report
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(RNC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
repair_timing_helper
source $::env(RNC_FLOW_DIR)/row_crossings_check.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
