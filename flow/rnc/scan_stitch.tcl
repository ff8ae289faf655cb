# ============================================================================
# scan_stitch.tcl : top-level chains strung by location into the banks
# ============================================================================

# Chain p runs from scan_in[p] through bank p's two chains, which the RTL
# links, and from the bank's last scan output through an equal share of the
# top's scan flops to scan_out[p]. The banks' scan inputs thus stay on the
# ports, as in the RTL. Each flop joins the chain of the nearest bank pin
# that still has room. Within a chain the flops go by clock domain, in the
# order of SCAN_DOMAINS, and a lock-up latch sits at each change of domain.
# The first domain is visited from the bank pin, the last backwards from the
# scan output, so that the chain ends beside the port, each gate by gate.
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

# Members gate by gate: the flops under one clock gate (one net on their
# clock pins) follow each other nearest-first, and the next gate is the one
# with the flop nearest the last. Strung by place alone, neighbours under
# different gates met on different leaves of the tree, and the derates on
# the clock paths that they did not share took about 10 ps of each link's
# hold check: 8,957 of run W6's 11,646 hold buffers sat on such links.
proc topscan::gate_order {members x y} {
  set groups [dict create]
  foreach member $members {
    set net [[[lindex $member 0] findITerm CLK] getNet]
    dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $member
  }
  set order {}
  while {[dict size $groups]} {
    set best ""
    set best_distance Inf
    dict for {key group} $groups {
      foreach member $group {
        set distance [topscan::distance $x $y [lindex $member 1] [lindex $member 2]]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $key
        }
      }
    }
    set part [topscan::nearest_first [dict get $groups $best] $x $y]
    lappend order {*}$part
    lassign [lindex $part end] - x y
    dict unset groups $best
  }
  return $order
}

# Frees a scan output port from the bank pin that drives it and returns
# what the chain's last flop is to drive. Repair buffers and inverters
# between the two are removed. The one cell beside the port stays, as a
# buffer, so the port keeps its buffer.
proc topscan::release_output {start_iterm port_name} {
  variable block
  set bank_net [$start_iterm getNet]
  if {$bank_net eq "NULL"} {
    utl::error FLW 943 "[[$start_iterm getInst] getName]/[[$start_iterm getMTerm] getName] is open"
  }
  set bterm [$block findBTerm $port_name]
  set sink $bterm
  set net [$bterm getNet]
  while {$net ne "NULL" && [$net getName] ne [$bank_net getName]} {
    set driver [topscan::driver $net]
    # The buffer behind this net was removed already, so the net has one
    # load at most.
    if {$driver eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      utl::error FLW 944 "net [$net getName] between the bank and $port_name is not a buffer chain"
    }
    set buffer [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$buffer getMaster] getName]]} {
      utl::error FLW 944 "net [$net getName] between the bank and $port_name is driven by [$buffer getName]"
    }
    set input [[$buffer findITerm A] getNet]
    if {$sink eq $bterm} {
      # Repair may have put an inverter pair here. The cell beside the port
      # stays as a buffer of its drive, so the chain keeps its polarity.
      if {[regexp {^INVx([0-9p]+)_ASAP7_75t_(\w+)$} [[$buffer getMaster] getName] -> drive vt]} {
        set master [[ord::get_db] findMaster "BUFx${drive}_ASAP7_75t_$vt"]
        if {$master eq "NULL"} {
          set master [[ord::get_db] findMaster "BUFx2_ASAP7_75t_$vt"]
        }
        $buffer swapMaster $master
      }
      set sink [$buffer findITerm A]
    } else {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    set net $input
  }
  if {$net eq "NULL"} {
    utl::error FLW 945 "$port_name not traced back to [[$start_iterm getInst] getName]"
  }
  if {[$sink getNet] ne "NULL"} {
    $sink disconnect
  }
  return $sink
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
if {[llength $::env(SCAN_START_PINS)] != $chain_count || [llength $::env(SCAN_OUT_PORTS)] != $chain_count} {
  utl::error FLW 948 "SCAN_IN_PORTS, SCAN_OUT_PORTS and SCAN_START_PINS differ in length"
}

