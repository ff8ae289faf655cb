# ============================================================================
# eco.tcl : surplus hold buffers taken out of the routed partition
# ============================================================================

# ----------------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------------
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_IN)

# The constraints are read as the flow's repair reads them, with scan_en
# free (RNC_SCAN_FREE), so that the shift paths keep their hold.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# No removal may take a pin past ECO_MAX_SLEW, which keeps the share of
# the cells' slew limit in hand that the flow's design repair keeps.
set_max_transition $::env(ECO_MAX_SLEW) [current_design]

source $::env(RNC_ROOT)/flow/common/eco_procs.tcl
source $::env(RNC_ROOT)/flow/common/hold_spef.tcl
source $::env(ECO_WIRING_TCL)

# Routing layers and capacity of the route stage: the platform's, with the
# reserve over the SRAMs that pre_global_route.tcl sets.
source $::env(PLATFORM_DIR)/fastroute.tcl
set_global_routing_layer_adjustment M5-M6 0.05

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set spef_file [file rootname $::env(ECO_OUT)].spef
set fragment [file rootname $::env(ECO_OUT)].fragment.spef
set report [open $::env(ECO_REPORT) w]

define_process_corner -ext_model_index 0 rules
proc eco::extract {spef_file} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
}

proc eco::hold_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

eco::extract $spef_file
eco::slack_line $report before
set buffers_before [llength [eco::hold_buffers]]
remove_fillers

# ----------------------------------------------------------------------------
# Checks of a removal
# ----------------------------------------------------------------------------
# Setup slack at every pin and port of the nets that a removal joins
proc eco::setup_slacks {nets skip} {
  set slacks {}
  foreach net $nets {
    foreach object [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
      set name [get_full_name $object]
      if {$name in $skip} {
        continue
      }
      set slack [get_property $object slack_max]
      if {[string is double -strict $slack]} {
        dict set slacks $name $slack
      }
    }
  }
  return $slacks
}

proc eco::object {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    return $pin
  }
  return [get_ports -quiet $name]
}

# A pin whose setup slack was under the margin may not lose any of it, and
# one above it may not fall under it.
proc eco::setup_kept {slacks} {
  dict for {name before} $slacks {
    set object [eco::object $name]
    if {![llength $object]} {
      continue
    }
    set slack [get_property $object slack_max]
    if {[string is double -strict $slack] && $slack < min($::setup_margin, $before) - 0.05} {
      return 0
    }
  }
  return 1
}

