# ============================================================================
# flat_timing.tcl : one mode and corner of the top with its partitions
# ============================================================================

package require json

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set stage      $::env(FLAT_STAGE)
set out        $::env(FLAT_OUT_PREFIX)
set path_count $::env(FLAT_PATH_COUNT)

set start [clock seconds]
proc step {text} {
  puts [format "%4d s  %s" [expr {[clock seconds] - $::start}] $text]
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

proc partition_of {name partitions} {
  foreach partition $partitions {
    if {[string first $partition/ $name] == 0} {
      return $partition
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Libraries, netlists and link
# ----------------------------------------------------------------------------
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design $::env(FLAT_TOP)

step "linked"

# Each copy of the partition must be its own netlist, not a black box.
set module $::env(FLAT_PARTITION)
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $module" *] {get_full_name $cell}]]
if {$partitions ne [lsort -dictionary $::env(FLAT_PARTITIONS)]} {
  error "instances of $module are {$partitions}, not {$::env(FLAT_PARTITIONS)}"
}
foreach partition $partitions {
  if {![get_property [get_cells $partition] is_hierarchical]} {
    error "$partition is not linked to the netlist of $module"
  }
}

# ----------------------------------------------------------------------------
# Parasitics of both levels
# ----------------------------------------------------------------------------
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}

step "parasitics read"

# Only drivers without a load may lack parasitics (a full adder's unused
# carry, for example).
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set dangling 0
set partial -1
foreach line [split $annotation \n] {
  if {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $partial < 0} {
    incr unannotated
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq "" || [llength [get_pins -of_objects $net]] == 1} {
      incr dangling
    } else {
      puts "unannotated driver with loads: $name"
    }
  }
}
if {$partial != 0 || $unannotated != $dangling} {
  error "parasitics incomplete: [expr {$unannotated - $dangling}] unannotated and $partial partially annotated drivers with loads"
}

# ----------------------------------------------------------------------------
# Stand-in for the top's clock tree
# ----------------------------------------------------------------------------
# Before the top has a tree, its clock nets reach thousands of pins unbuffered.
# Their wires are annotated away instead: every register and clock gate of the
# top gets the clock at the partitions' mean insertion delay, every partition
# pin gets it at zero, and each such pin gets the partitions' mean leaf slew.
# The partitions' own trees are timed as built. The stand-in keeps the 5%
# derate with no common path beyond the port, as a tree without a shared
# trunk would.
proc wire_loads {pin} {
  set loads {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend loads [$edge to_pin]
      }
    }
    $edges finish
  }
  return $loads
}

proc clock_outputs {inst} {
  set outputs {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      lappend outputs $pin
    }
  }
  return $outputs
}

# Pins of the partitions' registers that the tree reaches, macros and clock
# gates aside, and the mean of their arrival and slew
proc partition_leaves {partitions} {
  set leaves {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[partition_of [get_full_name $pin] $partitions] eq ""} continue
    set inst [$pin instance]
    if {[get_property $inst is_memory] || [get_property $inst is_macro] || [llength [clock_outputs $inst]]} continue
    lappend leaves $pin
  }
  return $leaves
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc leaf_means {leaves} {
  set latency 0.0
  set slew 0.0
  set count 0
  foreach pin $leaves {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} continue
    set latency [expr {$latency + ($early + $late) / 2.0}]
    set slew [expr {$slew + [get_property $pin slew_max_rise]}]
    incr count
  }
  if {!$count} {
    error "no register of the partitions has a clock"
  }
  list [expr {$latency / $count}] [expr {$slew / $count}]
}