# ----------------------------------------------------------------------------
# Ends of each chain
# ----------------------------------------------------------------------------
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set out_name [lindex $::env(SCAN_OUT_PORTS) $chain]
  set out_bterm [$topscan::block findBTerm $out_name]
  lassign [split [lindex $::env(SCAN_START_PINS) $chain] /] bank_name pin_name
  set bank [$topscan::block findInst $bank_name]
  if {$out_bterm eq "NULL" || $bank eq "NULL" || [$bank findITerm $pin_name] eq "NULL"} {
    utl::error FLW 948 "chain $chain: no port $out_name or pin $bank_name/$pin_name"
  }
  set start_iterm [$bank findITerm $pin_name]
  lappend ends [list $out_bterm {*}[topscan::center [$out_bterm getBBox]] $start_iterm {*}[topscan::center [$start_iterm getBBox]]]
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
    lassign $end - - - - pin_x pin_y
    lappend pairs [list [topscan::distance $x $y $pin_x $pin_y] $index $chain]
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

# A chain whose share of a domain holds only synchronizers' first stages
# cannot end that domain on another flop, so those flops join the chain
# that holds the most other flops of their domain. With the second
# floorplan's placement, chain 0 drew only such flops of link_clk.
proc topscan::movable {group} {
  foreach entry $group {
    if {![string match $::env(SCAN_NOT_LAST) [[lindex $entry 0] getName]]} {
      return 0
    }
  }
  return 1
}

foreach domain $::env(SCAN_DOMAINS) {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set group [lsearch -all -inline -index 3 -exact $members($chain) $domain]
    if {![llength $group] || ![topscan::movable $group]} {
      continue
    }
    set target -1
    set most 0
    for {set other 0} {$other < $chain_count} {incr other} {
      set others [lsearch -all -inline -index 3 -exact $members($other) $domain]
      if {$other != $chain && [llength $others] > $most && ![topscan::movable $others]} {
        set target $other
        set most [llength $others]
      }
    }
    if {$target < 0} {
      utl::error FLW 950 "no chain can end the $domain flops of chain $chain"
    }
    lappend members($target) {*}$group
    set members($chain) [lsearch -all -inline -not -index 3 -exact $members($chain) $domain]
    puts "Scan stitch: [llength $group] $domain flops of chain $chain moved to chain $target"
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
  lassign [lindex $ends $chain] out_bterm out_x out_y start_iterm start_x start_y

  set segments {}
  foreach domain $::env(SCAN_DOMAINS) {
    set group [lsearch -all -inline -index 3 -exact $members($chain) $domain]
    if {[llength $group]} {
      lappend segments [list $domain $group]
    }
  }

  set x $start_x
  set y $start_y
  set ordered {}
  foreach segment $segments {
    lassign $segment domain group
    if {[llength $ordered] == [llength $segments] - 1} {
      set order [lreverse [topscan::gate_order $group $out_x $out_y]]
    } else {
      set order [topscan::gate_order $group $x $y]
    }

    # A synchronizer's first stage must hand on to another flop of the top,
    # never to a latch or a port, so the flop nearest the end that is not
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
  set sink [topscan::release_output $start_iterm [$out_bterm getName]]
  set previous [$start_iterm getNet]
  set wire 0
  lassign [list $start_x $start_y] x y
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
  $sink connect $previous
  set wire [expr {$wire + [topscan::distance $x $y $out_x $out_y]}]

  set in_name [lindex $::env(SCAN_IN_PORTS) $chain]
  puts [format "Scan chain %d: %d flops (%s), lock-up latches {%s}, %s to %s, %.0f um point to point" \
          $chain [llength $names] [join $counts ", "] [join $latches " "] \
          [lindex $::env(SCAN_START_PINS) $chain] [$out_bterm getName] [expr {double($wire) / $topscan::dbu}]]
  puts $report "chain $chain $in_name [$out_bterm getName] [llength $names]"
  foreach inst $names {
    puts $report "  [$inst getName]"
  }
}
close $report
puts "Scan stitch: [llength $flops] flops ([join [lmap {domain count} $domain_count {format "%d %s" $count $domain}] ", "]) in $chain_count chains, $latch_count lock-up latches"
global_connect
