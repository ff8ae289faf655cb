# ============================================================================
# hold_causes.tcl : hold buffers by cause and need, fast corner
# ============================================================================

# ----------------------------------------------------------------------------
# Design at the fast corner
# ----------------------------------------------------------------------------
define_corners fast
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
read_spef -corner fast $spef_file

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

# Cell delay of a buffer on the early paths, as the ECO prices it
proc hold::cell_delay {name} {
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

proc hold::pin_slack {object} {
  set slack [get_property $object slack_min]
  if {![string is double -strict $slack]} {
    return 1e30
  }
  return $slack
}

# ----------------------------------------------------------------------------
# Extracted nets around the hold buffers
# ----------------------------------------------------------------------------
# The SPEF is kept only for the nets that touch a hold buffer. Each net's
# section is held as lines, with names by index of the name map.
set channel [open $spef_file]
set spef_lines [split [read $channel] \n]
close $channel

set header {}
array set spef_name {}
array set spef_index {}
array set net_lines {}
set hold_index {}
set section header
set current {}
foreach line $spef_lines {
  switch -- $section {
    header {
      if {$line eq "*NAME_MAP"} {
        set section names
      } else {
        lappend header $line
      }
    }
    names {
      if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        set plain [regsub -all {\\(.)} $name {\1}]
        set spef_name($index) $name
        set spef_index($plain) $index
        if {[regexp {(^|/)hold[0-9]+$} $plain]} {
          dict set hold_index $index 1
        }
      } elseif {[string match {\*D_NET *} $line]} {
        set section nets
        set current [list $line]
      }
    }
    nets {
      if {[string match {\*D_NET *} $line]} {
        set current [list $line]
      } elseif {$line eq "*END"} {
        lappend current $line
        regexp {^\*D_NET \*(\d+) } [lindex $current 0] -> net_index
        foreach item $current {
          if {[regexp {^\*I \*(\d+):(\S+) } $item -> instance pin] && [dict exists $hold_index $instance]} {
            set net_lines($net_index) $current
            break
          }
        }
        set current {}
      } elseif {[llength $current]} {
        lappend current $line
      }
    }
  }
}
unset spef_lines
if {$section ne "nets"} {
  error "no nets in $spef_file"
}

# Hold buffer pins by net index, from each net's connections
array set pin_net {}
foreach net_index [array names net_lines] {
  foreach item $net_lines($net_index) {
    if {[regexp {^\*I \*(\d+):(A|Y) } $item -> instance pin] && [dict exists $hold_index $instance]} {
      set pin_net($instance,$pin) $net_index
    }
  }
}

# Nets merged so far, each pointing at the net that took it over
array set merged_into {}
proc hold::current_net {index} {
  while {[info exists ::merged_into($index)]} {
    set index $::merged_into($index)
  }
  return $index
}

proc hold::has_port {index} {
  return [expr {[lsearch -glob $::net_lines($index) {\*P *}] >= 0}]
}

# One section with the buffer's two nets joined at its site. The dropped
# net's nodes take new numbers in the kept net, and the buffer's two pins
# become one new node of it.
proc hold::merged_section {keep drop instance} {
  set last 0
  foreach {- node} [regexp -all -inline "\\*$keep:(\\d+)" [join $::net_lines($keep) \n]] {
    set last [expr {max($last, $node)}]
  }
  set junction "*$keep:[incr last]"
  set renumbered [dict create]
  set total 0.0
  set connections {}
  set caps {}
  set resistors {}
  foreach index [list $keep $drop] {
    set part ""
    foreach line $::net_lines($index) {
      if {[regexp {^\*D_NET \S+ (\S+)} $line -> cap]} {
        set total [expr {$total + $cap}]
        continue
      }
      if {$line in {*CONN *CAP *RES *END} || [string trim $line] eq ""} {
        set part $line
        continue
      }
      if {$part eq "*CONN"} {
        if {![regexp "^\\*I \\*$instance:\[AY\] " $line]} {
          lappend connections $line
        }
        continue
      }
      set fields [lrange $line 1 end]
      set nodes {}
      foreach field [lrange $fields 0 end-1] {
        if {[regexp "^\\*$instance:\[AY\]\$" $field]} {
          set field $junction
        } elseif {[regexp "^\\*$drop:(\\d+)\$" $field -> node]} {
          if {![dict exists $renumbered $node]} {
            dict set renumbered $node [incr last]
          }
          set field "*$keep:[dict get $renumbered $node]"
        }
        lappend nodes $field
      }
      set entry [concat $nodes [lindex $fields end]]
      if {$part eq "*CAP"} {
        lappend caps $entry
      } elseif {$part eq "*RES"} {
        lappend resistors $entry
      }
    }
  }
  # A coupling between the two nets now lies within one net. Each side
  # keeps its share as a ground capacitance, as the two sections had it.
  set own [dict create]
  foreach entry $caps {
    dict set own [lindex $entry 0] 1
  }
  foreach entry $resistors {
    dict set own [lindex $entry 0] 1
    dict set own [lindex $entry 1] 1
  }
  set lines [list "*D_NET *$keep $total" *CONN {*}$connections *CAP]
  set count 0
  foreach entry $caps {
    if {[llength $entry] == 3 && [dict exists $own [lindex $entry 1]]} {
      set entry [lreplace $entry 1 1]
    }
    lappend lines "[incr count] [join $entry]"
  }
  lappend lines *RES
  set count 0
  foreach entry $resistors {
    lappend lines "[incr count] [join $entry]"
  }
  lappend lines *END
  return $lines
}