set standin_latency ""
set standin_slew ""
if {$stage eq "placed"} {
  set clock_ports $::env(FLAT_CLOCK_PORTS)
  foreach port $clock_ports {
    create_clock -name flat_probe_$port -period 1000 [get_ports $port]
  }
  set_propagated_clock [all_clocks]

  # Trace each top clock net from its port through the top's clock gates.
  set first {}
  set later {}
  set gates {}
  set entries {}
  set pending {}
  foreach port $clock_ports {
    lappend pending [list [sta::get_port_pin [get_ports $port]] 1]
  }
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item driver level
    foreach load [wire_loads $driver] {
      if {[partition_of [get_full_name $load] $partitions] ne ""} {
        dict lappend entries $driver $load
        continue
      }
      if {$level == 1} {
        dict lappend first $driver $load
      } else {
        dict lappend later $driver $load
      }
      foreach output [clock_outputs [$load instance]] {
        lappend gates [list $load $output]
        lappend pending [list $output [expr {$level + 1}]]
      }
    }
  }

  set standin_pins {}
  foreach table [list $first $later $entries] {
    dict for {driver loads} $table {
      set_assigned_delay -net -from $driver -to $loads 0
      lappend standin_pins {*}$loads
    }
  }
  foreach gate $gates {
    set_assigned_delay -cell -from [lindex $gate 0] -to [lindex $gate 1] 0
  }

  # The leaf slew is measured from a first guess of 30 ps, then the latency
  # with that slew.
  set leaves [partition_leaves $partitions]
  if {![llength $leaves]} {
    error "no register of the partitions is reached by [join $clock_ports {, }]"
  }
  set_assigned_transition 30 $standin_pins
  lassign [leaf_means $leaves] standin_latency standin_slew
  set_assigned_transition $standin_slew $standin_pins
  lassign [leaf_means $leaves] standin_latency standin_slew
  dict for {driver loads} $first {
    set_assigned_delay -net -from $driver -to $loads $standin_latency
  }
  puts [format "stand-in tree: %d top sinks, %d partition pins, %d clock gates, %.1f ps, slew %.1f ps" \
    [llength [concat {*}[dict values $first] {*}[dict values $later]]] \
    [llength [concat {*}[dict values $entries]]] [llength $gates] $standin_latency $standin_slew]
  delete_clock [all_clocks]
  step "stand-in clock tree"
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
# The flow's free enable is not wanted here: sign-off holds scan_en low in
# functional mode and times it as a tester input in shift mode, as the
# mode's constraints say. Port budgets count from the mean arrival of the
# registers.
unset -nocomplain ::env(RNC_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The kit's clock gate passes no rising edge in this timer while its test
# enable (SE) is held at 1, as in shift mode, which leaves every register
# behind it untimed. The gate's rising clock arc has no condition on SE, so
# SE is held at 0 instead and the functional enable is left free.
suppress_msg 1521
set held_enables {}
set gates [get_cells -quiet -hierarchical -filter "is_clock_gate" *]
foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held_enables $pin
  }
}
if {[llength $held_enables]} {
  set_case_analysis 0 $held_enables
}

set untimed 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![finite [get_property $pin arrival_max_rise]] && ![finite [get_property $pin arrival_max_fall]]} {
    incr untimed
  }
}

set leaves [partition_leaves $partitions]
lassign [leaf_means $leaves] partition_latency partition_slew
step "constraints read"

# ----------------------------------------------------------------------------
# Worst slack of each kind of path
# ----------------------------------------------------------------------------
proc worst_slack {side args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set top_registers {}
set partition_registers {}
foreach cell [all_registers -cells] {
  if {[partition_of [get_full_name $cell] $partitions] eq ""} {
    lappend top_registers $cell
  } else {
    lappend partition_registers $cell
  }
}
set boundary [get_pins -of_objects [get_cells $partitions]]
set kinds [dict create \
  top       [list -from [concat $top_registers [all_inputs]] -to [concat $top_registers [all_outputs]]] \
  partition [list -from $partition_registers -to $partition_registers] \
  crossing  [list -through $boundary]]

set figures [dict create stage $stage mode $mode corner $corner \
  setup_ps [ps [sta::worst_slack_cmd max]] hold_ps [ps [sta::worst_slack_cmd min]] \
  setup_tns_ps [ps [sta::total_negative_slack_cmd max]] hold_tns_ps [ps [sta::total_negative_slack_cmd min]] \
  setup_violations [sta::endpoint_violation_count max] hold_violations [sta::endpoint_violation_count min] \
  partition_latency_ps [format %.1f $partition_latency] partition_slew_ps [format %.1f $partition_slew] \
  untimed_registers $untimed held_test_enables [llength $held_enables]]
if {$stage eq "placed"} {
  dict set figures standin_latency_ps [format %.1f $standin_latency]
  dict set figures standin_slew_ps [format %.1f $standin_slew]
}
dict for {kind arguments} $kinds {
  foreach {side name} {max setup min hold} {
    set slack [worst_slack $side {*}$arguments]
    dict set figures ${name}_${kind}_ps [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
  }
}

step "worst slack by kind of path"

# ----------------------------------------------------------------------------
# Partition port groups and their budgets
# ----------------------------------------------------------------------------
# The groups, budgets and clock are those of the partition's constraints, and
# only paths of that clock count here (a reset's bound shows among the
# crossings above). The time outside the partition is counted from the
# partitions' mean clock arrival, as the budgets are: for an input, the
# arrival at the first cell inside, and for an output, what remains of the
# cycle after the first cell outside.
set file [open $::env(FLAT_PARTITION_SDC)]
set text [read $file]
close $file
set patterns [dict create]
foreach {- name list} [regexp -all -inline {set (\w+) +\[get_ports +\{?([^\]\}]*)\}?\]} $text] {
  dict set patterns $name $list
}
set groups {}
foreach {- direction budget name} [regexp -all -inline {set_(input|output)_delay +\{\*\}\$outside +-max +([0-9.]+) +\$(\w+)} $text] {
  if {![dict exists $patterns $name]} {
    error "budget group $name has no port list in $::env(FLAT_PARTITION_SDC)"
  }
  lappend groups [list $name $direction $budget [dict get $patterns $name]]
}
if {![llength $groups] || ![regexp {at_mean_arrival +(\w+)} $text -> budget_clock]} {
  error "no port budget found in $::env(FLAT_PARTITION_SDC)"
}

