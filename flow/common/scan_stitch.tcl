# ============================================================================
# scan_stitch.tcl : scan chains strung by placed location
# ============================================================================

# Each chain takes one vertical strip of the core, holding an equal share of
# the scan flops. It runs down the strip's west half and back up its east
# half, row band by row band, so that it starts and ends near the pin edge.
# SDFH has only QN, so every link inverts.
namespace eval scan {
  variable block [ord::get_db_block]
  variable dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  variable band  [expr {round(2.16 * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc scan::port_net {name} {
  variable block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}__scan"]
    $bterm connect $net
  }
  return $net
}

proc scan::output_net {inst pin} {
  variable block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes a net that drives nothing, and the cells behind it that then drive
# nothing either (the tie and buffer that held a scan output low).
proc scan::sweep {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        return
      }
      lappend inputs $other
    }
    odb::dbInst_destroy $inst
    foreach other $inputs {
      scan::sweep $other
    }
  }
}

# Orders flops by row band, alternating direction from band to band.
proc scan::snake {flops downward} {
  variable band
  set keyed {}
  foreach entry $flops {
    lassign $entry inst x y
    lappend keyed [list $inst $x [expr {$y / $band}]]
  }
  set bands [lsort -integer -unique [lmap entry $keyed {lindex $entry 2}]]
  if {$downward} {
    set bands [lreverse $bands]
  }
  set order {}
  set forward 1
  foreach band_index $bands {
    set members [lsearch -all -inline -index 2 -integer $keyed $band_index]
    set members [lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $members]
    lappend order {*}[lmap entry $members {lindex $entry 0}]
    set forward [expr {!$forward}]
  }
  return $order
}

# Repair may have resized a scan flop to a drive that the swap does not make,
# so every master of the SCAN_FLOP_MASTERS pattern counts.
set flops {}
foreach inst [$scan::block getInsts] {
  if {[string match $::env(SCAN_FLOP_MASTERS) [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set chain_count [llength $::env(SCAN_IN_PORTS)]
if {$chain_count != [llength $::env(SCAN_OUT_PORTS)] || [llength $flops] < 2 * $chain_count} {
  utl::error FLW 932 "cannot stitch [llength $flops] flops into $chain_count chains"
}

# ----------------------------------------------------------------------------
# Chains by strip
# ----------------------------------------------------------------------------
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half  [expr {[llength $strip] / 2}]
  set order [concat [scan::snake [lrange $strip 0 [expr {$half - 1}]] 1] \
                    [scan::snake [lrange $strip $half end] 0]]

  # A chain must not end on a flop that SCAN_NOT_LAST names.
  if {$::env(SCAN_NOT_LAST) ne ""} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![string match $::env(SCAN_NOT_LAST) [[lindex $order $index] getName]]} {
        break
      }
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  # link the flops
  set previous [scan::port_net [lindex $::env(SCAN_IN_PORTS) $chain]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [scan::output_net $inst QN]
  }

  # The RTL ties the scan output low: drop that driver and take the last
  # flop, through a buffer beside the pin, as every other output has one.
  set out_name  [lindex $::env(SCAN_OUT_PORTS) $chain]
  set out_bterm [$scan::block findBTerm $out_name]
  set old_net   [$out_bterm getNet]
  $out_bterm disconnect
  if {$old_net ne "NULL"} {
    scan::sweep $old_net
  }
  set buffer [odb::dbInst_create $scan::block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] scan_out_buffer_$chain]
  set out_net [odb::dbNet_create $scan::block scan_out_buffered_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $out_bterm connect $out_net
  set pin_box [$out_bterm getBBox]
  set core    [$scan::block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin_box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts "Scan chain $chain: [llength $order] flops from [lindex $::env(SCAN_IN_PORTS) $chain] to $out_name"
  puts $report "chain $chain [lindex $::env(SCAN_IN_PORTS) $chain] $out_name [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
}
close $report
global_connect