# A SPEF of the given sections, with the names they use
set fragment $out.fragment.spef
proc hold::read_sections {sections} {
  set used [dict create]
  foreach section $sections {
    foreach token [regexp -all -inline {\*\d+} [join $section \n]] {
      dict set used [string range $token 1 end] 1
    }
  }
  set channel [open $::fragment w]
  puts $channel [join $::header \n]
  puts $channel "*NAME_MAP"
  foreach index [dict keys $used] {
    if {[info exists ::spef_name($index)]} {
      puts $channel "*$index $::spef_name($index)"
    }
  }
  puts $channel ""
  foreach section $sections {
    puts $channel [join $section \n]
    puts $channel ""
  }
  close $channel
  read_spef -corner fast $::fragment
}

# ----------------------------------------------------------------------------
# Taking a buffer out in the timer
# ----------------------------------------------------------------------------
# Each move of a pin would warn that the net's parasitics lack it, which
# the section read after it mends.
suppress_message STA 3192

# The net on the port side is kept, else the input net. The pins of the
# other net move over, and the buffer stays in the netlist, unconnected on
# the kept side, so that it can be put back exactly.
proc hold::take_out {name} {
  set instance $::spef_index($name)
  set in_index [hold::current_net $::pin_net($instance,A)]
  set out_index [hold::current_net $::pin_net($instance,Y)]
  set in_net [get_nets -of_objects [get_pins $name/A]]
  set out_net [get_nets -of_objects [get_pins $name/Y]]
  if {[hold::has_port $in_index] && [hold::has_port $out_index]} {
    return {}
  }
  if {[hold::has_port $out_index]} {
    set edit [list $out_net $in_net [get_pins $name/Y] [get_pins $name/A] $out_index $in_index]
  } else {
    set edit [list $in_net $out_net [get_pins $name/A] [get_pins $name/Y] $in_index $out_index]
  }
  lassign $edit keep_net drop_net keep_pin drop_pin keep drop
  set moved {}
  foreach pin [get_pins -of_objects $drop_net] {
    if {$pin ne $drop_pin} {
      lappend moved $pin
    }
  }
  foreach pin $moved {
    disconnect_pin $drop_net $pin
    connect_pin $keep_net $pin
  }
  disconnect_pin $keep_net $keep_pin
  set section [hold::merged_section $keep $drop $instance]
  hold::read_sections [list $section]
  return [list {*}$edit $moved $section]
}

proc hold::put_back {edit} {
  lassign $edit keep_net drop_net keep_pin drop_pin keep drop moved
  foreach pin $moved {
    disconnect_pin $keep_net $pin
    connect_pin $drop_net $pin
  }
  connect_pin $keep_net $keep_pin
  hold::read_sections [list $::net_lines($keep) $::net_lines($drop)]
}

# Worst hold slack at the buffer's former loads
proc hold::loads_slack {loads} {
  set slack 1e30
  foreach load $loads {
    set slack [expr {min($slack, [hold::pin_slack $load])}]
  }
  return $slack
}

proc hold::loads {name} {
  set loads {}
  set net [get_nets -of_objects [get_pins $name/Y]]
  foreach pin [get_pins -of_objects $net] {
    if {[get_full_name $pin] ne "$name/Y"} {
      lappend loads $pin
    }
  }
  lappend loads {*}[get_ports -quiet -of_objects $net]
  return $loads
}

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
  if {![info exists spef_index($name)] || ![info exists pin_net($spef_index($name),A)]
      || ![info exists pin_net($spef_index($name),Y)]} {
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
    lassign $edit - - - - keep drop moved section
    set net_lines($keep) $section
    set merged_into($drop) $keep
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
puts $report [format "Hold buffers at the fast corner, %s, scan_en %s" [file tail $spef_file] \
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