# Text of a path report, which this timer sends past output capture
proc report_text {args} {
  set file [file tempfile name]
  close $file
  report_checks {*}$args > $name
  set file [open $name]
  set text [read $file]
  close $file
  file delete $name
  return $text
}

proc json_report {args} {
  set text [report_text {*}$args -format json]
  set start [string first "\{\"checks\"" $text]
  if {$start < 0} {
    error "no path report for $args"
  }
  lindex [dict get [json::json2dict [string range $text $start end]] checks] 0
}

proc outside_time {check direction partitions partition_latency} {
  if {![dict exists $check source_clock_path]} {
    return none
  }
  set edge [sta::time_sta_ui [dict get [lindex [dict get $check source_clock_path] 0] arrival]]
  set inside 0
  foreach point [dict get $check source_path] {
    set here [expr {[partition_of [dict get $point pin] $partitions] ne ""}]
    set arrival [sta::time_sta_ui [dict get $point arrival]]
    if {$direction eq "input" && $here} {
      return [format %.1f [expr {$arrival - $edge - $partition_latency}]]
    }
    if {$direction eq "output" && $inside && !$here} {
      set capture_path [dict get $check target_clock_path]
      set capture [sta::time_sta_ui [dict get [lindex $capture_path 0] arrival]]
      set clock_pin [sta::time_sta_ui [dict get [lindex $capture_path end] arrival]]
      set uncertainty [expr {$clock_pin + [sta::time_sta_ui [dict get $check crpr]] \
        - [sta::time_sta_ui [dict get $check margin]] - [sta::time_sta_ui [dict get $check required_time]]}]
      set required [expr {$arrival + [sta::time_sta_ui [dict get $check slack]]}]
      return [format %.1f [expr {$capture + $partition_latency - $uncertainty - $required}]]
    }
    set inside $here
  }
  return none
}

set budget_rows {}
foreach group $groups {
  lassign $group name direction budget list
  set pins {}
  foreach partition $partitions {
    foreach pattern $list {
      lappend pins {*}[get_pins $partition/$pattern]
    }
  }
  set setup [worst_slack max -through $pins -path_group $budget_clock]
  set hold [worst_slack min -through $pins -path_group $budget_clock]
  set outside none
  if {$setup ne ""} {
    set check [json_report -through $pins -path_delay max -path_group $budget_clock]
    set outside [outside_time $check $direction $partitions $partition_latency]
  }
  lappend budget_rows [list $name $direction $budget $outside \
    [expr {$setup eq "" ? "none" : [format %.1f $setup]}] [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
  dict set group_pins $name $pins
}

step "port groups"

# ----------------------------------------------------------------------------
# Top side of every port pin
# ----------------------------------------------------------------------------
# The budgets are set from the longest top side on any pin of a group, which
# need not lie on the group's worst path. In the main mode every pin of every
# copy is therefore measured as outside_time measures the worst path, from
# the timed paths of the budget clock at its first cells inside or outside.
# Each group's capture edge and uncertainty come from its worst path. A pin
# without a timed path is written as none, and the budgets then fail on it.
proc capture_terms {args} {
  set edges {}
  set uncertainty 0.0
  foreach line [split [report_text {*}$args -format full_clock -digits 4] \n] {
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
      lappend edges $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> delay]} {
      set uncertainty [expr {-$delay}]
    }
  }
  if {[llength $edges] != 2} {
    error "no launch and capture edge in the report of $args"
  }
  list [lindex $edges 1] $uncertainty
}