# The design as a whole: the worst slack of each kind stays within the
# margin or where it stood, and no slew or load limit is newly broken.
proc eco::limits {} {
  return [list [sta::worst_slack -min] [sta::worst_slack -max] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc eco::limits_kept {start} {
  lassign $start hold setup slews loads
  return [expr {[sta::worst_slack -min] >= min($hold, $::hold_margin) - 0.05
    && [sta::worst_slack -max] >= min($setup, $::setup_margin) - 0.05
    && [sta::max_slew_violation_count] <= $slews && [sta::max_capacitance_violation_count] <= $loads}]
}

# ----------------------------------------------------------------------------
# Hold buffers chosen in the timer
# ----------------------------------------------------------------------------
# On the routed wires, each hold buffer is taken out alone with its two nets
# joined at its site, as the hold report prices it (flow/common/
# hold_spef.tcl). Those whose loads keep the hold margin are then taken out
# one after the other, the most slack first, each on the timing left by
# those before it, and kept out while its loads keep the hold margin, the
# pins of its joined net keep their setup, and the design keeps its limits.
# Buffers that drive a port are left alone. A buffer put back in an earlier
# round must keep its margin plus the shortfall that the routed wires
# showed then (GUARDS, by name), and one put back for setup or a limit is
# not tried again.
proc eco::choose {spef_file fragment guards} {
  hold::read_nets $spef_file $fragment {}
  set start [eco::limits]
  set alone {}
  foreach name [eco::hold_buffers] {
    set inst [[ord::get_db_block] findInst $name]
    if {[$inst isDoNotTouch] || ![hold::has_nets $name]
        || [llength [get_ports -quiet -of_objects [get_nets -of_objects [get_pins $name/Y]]]]} {
      continue
    }
    set need $::hold_margin
    if {[dict exists $guards $name]} {
      set need [expr {$need + [dict get $guards $name]}]
    }
    set loads [hold::loads $name]
    set edit [hold::take_out $name]
    if {![llength $edit]} {
      continue
    }
    set slack [hold::loads_slack $loads]
    hold::put_back $edit
    if {$slack >= $need && $slack < 1e29} {
      lappend alone [list $name $slack $need]
    }
  }

  set chosen {}
  foreach item [lsort -real -decreasing -index 1 $alone] {
    lassign $item name - need
    set loads [hold::loads $name]
    set nets [list [get_nets -of_objects [get_pins $name/A]] [get_nets -of_objects [get_pins $name/Y]]]
    set slacks [eco::setup_slacks $nets [list $name/A $name/Y]]
    set edit [hold::take_out $name]
    set slack [hold::loads_slack $loads]
    if {$slack >= $need && [eco::setup_kept $slacks] && [eco::limits_kept $start]} {
      hold::keep_out $edit
      lappend chosen [list $name $edit $slacks $loads]
    } else {
      hold::put_back $edit
    }
  }

  # Each chosen buffer with the slack at its loads once all are out, then
  # the netlist as it was, for the buffers to be removed in the layout
  set priced [lmap item $chosen {list [lindex $item 0] [lindex $item 2] [hold::loads_slack [lindex $item 3]]}]
  foreach item [lreverse $chosen] {
    hold::reconnect [lindex $item 1]
  }
  return [list [llength $alone] $priced]
}

# ----------------------------------------------------------------------------
# Removal, routing and check on the routed wires
# ----------------------------------------------------------------------------
# A buffer's loads, through any other buffer of the round that is gone
# too, or through the buffer put back in its place
proc eco::loads_now {name} {
  set loads {}
  foreach load [dict get $::removed $name loads] {
    set cell [file dirname $load]
    if {![dict exists $::removed $cell] || [$::block findInst $cell] ne "NULL"} {
      lappend loads $load
    } elseif {[dict exists $::removed $cell back]} {
      lappend loads [dict get $::removed $cell back]/[file tail $load]
    } else {
      lappend loads {*}[eco::loads_now $cell]
    }
  }
  return $loads
}

proc eco::joined_net {name} {
  return [get_nets -of_objects [get_pins [lindex [eco::loads_now $name] 0]]]
}

# What a removal broke on the routed wires, if anything, and the hold
# slack at its loads
proc eco::routed_fault {name} {
  set slack [hold::loads_slack [get_pins [eco::loads_now $name]]]
  if {$slack < $::hold_margin} {
    puts [format "ECO: %s put back, %.1f ps of hold at its loads after routing, %.1f ps chosen" $name $slack \
      [dict get $::removed $name model]]
    return [list hold $slack]
  }
  if {![eco::setup_kept [dict get $::removed $name slacks]]} {
    return [list setup $slack]
  }
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators -net [eco::joined_net $name]}
  if {[string match *VIOLATED* $limits]} {
    return [list limits $slack]
  }
  return [list "" $slack]
}

# Buffers whose joined net lies on a path under the bar
proc eco::on_paths {delay bar} {
  set joined {}
  dict for {name -} $::removed {
    if {[$::block findInst $name] eq "NULL"} {
      dict lappend joined [get_full_name [eco::joined_net $name]] $name
    }
  }
  set names {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $bar -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {[llength $net] && [dict exists $joined [get_full_name $net]]} {
        lappend names {*}[dict get $joined [get_full_name $net]]
      }
    }
  }
  return [lsort -unique $names]
}

