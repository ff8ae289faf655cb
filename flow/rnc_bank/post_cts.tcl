# ============================================================================
# post_cts.tcl : SRAM clocks on the register tree, constraints, repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree nets that an SRAM may hang on
# ----------------------------------------------------------------------------
# Only buffers of the ungated trunk qualify: their input traces back to the
# clock port through buffers alone. Arrivals are the late ones at the slow
# corner, where the tree was built.
set clock_net [[$block findBTerm core_clk] getNet]
set trunk [list $clock_net]
set candidates {}
for {set index 0} {$index < [llength $trunk]} {incr index} {
  set net [lindex $trunk $index]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set driven [$output getNet]
    lappend trunk $driven
    lappend candidates [list $driven $inst [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
  }
}

# The SRAM clock pins hang on their gates, off the tree, so only flops count here.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && $arrival > -1e9 && $arrival < 1e9} {
    lappend arrivals $arrival
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------
# Each SRAM's clock gate stands beside the SRAM's clock pin and hangs on a
# trunk net. Midway between the two, as the buffers before the gates stood,
# the gate drove 30 um of wire and the SRAM clocks landed up to 40 ps late.
# The SRAM clock aims SRAM_CLOCK_LEAD ahead of the registers' mean, so that
# the flops that feed an SRAM meet its hold time with few delay cells. The
# trunk net is chosen by its arrival plus the delay that the gate and its
# wires were last seen to add, with the distance priced at 1 ps/um, until the
# clock pin lands within SRAM_CLOCK_TOLERANCE of the aim.
# Behind a gate the SRAM clock lands 5 to 30 ps after the aim even from the
# root net, so the report counts the pins outside the tolerance, and the
# SRAMs' input hold is left to the repair.
# The gates switch the SRAMs' large clock pins, so each one stands on the
# nearest VDD strap of M5 outside the SRAM, on the pin's side.
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia]} {
      continue
    }
    if {[[$wire getTechLayer] getName] eq "M5" && [$wire getDY] > [$wire getDX]} {
      lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
    }
  }
}
set straps [lsort -integer -unique $straps]

proc strap_beside {macro pin_x width straps} {
  set box [$macro getBBox]
  if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
    foreach strap $straps {
      if {$strap - $width / 2 > [$box xMax]} {
        return $strap
      }
    }
  } else {
    foreach strap [lreverse $straps] {
      if {$strap + $width / 2 < [$box xMin]} {
        return $strap
      }
    }
  }
  error "no M5 strap beside [$macro getName]"
}

set target    [expr {$register_mean - $::env(SRAM_CLOCK_LEAD)}]
set tolerance $::env(SRAM_CLOCK_TOLERANCE)
set report [open $::env(REPORTS_DIR)/sram_clock.txt w]
puts $report [format "registers                            %d" [llength $arrivals]]
puts $report [format "register mean arrival, slow, late   %.1f ps" $register_mean]
puts $report [format "SRAM clock pin arrival aimed at      %.1f ps" $target]
set outside 0
foreach entry $::sram_clock_gates {
  lassign $entry gate_clock old_net macro
  set macro_name [$macro getName]
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y

  set gate [$gate_clock getInst]
  $gate swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
  set width [[$gate getMaster] getWidth]
  $gate setLocation [expr {[strap_beside $macro $pin_x $width $straps] - $width / 2}] $pin_y
  set added $::env(SRAM_CLOCK_GATE_DELAY)
  set tried {}
  set best_error 1e30
  for {set try 0} {$try < 6} {incr try} {
    set chosen ""
    set chosen_cost 1e30
    foreach candidate $candidates {
      lassign $candidate net inst arrival
      if {[$net getName] in $tried} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      set cost [expr {abs($arrival + $added - $target) + $distance}]
      if {$cost < $chosen_cost} {
        set chosen_cost $cost
        set chosen [list $net $x $y $arrival]
      }
    }
    lassign $chosen net x y trunk_arrival
    lappend tried [$net getName]
    $gate_clock disconnect
    $gate_clock connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins $macro_name/clk] arrival_max_rise]
    set added [expr {$arrival - $trunk_arrival}]
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best [list $net $x $y $arrival]
    }
    if {$error <= $tolerance} {
      break
    }
  }
  lassign $best net x y arrival
  $gate_clock disconnect
  $gate_clock connect $net
  estimate_parasitics -placement
  set arrival [get_property [get_pins $macro_name/clk] arrival_max_rise]
  if {abs($arrival - $target) > $tolerance} {
    incr outside
  }
  puts $report [format "%-24s on %-28s clock pin arrival %6.1f ps" $macro_name [$net getName] $arrival]
}
puts $report [format "SRAM clock pins outside the tolerance  %d" $outside]
close $report
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
# The port budgets follow the tree's mean arrival, which the constraints take
# only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(RNC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