# The launch clock of a vertex path is read from its tag's text, the only
# place where this timer's Tcl gives it.
proc launch_of {path} {
  if {[regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) } [$path tag] -> clock edge]} {
    return [list $clock $edge]
  }
  return {}
}

# The clock's timed late paths at a pin, each as its transition, its arrival
# after the launch edge, its arrival and required time (all in ps) and its
# startpoint
proc pin_paths {pin clock} {
  lassign [[get_clocks $clock] waveform] rise fall
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        lassign [launch_of $path] launch edge
        set required [$path required]
        if {$launch ne $clock || ![finite $required]} continue
        set start [[$path start_path] pin]
        if {![$start is_top_level_port]} {
          set start [$start instance]
        }
        set arrival [$path arrival]
        lappend found [list $transition [sta::time_sta_ui [expr {$arrival - ($edge eq "^" ? $rise : $fall)}]] \
          [sta::time_sta_ui $arrival] [sta::time_sta_ui $required] $start]
      }
      $paths finish
    }
  }
  return $found
}

# For an output, the pin's late paths at its first cells outside are kept
# as well, so that the side can be measured again from the paths themselves.
proc pin_side {hpin partition direction clock latency capture uncertainty} {
  set side ""
  set first ""
  set starts {}
  set inside [get_nets -quiet [get_full_name $hpin]]
  if {$inside eq "" || ($direction eq "output" && $capture eq "")} {
    return [list $side $first $starts]
  }
  if {$direction eq "input"} {
    foreach load [get_pins -quiet -of_objects $inside -filter "direction == input"] {
      foreach path [pin_paths $load $clock] {
        set value [expr {[lindex $path 1] - $latency}]
        if {$side eq "" || $value > $side} {
          set side $value
          set first [get_full_name $load]
        }
      }
    }
  } else {
    foreach driver [get_pins -quiet -of_objects $inside -filter "direction == output"] {
      foreach load [wire_loads $driver] {
        if {[partition_of [get_full_name $load] [list $partition]] ne ""} continue
        foreach path [pin_paths $load $clock] {
          lassign $path transition - arrival required start
          lappend starts [list $load $transition $arrival $start]
          set value [expr {$capture + $latency - $uncertainty - $required}]
          if {$side eq "" || $value > $side} {
            set side $value
            set first [get_full_name $load]
          }
        }
      }
    }
  }
  list $side $first $starts
}

# Largest clock reconvergence credit that a path can get, in ps: the spread
# between late and early clock arrival, which grows along the tree, at its
# sinks
proc largest_credit {} {
  set sinks [all_registers -clock_pins]
  foreach cell [get_cells -quiet -hierarchical -filter "is_memory"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        lappend sinks $pin
      }
    }
  }
  set credit ""
  foreach pin $sinks {
    foreach transition {rise fall} {
      set late [get_property $pin arrival_max_$transition]
      set early [get_property $pin arrival_min_$transition]
      if {![finite $late] || ![finite $early]} continue
      if {$credit eq "" || $late - $early > $credit} {
        set credit [expr {$late - $early}]
      }
    }
  }
  if {$credit eq ""} {
    error "no clock sink has a late and an early arrival"
  }
  return $credit
}

# Required time at a first cell outside, in ps, of the worst path from one
# startpoint with the given transition there
proc path_required {start load transition arrival} {
  set slack ""
  foreach end [find_timing_paths -from $start -${transition}_through $load -path_delay max \
      -group_path_count 1 -endpoint_path_count 1] {
    set value [sta::time_sta_ui [$end slack]]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    error "no path from [get_full_name $start] through [get_full_name $load] ($transition), though its vertex has a required time"
  }
  expr {$arrival + $slack}
}

proc path_side {starts capture latency uncertainty} {
  set side ""
  set first ""
  foreach item $starts {
    lassign $item load transition arrival start
    set value [expr {$capture + $latency - $uncertainty - [path_required $start $load $transition $arrival]}]
    if {$side eq "" || $value > $side} {
      set side $value
      set first [get_full_name $load]
    }
  }
  list $side $first
}

