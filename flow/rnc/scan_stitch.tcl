# ============================================================================
# scan_stitch.tcl : top-level chains strung by location into the banks
# ============================================================================

# Chain p runs from scan_in[p] through an equal share of the top's scan
# flops into bank p's chain 0, and the bank carries it on to scan_out[p].
# Each flop joins the chain of the nearest bank pin that still has room.
# Within a chain the flops go by clock domain, in the order of SCAN_DOMAINS,
# and a lock-up latch sits at each change of domain. The first domain is
# visited nearest-first from the scan input, the last backwards from the
# bank pin, so that the chain ends beside the pin.
namespace eval topscan {
  variable block [ord::get_db_block]
  variable dbu   [[ord::get_db_block] getDbUnitsPerMicron]
}

proc topscan::center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc topscan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind a flop's CLK pin, through clock gates, buffers and
# inverters, with the number of inversions.
proc topscan::clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [topscan::driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
      incr inversions
    } else {
      break
    }
  }
  utl::error FLW 942 "clock of [$inst getName] not traced to a clock port"
}

proc topscan::output_net {inst pin} {
  variable block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__$pin"]
    $iterm connect $net
  }
  return $net
}

proc topscan::distance {x0 y0 x1 y1} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Members {inst x y} in nearest-neighbour order from (x, y).
proc topscan::nearest_first {members x y} {
  set order {}
  while {[llength $members]} {
    set best 0
    set best_distance -1
    set index 0
    foreach member $members {
      lassign $member inst member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $members $best] inst x y
    lappend order [list $inst $x $y]
    set members [lreplace $members $best $best]
  }
  return $order
}

