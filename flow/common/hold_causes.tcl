# ============================================================================
# hold_causes.tcl : hold buffers by cause and need, slow and fast corners
# ============================================================================

# ----------------------------------------------------------------------------
# Design at the slow and fast corners
# ----------------------------------------------------------------------------
# The port budgets count from the register nearest the clock's mean at
# every corner of the session. Read at the fast corner alone, they counted
# from another register, and the input ports kept 4.6 ps more hold than
# sign-off gives them (8.0 ps against 3.4 ps on release run C11). The slow
# corner is therefore read too, with the same SPEF.
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(DESIGN_ODB)
set ::clock_tree_built 1
foreach sdc $::env(DESIGN_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set spef_file $::env(DESIGN_SPEF)
if {![file readable $spef_file]} {
  error "no SPEF at $spef_file"
}
read_spef $spef_file

set margin $::env(HOLD_MARGIN)
set out $::env(OUT_PREFIX)
set block [ord::get_db_block]

namespace eval hold {}

# Every driver with a load must carry extracted wires. A driver whose net
# has no other pin (an unused adder output) has nothing to time.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "unread annotation report:\n$annotation"
}
if {$partial} {
  error "parasitics incomplete:\n$annotation"
}
set listed [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $annotation] 1] \n]
set unloaded 0
foreach name $listed {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && ([llength [get_pins -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]])} {
    error "parasitics incomplete, $name drives loads without extracted wires"
  }
  incr unloaded
}
if {$unloaded != $unannotated} {
  error "parasitics incomplete:\n$annotation"
}

# ----------------------------------------------------------------------------
# Kinds of start and end
# ----------------------------------------------------------------------------
proc hold::master {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc hold::is_block {pin} {
  return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
}

proc hold::start_kind {pin} {
  if {[get_property $pin is_port]} {
    return "input port"
  }
  set master [hold::master $pin]
  if {[hold::is_block $pin]} {
    return [expr {[string match fakeram* $master] ? "SRAM output" : "partition output"}]
  }
  switch -glob -- $master {
    SDF* - DFF* {return "flop"}
    DLL* - DHL* {return "latch"}
    ICG*        {return "clock gate"}
  }
  return "gate output"
}

proc hold::end_kind {pin} {
  if {[get_property $pin is_port]} {
    return "output port"
  }
  set master [hold::master $pin]
  set port [get_property $pin lib_pin_name]
  if {[hold::is_block $pin]} {
    return [expr {[string match fakeram* $master] ? "SRAM input" : "partition input"}]
  }
  switch -glob -- $master {
    SDF* - DFF* {return "flop $port"}
    DLL* - DHL* {return "latch $port"}
    ICG*        {return "clock gate $port"}
  }
  return "gate input"
}

# ----------------------------------------------------------------------------
# Extracted nets around the hold buffers
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] hold_spef.tcl]
set fragment $out.fragment.spef
hold::read_nets $spef_file $fragment {}

# ----------------------------------------------------------------------------
# Hold buffers by the path that they delay
# ----------------------------------------------------------------------------
set worst_before [sta::worst_slack -min]
set buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {(^|/)hold[0-9]+$} $name]} {
    continue
  }
  if {![string match BUF* [[$inst getMaster] getName]]} {
    error "$name is not a buffer"
  }
  if {![hold::has_nets $name]} {
    error "$name has no extracted nets on both pins"
  }
  lappend buffers $name
}
if {![llength $buffers]} {
  error "no hold buffers"
}
puts "Hold causes: [llength $buffers] hold buffers"