set budget_mode $::env(FLAT_BUDGET_MODE)
set side_rows {}
if {$mode eq $budget_mode} {
  set terms [dict create]
  foreach row $budget_rows {
    set name [lindex $row 0]
    dict set terms $name {"" ""}
    if {[lindex $row 4] ne "none"} {
      dict set terms $name [capture_terms -through [dict get $group_pins $name] -path_delay max -path_group $budget_clock]
    }
  }

  # A report through pins leaves the required times unset, so they are
  # found only after the last one.
  sta::find_requireds
  set sides [dict create]
  foreach group $groups {
    lassign $group name direction
    lassign [dict get $terms $name] capture uncertainty
    set entries {}
    foreach hpin [dict get $group_pins $name] {
      set partition [partition_of [get_full_name $hpin] $partitions]
      set port [string range [get_full_name $hpin] [string length $partition/] end]
      lappend entries [list $partition $port {*}[pin_side $hpin $partition $direction $budget_clock \
        $partition_latency $capture $uncertainty]]
    }
    dict set sides $name $entries
  }
  step "top side of every port pin"

  # Where paths from two launches meet, the timer drops the earlier one when
  # the later leads by more than its reconvergence credit, and upstream the
  # dropped path takes the kept one's required time, credit included. An
  # output pin can so read up to the largest credit off, either way, while
  # arrivals stay exact. Output pins are therefore measured again from their
  # worst paths, longest first, until no other pin can come within that
  # credit of the longest. Each path search replaces the vertex paths, so
  # all vertex reads come first.
  set credit [largest_credit]
  foreach group $groups {
    lassign $group name direction
    if {$direction ne "output"} continue
    lassign [dict get $terms $name] capture uncertainty
    set entries [dict get $sides $name]
    set order {}
    foreach index [lsearch -all -not -index 2 $entries ""] {
      lappend order [list $index [lindex $entries $index 2]]
    }
    set longest ""
    set measured 0
    foreach item [lsort -real -decreasing -index 1 $order] {
      lassign $item index side
      if {$longest ne "" && $side + $credit < $longest} break
      lassign [lindex $entries $index] partition port - - starts
      lassign [path_side $starts $capture $partition_latency $uncertainty] side first
      lset entries $index [list $partition $port $side $first $starts]
      if {$longest eq "" || $side > $longest} {
        set longest $side
      }
      incr measured
    }
    dict set sides $name $entries
    puts [format "%s: %d of %d pins measured again from their paths, credit %.1f ps" \
      $name $measured [llength $entries] $credit]
  }
  step "top side of output pins from their paths"

  foreach group $groups {
    lassign $group name direction
    set longest ""
    foreach entry [dict get $sides $name] {
      lassign $entry partition port side first
      if {$side eq ""} {
        lappend side_rows [list pin $name $partition $port none -]
        continue
      }
      lappend side_rows [list pin $name $partition $port [format %.1f $side] $first]
      if {$longest eq "" || $side > [lindex $longest 0]} {
        set longest [list $side $partition $port]
      }
    }
    if {$longest eq ""} {
      set longest {none - -}
    } else {
      lset longest 0 [format %.1f [lindex $longest 0]]
    }
    set outside [lindex [lsearch -inline -index 0 $budget_rows $name] 3]
    lappend side_rows [list group $name $direction [llength [dict get $group_pins $name]] {*}$longest $outside]
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set fields {-fields {slew cap fanout} -digits 1 -format full_clock_expanded}
set report $out.paths.txt
report_checks -path_delay max -through $boundary -group_path_count $path_count {*}$fields > $report
report_checks -path_delay min -through $boundary -group_path_count $path_count {*}$fields >> $report
foreach group $groups {
  set pins [dict get $group_pins [lindex $group 0]]
  report_checks -path_delay max -through $pins -path_group $budget_clock {*}$fields >> $report
  report_checks -path_delay min -through $pins -path_group $budget_clock {*}$fields >> $report
}
foreach kind {partition top} {
  report_checks -path_delay max {*}[dict get $kinds $kind] {*}$fields >> $report
  report_checks -path_delay min {*}[dict get $kinds $kind] {*}$fields >> $report
}

step "path reports"

set file [open $out.summary.tmp w]
dict for {name value} $figures {
  puts $file [format "%-22s %s" $name $value]
}
foreach row $budget_rows {
  puts $file [format "budget %-14s %-6s %8s %8s %8s %8s" {*}$row]
}
puts $file "complete"
close $file
file rename -force $out.summary.tmp $out.summary.txt

if {[llength $side_rows]} {
  set file [open $out.port_sides.tmp w]
  foreach row $side_rows {
    puts $file [join $row " "]
  }
  puts $file "complete"
  close $file
  file rename -force $out.port_sides.tmp $out.port_sides.txt
}
puts "flat timing $mode $corner ($stage): setup [dict get $figures setup_ps] ps, hold [dict get $figures hold_ps] ps"