# Frees a bank's scan input from the port and returns the net that is to
# feed the chain. Repair buffers between the two are removed. The one
# buffer beside the port stays, so the port keeps its buffer.
proc topscan::release_input {end_iterm port_name} {
  set net [$end_iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 943 "[[$end_iterm getInst] getName]/[[$end_iterm getMTerm] getName] is open"
  }
  $end_iterm disconnect
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      break
    }
    set driver [topscan::driver $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 1} {
      utl::error FLW 944 "net [$net getName] between $port_name and the bank is not a buffer chain"
    }
    set buffer [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      utl::error FLW 944 "net [$net getName] between $port_name and the bank is driven by [$buffer getName]"
    }
    set input [[$buffer findITerm A] getNet]
    if {[llength [$input getBTerms]]} {
      set bterms [$input getBTerms]
      break
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input
  }
  if {[[lindex $bterms 0] getName] ne $port_name} {
    utl::error FLW 945 "bank scan input traced to [[lindex $bterms 0] getName], not $port_name"
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan flops and their domains
# ----------------------------------------------------------------------------
set flops {}
set domain_count [dict create]
foreach inst [$topscan::block getInsts] {
  if {![string match $::env(SCAN_FLOP_MASTERS) [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 946 "scan flop [$inst getName] is not placed"
  }
  lassign [topscan::clock_port $inst] domain inversions
  if {$domain ni $::env(SCAN_DOMAINS) || $inversions % 2} {
    utl::error FLW 947 "[$inst getName] is clocked by $domain through $inversions inversions"
  }
  lappend flops [list $inst {*}[topscan::center [$inst getBBox]] $domain]
  dict incr domain_count $domain
}

set chain_count [llength $::env(SCAN_IN_PORTS)]
if {[llength $::env(SCAN_END_PINS)] != $chain_count || [llength $::env(SCAN_OUT_PORTS)] != $chain_count} {
  utl::error FLW 948 "SCAN_IN_PORTS, SCAN_OUT_PORTS and SCAN_END_PINS differ in length"
}

# ----------------------------------------------------------------------------
# Ends of each chain
# ----------------------------------------------------------------------------
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_name [lindex $::env(SCAN_IN_PORTS) $chain]
  set in_bterm [$topscan::block findBTerm $in_name]
  lassign [split [lindex $::env(SCAN_END_PINS) $chain] /] bank_name pin_name
  set bank [$topscan::block findInst $bank_name]
  if {$in_bterm eq "NULL" || $bank eq "NULL" || [$bank findITerm $pin_name] eq "NULL"} {
    utl::error FLW 948 "chain $chain: no port $in_name or pin $bank_name/$pin_name"
  }
  set end_iterm [$bank findITerm $pin_name]
  lappend ends [list $in_bterm {*}[topscan::center [$in_bterm getBBox]] $end_iterm {*}[topscan::center [$end_iterm getBBox]]]
}

# ----------------------------------------------------------------------------
# Shares by distance to the bank pins
# ----------------------------------------------------------------------------
set share [expr {[llength $flops] / $chain_count}]
set extra [expr {[llength $flops] % $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set room($chain) [expr {$share + ($chain < $extra)}]
  set members($chain) {}
}

set pairs {}
set index 0
foreach flop $flops {
  lassign $flop inst x y
  set chain 0
  foreach end $ends {
    lassign $end - - - - end_x end_y
    lappend pairs [list [topscan::distance $x $y $end_x $end_y] $index $chain]
    incr chain
  }
  incr index
}
array unset owner
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair - index chain
  if {![info exists owner($index)] && $room($chain) > 0} {
    set owner($index) $chain
    incr room($chain) -1
    lappend members($chain) [lindex $flops $index]
  }
}

# ----------------------------------------------------------------------------
# Order, links and lock-up latches
# ----------------------------------------------------------------------------
set latch_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_LATCH)]
if {$latch_master eq "NULL"} {
  utl::error FLW 949 "no master $::env(SCAN_LOCKUP_LATCH)"
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $ends $chain] in_bterm in_x in_y end_iterm end_x end_y

  set segments {}
  foreach domain $::env(SCAN_DOMAINS) {
    set group [lsearch -all -inline -index 3 -exact $members($chain) $domain]
    if {[llength $group]} {
      lappend segments [list $domain $group]
    }
  }

  set x $in_x
  set y $in_y
  set ordered {}
  foreach segment $segments {
    lassign $segment domain group
    if {[llength $ordered] == [llength $segments] - 1} {
      set order [lreverse [topscan::nearest_first $group $end_x $end_y]]
    } else {
      set order [topscan::nearest_first $group $x $y]
    }

    # A synchronizer's first stage must hand on to another flop of the top,
    # never to a latch or a bank, so the flop nearest the end that is not
    # one goes last.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![string match $::env(SCAN_NOT_LAST) [[lindex $order $last 0] getName]]} {
        break
      }
    }
    if {$last < 0} {
      utl::error FLW 949 "chain $chain: every $domain flop is a synchronizer's first stage"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lassign [lindex $order end] - x y
    lappend ordered [list $domain $order]
  }

  # link the segments
  set previous [topscan::release_input $end_iterm [$in_bterm getName]]
  set wire 0
  lassign [list $in_x $in_y] x y
  set names {}
  set latches {}
  set counts {}
  foreach segment $ordered {
    lassign $segment domain order
    if {[llength $names]} {
      # The latch is clocked with the last flop of the domain before it and
      # is transparent while that clock is low. It holds the bit launched at
      # a rising edge until the falling edge, so the next domain may capture
      # up to half a period after that edge without losing it.
      set launch [lindex $names end]
      set latch_name "scan_lockup_${chain}_[llength $latches]"
      set latch [odb::dbInst_create $topscan::block $latch_master $latch_name]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set previous [odb::dbNet_create $topscan::block "${latch_name}__Q"]
      [$latch findITerm Q] connect $previous
      $latch setOrient [$launch getOrient]
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      lappend latches $latch_name
      incr latch_count
    }
    foreach entry $order {
      lassign $entry inst flop_x flop_y
      [$inst findITerm SI] connect $previous
      set previous [topscan::output_net $inst QN]
      set wire [expr {$wire + [topscan::distance $x $y $flop_x $flop_y]}]
      lassign [list $flop_x $flop_y] x y
      lappend names $inst
    }
    lappend counts "[llength $order] $domain"
  }
  $end_iterm connect $previous
  set wire [expr {$wire + [topscan::distance $x $y $end_x $end_y]}]

  set out_name [lindex $::env(SCAN_OUT_PORTS) $chain]
  puts [format "Scan chain %d: %d flops (%s), lock-up latches {%s}, %s to %s, %.0f um point to point" \
          $chain [llength $names] [join $counts ", "] [join $latches " "] [$in_bterm getName] \
          [lindex $::env(SCAN_END_PINS) $chain] [expr {double($wire) / $topscan::dbu}]]
  puts $report "chain $chain [$in_bterm getName] $out_name [llength $names]"
  foreach inst $names {
    puts $report "  [$inst getName]"
  }
}
close $report
puts "Scan stitch: [llength $flops] flops ([join [lmap {domain count} $domain_count {format "%d %s" $count $domain}] ", "]) in $chain_count chains, $latch_count lock-up latches"
global_connect