# The buffer goes back where it stood, with its master and orientation,
# in front of the same loads.
proc eco::put_back {name} {
  set record [dict get $::removed $name]
  set loads [eco::loads_now $name]
  set location [list [expr {double([dict get $record x]) / $::dbu}] [expr {double([dict get $record y]) / $::dbu}]]
  set cell [insert_buffer -buffer_cell [dict get $record master] -load_pins [get_pins $loads] -location $location \
    -buffer_name hold -net_name net]
  set inst [$::block findInst [get_full_name $cell]]
  $inst setOrient [dict get $record orient]
  $inst setLocation [dict get $record x] [dict get $record y]
  $inst setPlacementStatus PLACED
  dict set ::removed $name back [get_full_name $cell]
  return [get_full_name $cell]
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
# Each round chooses in the timer, removes the chosen buffers, routes their
# nets again, extracts and checks every removal on the routed wires. A
# removal that broke a margin or limit is put back and routed, with the
# guard that a later round holds it to. The rounds end when the timer
# chooses none.
set guards {}
set removed_total 0
set put_back_total 0
set rounds $::env(ECO_HOLD_ROUNDS)
set converged 0
for {set round 1} {$round <= $rounds} {incr round} {
  set start [eco::limits]
  lassign [eco::choose $spef_file $fragment $guards] alone chosen
  if {![llength $chosen]} {
    eco::note $report [format "round %d: %d hold buffers keep %s ps alone, none taken out together" \
      $round $alone $hold_margin]
    set converged 1
    break
  }

  set removed {}
  set nets {}
  global_route -start_incremental
  foreach item $chosen {
    lassign $item name slacks model
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set loads [lmap pin [hold::loads $name] {get_full_name $pin}]
    lappend nets [get_full_name [get_nets -of_objects [get_pins $name/A]]] \
      [get_full_name [get_nets -of_objects [get_pins $name/Y]]]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    remove_buffers [get_cells $name]
    if {[$block findInst $name] ne "NULL"} {
      continue
    }
    dict set removed $name [dict create master $master x $x y $y orient $orient loads $loads slacks $slacks \
      model $model]
  }
  eco::route_again $nets
  eco::extract $spef_file

  set failed {}
  set faults [dict create hold 0 setup 0 limits 0 paths 0]
  foreach name [dict keys $removed] {
    lassign [eco::routed_fault $name] fault slack
    if {$fault ne ""} {
      lappend failed $name
      dict incr faults $fault
      dict set removed $name guard [expr {$fault eq "hold" ? [dict get $removed $name model] - $slack : 1e9}]
    }
  }
  lassign $start hold setup
  foreach name [concat [eco::on_paths min [expr {min($hold, $hold_margin) - 0.05}]] \
    [eco::on_paths max [expr {min($setup, $setup_margin) - 0.05}]]] {
    if {$name ni $failed} {
      lappend failed $name
      dict incr faults paths
      dict set removed $name guard 1e9
    }
  }

  if {[llength $failed]} {
    set nets {}
    global_route -start_incremental
    foreach name [lreverse [dict keys $removed]] {
      if {$name ni $failed} {
        continue
      }
      set cell [eco::put_back $name]
      dict set guards $cell [dict get $removed $name guard]
      lappend nets [get_full_name [get_nets -of_objects [get_pins $cell/A]]] \
        [get_full_name [get_nets -of_objects [get_pins $cell/Y]]]
    }
    eco::route_again $nets
    eco::extract $spef_file
  }
  if {![eco::limits_kept $start]} {
    error "ECO: round $round leaves the design under its margins or limits with every failed removal put back"
  }
  incr removed_total [expr {[dict size $removed] - [llength $failed]}]
  incr put_back_total [llength $failed]
  eco::note $report [format "round %d: %d hold buffers keep %s ps alone, %d chosen together, %d removed" \
    $round $alone $hold_margin [llength $chosen] [dict size $removed]]
  eco::note $report [format "round %d: put back after routing %d (hold %d, setup %d, slew or load %d, worse paths %d)" \
    $round [llength $failed] {*}[dict values $faults]]
  eco::slack_line $report "round $round"
}
if {!$converged} {
  eco::note $report "rounds ended at $rounds before the timer chose none"
}

# ----------------------------------------------------------------------------
# Route faults
# ----------------------------------------------------------------------------
# Every marker of the router's check and every net whose metal does not
# reach all its pins stops the stage, once each faulty net has been routed
# again three times.
lassign [eco::mend_route_faults $::env(ECO_DRC_REPORT) ""] faults_found faults_left passes
eco::note $report [format "route faults: %d nets before, %d after %d passes" $faults_found $faults_left $passes]
set markers [eco::marker_count $::env(ECO_DRC_REPORT)]
if {$faults_left || $markers} {
  error "ECO: $markers route markers and $faults_left faulty nets left, see $::env(ECO_DRC_REPORT)"
}

# ----------------------------------------------------------------------------
# Fill again
# ----------------------------------------------------------------------------
unset_dont_use $::env(ECO_FILL_CELLS)
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

eco::extract $spef_file
eco::slack_line $report after
eco::note $report [format "hold buffers %d before, %d after: %d taken out for good, %d put back under new names" \
  $buffers_before [llength [eco::hold_buffers]] $removed_total $put_back_total]
close $report
file delete $fragment $spef_file
write_db $::env(ECO_OUT)