array set row {}
foreach name $buffers {
  set paths [find_timing_paths -path_delay min -through [get_pins $name/Y]]
  if {![llength $paths]} {
    set row($name) [list [hold::master [get_pins $name/A]] untimed untimed "" "" "" ""]
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set row($name) [list [hold::master [get_pins $name/A]] [hold::start_kind $start] [hold::end_kind $end] \
    [get_full_name $start] [get_full_name $end] [get_property $path slack] [hold::cell_delay $name]]
}

# ----------------------------------------------------------------------------
# Each buffer taken out alone
# ----------------------------------------------------------------------------
# Every other buffer stays in place. The former loads are timed with the
# two nets joined, then the buffer is put back with its own wires.
array set alone {}
set checked 0
foreach name $buffers {
  lassign $row($name) master start end - - slack
  if {$start eq "untimed"} {
    continue
  }
  set loads [hold::loads $name]
  set edit [hold::take_out $name]
  if {![llength $edit]} {
    set alone($name) "port to port"
    continue
  }
  set alone($name) [hold::loads_slack $loads]
  hold::put_back $edit

  # The timing put back must be the timing read from the SPEF.
  if {[incr checked] % 100 == 0} {
    set again [hold::pin_slack [get_pins $name/Y]]
    if {abs($again - $slack) > 0.05} {
      error "$name put back at $again ps hold slack, read at $slack ps"
    }
  }
}
set worst_after [sta::worst_slack -min]
if {abs($worst_after - $worst_before) > 0.05} {
  error "worst hold slack $worst_after ps with every buffer put back, read at $worst_before ps"
}

# ----------------------------------------------------------------------------
# Buffers taken out together
# ----------------------------------------------------------------------------
# Those that pass the margin alone are taken out one after the other, the
# most slack first, each kept out while its loads keep the margin on the
# timing left by those before it and no other path falls below the margin
# or the worst slack as read.
set candidates {}
foreach name [array names alone] {
  if {[string is double -strict $alone($name)] && $alone($name) >= $margin} {
    lappend candidates [list $name $alone($name)]
  }
}
array set together {}
foreach item [lsort -real -decreasing -index 1 $candidates] {
  set name [lindex $item 0]
  set loads [hold::loads $name]
  set edit [hold::take_out $name]
  set slack [hold::loads_slack $loads]
  if {$slack >= $margin && [sta::worst_slack -min] >= min($worst_before, $margin) - 0.05} {
    hold::keep_out $edit
    set together($name) $slack
  } else {
    hold::put_back $edit
  }
}
set worst_together [sta::worst_slack -min]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set table [open $out.csv w]
puts $table "buffer,master,start,end,start_pin,end_pin,slack_ps,cell_delay_ps,without_estimate_ps,without_ps,taken_out_together"
array set count {}
foreach name $buffers {
  lassign $row($name) master start end start_pin end_pin slack delay
  set cause "$start -> $end"
  incr count($cause,all)
  set estimate ""
  set without ""
  if {$start ne "untimed"} {
    set estimate [expr {$slack - $delay}]
    set without $alone($name)
    if {$estimate >= $margin} {
      incr count($cause,estimate)
    }
    if {[string is double -strict $without]} {
      if {$without >= $margin} {
        incr count($cause,margin)
      }
      if {$without >= 0} {
        incr count($cause,zero)
      }
    } else {
      incr count($cause,untried)
    }
    if {[info exists together($name)]} {
      incr count($cause,together)
    }
    set slack [format %.1f $slack]
    set delay [format %.1f $delay]
    set estimate [format %.1f $estimate]
    if {[string is double -strict $without]} {
      set without [format %.1f $without]
    }
  }
  puts $table [join [list $name $master $start $end $start_pin $end_pin $slack $delay $estimate $without \
    [expr {[info exists together($name)] ? "yes" : "no"}]] ,]
}
close $table

proc hold::count {cause column} {
  if {[info exists ::count($cause,$column)]} {
    return $::count($cause,$column)
  }
  return 0
}

set report [open $out.txt w]
puts $report [format "Hold buffers at the slow and fast corners, %s, scan_en %s" [file tail $spef_file] \
  [expr {[info exists ::env(RNC_SCAN_FREE)] ? "free" : "held by the constraints"}]]
puts $report [format "worst hold slack %.1f ps as read, %.1f ps with every buffer put back, %.1f ps with %d taken out together" \
  $worst_before $worst_after $worst_together [array size together]]
puts $report ""
puts $report "Surplus: hold slack at the buffer's loads with it taken out alone (its two nets joined at its site),"
puts $report "against the margin of $margin ps and against 0 ps; estimate: slack through it less its cell delay."
puts $report ""
set format "%-40s %7s %9s %9s %9s %9s %9s"
puts $report [format $format "Path through the buffer" buffers "estimate" ">=${margin}ps" ">=0ps" together untried]
set columns {all estimate margin zero together untried}
array set total {}
set causes [lsort -unique [lmap key [array names count] {lindex [split $key ,] 0}]]
foreach cause [lsort -command {apply {{a b} {expr {[hold::count $b all] - [hold::count $a all]}}}} $causes] {
  set values [lmap column $columns {hold::count $cause $column}]
  puts $report [format $format $cause {*}$values]
  foreach column $columns value $values {
    incr total($column) $value
  }
}
puts $report [format $format Total {*}[lmap column $columns {set total($column)}]]
close $report
file delete $fragment
puts "Hold causes: written to $out.txt and $out.csv"
