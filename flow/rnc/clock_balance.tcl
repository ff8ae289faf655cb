# ============================================================================
# clock_balance.tcl : delay cells between the trunk's clock groups
# ============================================================================
#
# Late arrivals at the slow corner on the parasitics of the caller's stage.
# A partition's flops are clocked its own mean insertion delay after its
# clock pin, as the partition's final timing report gives it
# (RNC_PARTITION_TIMING). A register group is clocked at the mean arrival of
# the registers below its tap. The partitions are brought to the latest one
# that has no delay cells, and then each register group to the partitions'
# mean, as near as the cells' step and sizes allow, each kind in two
# passes, since every change loads the trunk a little. Delay cells go in or
# come out next to each group's tap. The groups are found by the names that
# clock_trunk.tcl gives the taps; the report goes to the file named by the
# caller (balance_report).

set timing_report [open $::env(RNC_PARTITION_TIMING)]
set timing_text [read $timing_report]
close $timing_report
if {![regexp -line {^slow\s+\d+\s+[-0-9.]+\s+([-0-9.]+)\s} $timing_text -> ::balance_insertion]} {
  error "no slow-corner insertion delay in $::env(RNC_PARTITION_TIMING)"
}

namespace eval balance {}

proc balance::arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no clock arrival at $pin"
  }
  return $arrival
}

# Register clock pins below a net, through the tree's buffers, inverters
# and clock gates.
proc balance::registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp $::env(RNC_CLOCK_TREE_CELLS) [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set nets $next
  }
  return $found
}

# Groups: name, kind, reference pin (its tap's input), offset from that
# pin's arrival to the group's clock, sink count. Sets the register spread
# lines as well.
proc balance::groups {} {
  set block [ord::get_db_block]
  set groups {}
  set ::balance_spreads {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      # The partition's clock pin: the one on the trunk's side, behind its
      # tap, its delay cells or a run's last repeater.
      set pin ""
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp {^(clock_trunk_|u_bank\d+_clock_)} [[$driver getInst] getName]]} {
          set pin "$name/[[$iterm getMTerm] getName]"
        }
      }
      if {$pin eq ""} {
        error "no clock pin of partition $name on the trunk"
      }
      if {[$block findInst ${name}_clock_tap] ne "NULL"} {
        set reference ${name}_clock_tap/A
      } else {
        set reference $pin
      }
      set offset [expr {[arrival $pin] + $::balance_insertion - [arrival $reference]}]
      lappend groups [list $name partition $reference $offset 1]
    } elseif {[regexp {^clock_tap_(\w+)$} $name -> group]} {
      set registers [registers [[$inst findITerm Y] getNet]]
      set count [llength $registers]
      if {!$count} {
        error "no registers below $name"
      }
      set arrivals [lmap pin $registers {arrival $pin}]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
      lappend groups [list $group registers $name/A [expr {$mean - [arrival $name/A]}] $count]
      lappend ::balance_spreads [format "%-10s %5d registers from %6.1f to %6.1f ps, mean %6.1f ps" $group \
        $count [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
    }
  }
  if {[llength [lsearch -all -index 1 $groups registers]] < 2} {
    error "fewer than two register taps"
  }
  return $groups
}

proc balance::clock {group} {
  lassign $group name kind reference offset
  return [expr {[arrival $reference] + $offset}]
}

# The delay cell that drives a group's reference pin, if it is one.
proc balance::last_cell {group} {
  lassign $group name kind reference
  set iterm [[ord::get_db_block] findITerm $reference]
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match ${name}_clock_delay* [[$driver getInst] getName]]} {
      return [$driver getInst]
    }
  }
  return NULL
}

proc balance::remove_cell {cell} {
  set found [get_cells -quiet [$cell getName]]
  if {[llength $found] != 1} {
    error "delay cell [$cell getName] not found"
  }
  remove_buffers $found
  estimate_parasitics $::balance_estimate
}

proc balance::add_cell {group} {
  lassign $group name kind reference
  lassign [[[ord::get_db_block] findITerm $reference] getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell $::env(RNC_CLOCK_DELAY_CELL) -load_pins [list $reference] \
    -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
  $buffer setLocation $x $y
  estimate_parasitics $::balance_estimate
  return $buffer
}

# Delay cells in or out next to a group's tap while each brings the group
# nearer the target, a step that does not is undone; then the last delay
# cell takes the size of RNC_CLOCK_TRIM_CELLS that comes nearest. Returns
# the change in count.
proc balance::pad {group target} {
  set clock [clock $group]
  set changed 0
  while {abs($clock - $target) > 0.0 && abs($changed) < 40} {
    if {$clock > $target} {
      set cell [last_cell $group]
      if {$cell eq "NULL"} {
        break
      }
      remove_cell $cell
      set new_clock [clock $group]
      if {abs($new_clock - $target) >= abs($clock - $target)} {
        add_cell $group
        break
      }
      incr changed -1
    } else {
      set buffer [add_cell $group]
      set new_clock [clock $group]
      if {abs($new_clock - $target) >= abs($clock - $target)} {
        remove_cell $buffer
        break
      }
      incr changed
    }
    set clock $new_clock
  }
  set cell [last_cell $group]
  if {$cell ne "NULL"} {
    set best [[$cell getMaster] getName]
    set best_error [expr {abs([clock $group] - $target)}]
    foreach name $::env(RNC_CLOCK_TRIM_CELLS) {
      $cell swapMaster [[ord::get_db] findMaster $name]
      estimate_parasitics $::balance_estimate
      set error [expr {abs([clock $group] - $target)}]
      if {$error < $best_error} {
        set best $name
        set best_error $error
      }
    }
    $cell swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics $::balance_estimate
  }
  return $changed
}

proc balance::run {estimate report_file} {
  set ::balance_estimate $estimate
  estimate_parasitics $estimate
  set groups [groups]
  set report [open $report_file w]
  puts $report [format "partition insertion delay %.1f ps" $::balance_insertion]
  puts $report [join $::balance_spreads \n]
  foreach kind {partition partition registers registers} {
    set clocks {}
    set fixed {}
    foreach group $groups {
      if {[lindex $group 1] eq "partition"} {
        lappend clocks [clock $group]
        if {[last_cell $group] eq "NULL"} {
          lappend fixed [clock $group]
        }
      }
    }
    if {$kind eq "partition"} {
      set target [tcl::mathfunc::max {*}[expr {[llength $fixed] ? $fixed : $clocks}]]
    } else {
      set target [expr {[tcl::mathop::+ {*}$clocks] / [llength $clocks]}]
    }
    puts $report [format "%s groups, target %.1f ps" $kind $target]
    foreach group $groups {
      if {[lindex $group 1] ne $kind} {
        continue
      }
      set before [clock $group]
      set changed [pad $group $target]
      set after [clock $group]
      set cell [last_cell $group]
      puts $report [format "%-10s %5d sinks  clock %6.1f ps, %+3d delay cells, last %-20s then %6.1f ps (%+5.1f)" \
        [lindex $group 0] [lindex $group 4] $before $changed \
        [expr {$cell eq "NULL" ? "none" : [[$cell getMaster] getName]}] $after [expr {$after - $target}]]
    }
  }
  close $report
}
