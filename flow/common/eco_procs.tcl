# ============================================================================
# eco_procs.tcl : reports and reroutes shared by the routed ECOs
# ============================================================================

namespace eval eco {}

proc eco::slack_line {report label} {
  set line [format "%-7s setup %8.1f ps, tns %10.1f ps; hold %7.1f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  puts $report $line
  puts "ECO: $line"
}

proc eco::note {report line} {
  puts $report $line
  puts "ECO: $line"
}

# ----------------------------------------------------------------------------
# Routing the changed nets again
# ----------------------------------------------------------------------------
# The caller starts the incremental global route before it changes the
# netlist. The named nets that still exist lose their wires and are routed
# again with the flow's layers.
proc eco::route_again {names} {
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 30 -verbose 1
}

# ----------------------------------------------------------------------------
# Route faults left by the ECO's routing
# ----------------------------------------------------------------------------
# The whole routed level is checked, and the signal nets of every marker,
# but for those whose names match SKIP, are listed with the nets whose
# metal does not reach all their pins (rnc_open_nets, from the wiring check
# of the tools). The check is written to FILE.
proc eco::route_fault_nets {file skip} {
  drt::check_drc -output_file $file
  set nets {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name] || ($skip ne "" && [string match $skip $name])} {
        continue
      }
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        lappend nets $name
      }
    }
  }
  close $handle
  return [lsort -unique [concat $nets [rnc_open_nets]]]
}

# Each faulty net is routed again on its own, up to three times. Returns
# the count of faulty nets before, after and the passes run.
proc eco::mend_route_faults {file skip} {
  set fault_nets [eco::route_fault_nets $file $skip]
  set found [llength $fault_nets]
  for {set pass 0} {$pass < 3 && [llength $fault_nets]} {incr pass} {
    global_route -start_incremental
    eco::route_again $fault_nets
    set fault_nets [eco::route_fault_nets $file $skip]
  }
  return [list $found [llength $fault_nets] $pass]
}

proc eco::marker_count {file} {
  set count 0
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}
