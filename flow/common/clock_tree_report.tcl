# ============================================================================
# clock_tree_report.tcl : clock tree cells, depth, wires and leaves
# ============================================================================

foreach library $::env(CLOCK_LIB_FILES) {
  read_liberty $library
}
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(OUT_PREFIX).txt w]

proc say {text} {
  global out
  puts $out $text
  puts $text
}

# ----------------------------------------------------------------------------
# Cell roles
# ----------------------------------------------------------------------------
# Roles come from the Liberty: a register clock pin makes a sink, any other
# clock pin a clock gate. A block without a Liberty view (a partition at the
# top) is a sink of its own kind.
proc master_facts {master} {
  global facts
  set name [$master getName]
  if {[info exists facts($name)]} {
    return $facts($name)
  }
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0} {
    if {[$master getType] ne "BLOCK"} {
      error "no Liberty cell for $name"
    }
    set facts($name) [list partition {}]
    return $facts($name)
  }
  set cell [lindex $cells 0]
  set clock_pins {}
  set register 0
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_register_clock]} {
      set register 1
    }
    if {[get_property $pin is_clock]} {
      lappend clock_pins [get_property $pin name]
    }
  }
  if {[$master getType] eq "BLOCK"} {
    set role macro
  } elseif {$register} {
    set role register
  } elseif {[llength $clock_pins] > 0} {
    set role gate
  } elseif {[get_property $cell is_buffer]} {
    set role buffer
  } elseif {[get_property $cell is_inverter]} {
    set role inverter
  } else {
    set role logic
  }
  set facts($name) [list $role $clock_pins]
  return $facts($name)
}

proc pin_capacitance {master pin} {
  global pin_caps
  set key [$master getName]/$pin
  if {![info exists pin_caps($key)]} {
    set pin_caps($key) 0.0
    set pins [get_lib_pins -quiet */$key]
    if {[llength $pins] > 0} {
      set pin_caps($key) [get_property [lindex $pins 0] capacitance]
    }
  }
  return $pin_caps($key)
}

proc output_net {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] != 1} {
    error "clock cell [$inst getName] drives [llength $nets] nets"
  }
  return [lindex $nets 0]
}

# ----------------------------------------------------------------------------
# Routed wire of a net by layer, with and without a non-default rule
# ----------------------------------------------------------------------------
# Decoder opcodes: 0 path, 1 junction, 2 short, 3 virtual wire, 4 point,
# 5 extended point, 6 and 7 vias, 11 rule, 12 end. A junction starts from a
# point seen before, so every point is kept by its id.
proc wire_by_layer {net} {
  global dbu
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set rule 0
  array set seen {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      0 - 2 - 3 {
        set previous {}
        set rule 0
      }
      1 {
        set previous $seen([$decoder getJunctionValue])
        set rule 0
      }
      4 - 5 {
        set point [$decoder getPoint]
        if {[llength $previous] == 2} {
          set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) \
                           + abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
          set layer [[$decoder getLayer] getName]
          set key "$layer,$rule"
          dict set lengths $key [expr {([dict exists $lengths $key] ? [dict get $lengths $key] : 0.0) + $length}]
        }
        set previous [lrange $point 0 1]
        set seen([$decoder getJunctionId]) $previous
      }
      6 - 7 {
        set seen([$decoder getJunctionId]) $previous
      }
      11 {
        set rule 1
      }
      12 {
        break
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $lengths
}

# ----------------------------------------------------------------------------
# Tree of each clock
# ----------------------------------------------------------------------------
# From the port, every buffer, inverter and clock gate on a clock pin's path
# is a stage. A net is a leaf net when its loads are sinks alone.
proc trace_clock {port} {
  global block tree
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port with a net"
  }
  array unset tree
  set tree(cells) {}
  set tree(sinks) {}
  set tree(nets) {}
  set tree(others) 0
  set tree(depth) [dict create]
  set queue [list [list [$bterm getNet] 0 "" 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net depth driver gated
    set loads 0
    set cells 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst  [$iterm getInst]
      set mterm [[$iterm getMTerm] getName]
      lassign [master_facts [$inst getMaster]] role clock_pins
      incr loads
      switch -- $role {
        buffer - inverter - gate {
          if {$role eq "gate" && [lsearch -exact $clock_pins $mterm] < 0} {
            incr tree(others)
            continue
          }
          incr cells
          set next_gated [expr {$gated || $role eq "gate"}]
          lappend tree(cells) [list $inst $role [expr {$depth + 1}] $next_gated]
          dict set tree(depth) [$inst getName] [expr {$depth + 1}]
          lappend queue [list [output_net $inst] [expr {$depth + 1}] $inst $next_gated]
        }
        register - macro - partition {
          if {$role ne "partition" && [lsearch -exact $clock_pins $mterm] < 0} {
            incr tree(others)
            continue
          }
          lappend tree(sinks) [list $inst $role $depth $gated]
        }
        default {
          incr tree(others)
        }
      }
    }
    lappend tree(nets) [list $net $driver $loads $cells $gated]
  }
  if {[llength $tree(sinks)] == 0} {
    error "clock $port reaches no register"
  }
}

proc number_list {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 - - -]
  }
  return [list $count [tcl::mathfunc::min {*}$values] \
    [format %.2f [expr {double([tcl::mathop::+ {*}$values]) / $count}]] [tcl::mathfunc::max {*}$values]]
}

foreach port $::env(CLOCK_PORTS) {
  trace_clock $port
  say [string repeat = 78]
  say "$port : [file tail $::env(DESIGN_ODB)] of [$block getName]"
  say [string repeat = 78]

  # --------------------------------------------------------------------------
  # Cells by master
  # --------------------------------------------------------------------------
  array unset count
  array unset capacitance
  array unset role_of
  foreach entry $tree(cells) {
    lassign $entry inst role depth gated
    set master [$inst getMaster]
    set name [$master getName]
    set role_of($name) $role
    incr count($name)
    set input [lindex [master_facts $master] 1]
    if {$role ne "gate"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input [[$iterm getMTerm] getName]
        }
      }
    }
    set pin [lindex $input 0]
    set capacitance($name) [expr {[info exists capacitance($name)] ? $capacitance($name) : 0.0}]
    set capacitance($name) [expr {$capacitance($name) + [pin_capacitance $master $pin]}]
  }
  say ""
  say "Tree cells by master (input capacitance at the clock pin, fF)"
  say [format "  %-26s %-9s %7s %12s" master role count input_cap]
  set totals [dict create]
  foreach name [lsort [array names count]] {
    say [format "  %-26s %-9s %7d %12.2f" $name $role_of($name) $count($name) $capacitance($name)]
    dict incr totals $role_of($name) $count($name)
  }
  foreach role {buffer inverter gate} {
    say [format "  %-26s %-9s %7d" "all" $role [expr {[dict exists $totals $role] ? [dict get $totals $role] : 0}]]
  }

  # --------------------------------------------------------------------------
  # Stages from the port
  # --------------------------------------------------------------------------
  array unset depths
  array unset histogram
  array unset pin_cap
  foreach entry $tree(sinks) {
    lassign $entry inst role depth gated
    set kind $role
    if {$role ne "register"} {
      set kind "$role [[$inst getMaster] getName]"
    }
    lappend depths($kind) $depth
    incr histogram($kind,$depth)
    set pin_cap($kind) [expr {([info exists pin_cap($kind)] ? $pin_cap($kind) : 0.0) \
      + [pin_capacitance [$inst getMaster] [lindex [master_facts [$inst getMaster]] 1 0]]}]
  }
  say ""
  say "Stages from the port to the sinks (buffers, inverters and gates passed)"
  say [format "  %-30s %7s %5s %6s %5s %10s   %s" sink count min mean max pin_cap "sinks by stage count"]
  foreach kind [lsort [array names depths]] {
    set spread {}
    foreach depth [lsort -integer -unique $depths($kind)] {
      lappend spread "$depth:$histogram($kind,$depth)"
    }
    say [format "  %-30s %7d %5s %6s %5s %10.2f   %s" $kind {*}[number_list $depths($kind)] $pin_cap($kind) \
      [join $spread " "]]
  }
  set gated_sinks 0
  foreach entry $tree(sinks) {
    incr gated_sinks [lindex $entry 3]
  }
  say "  sinks behind a clock gate $gated_sinks of [llength $tree(sinks)]; loads on other pins $tree(others)"

  # --------------------------------------------------------------------------
  # Clock gates
  # --------------------------------------------------------------------------
  array unset gate_depths
  foreach entry $tree(cells) {
    lassign $entry inst role depth gated
    if {$role eq "gate"} {
      lappend gate_depths([[$inst getMaster] getName]) $depth
    }
  }
  say ""
  say "Clock gates by master (stage of the gate from the port)"
  say [format "  %-26s %7s %5s %6s %5s" master count min mean max]
  foreach name [lsort [array names gate_depths]] {
    say [format "  %-26s %7d %5s %6s %5s" $name {*}[number_list $gate_depths($name)]]
  }

  # --------------------------------------------------------------------------
  # Wire by layer
  # --------------------------------------------------------------------------
  # Leaf nets drive sinks alone, trunk nets drive a stage.
  array unset wire
  array unset net_length
  set layers {}
  set unrouted 0
  set ndr_nets [dict create trunk 0 leaf 0]
  set gated_wire {0.0 0.0}
  foreach entry $tree(nets) {
    lassign $entry net driver loads cells gated
    set class [expr {$cells > 0 ? "trunk" : "leaf"}]
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict incr ndr_nets $class
    }
    set lengths [wire_by_layer $net]
    if {[dict size $lengths] == 0 && $loads > 0} {
      incr unrouted
    }
    set net_length($net) 0.0
    dict for {key length} $lengths {
      lassign [split $key ,] layer rule
      lappend layers $layer
      set net_length($net) [expr {$net_length($net) + $length}]
      if {$gated} {
        lset gated_wire $rule [expr {[lindex $gated_wire $rule] + $length}]
      }
      foreach group [list $class all] {
        set key "$group,$layer,$rule"
        set wire($key) [expr {([info exists wire($key)] ? $wire($key) : 0.0) + $length}]
      }
    }
  }
  set layers [lsort -unique $layers]
  say ""
  say "Routed wire by layer, um (ndr: under the non-default rule)"
  say [format "  %-6s %10s %10s %10s %10s %10s %10s %7s" layer trunk trunk_ndr leaf leaf_ndr all all_ndr ndr_%]
  array unset sum
  foreach layer [concat $layers total] {
    set row {}
    foreach group {trunk leaf all} {
      foreach rule {0 1} {
        if {$layer eq "total"} {
          set value $sum($group,$rule)
        } else {
          set value 0.0
          if {[info exists wire($group,$layer,$rule)]} {
            set value $wire($group,$layer,$rule)
          }
          set sum($group,$rule) [expr {([info exists sum($group,$rule)] ? $sum($group,$rule) : 0.0) + $value}]
        }
        lappend row $value
      }
    }
    lassign $row trunk trunk_ndr leaf leaf_ndr all all_ndr
    set all [expr {$all + $all_ndr}]
    say [format "  %-6s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %6.1f%%" $layer \
      [expr {$trunk + $trunk_ndr}] $trunk_ndr [expr {$leaf + $leaf_ndr}] $leaf_ndr $all $all_ndr \
      [expr {$all > 0 ? 100.0 * $all_ndr / $all : 0.0}]]
  }
  say [format "  behind a clock gate %.1f um, %.1f um of it under the rule" \
    [expr {[lindex $gated_wire 0] + [lindex $gated_wire 1]}] [lindex $gated_wire 1]]
  say "  clock nets [llength $tree(nets)], under the rule [dict get $ndr_nets trunk] trunk and\
    [dict get $ndr_nets leaf] leaf; without wire $unrouted"

  # --------------------------------------------------------------------------
  # Stages
  # --------------------------------------------------------------------------
  array unset stage
  set cell_table [open $::env(OUT_PREFIX)_${port}_cells.tsv w]
  puts $cell_table "cell\tmaster\trole\tstage\tgated\tloads\tstages_driven\twire_um"
  foreach entry $tree(nets) {
    lassign $entry net driver loads cells gated
    if {$driver eq ""} {
      continue
    }
    set level [dict get $tree(depth) [$driver getName]]
    set role [lindex [master_facts [$driver getMaster]] 0]
    foreach {key value} [list cells 1 $role 1 loads $loads wire $net_length($net) leaf [expr {$cells == 0}]] {
      set stage($level,$key) [expr {([info exists stage($level,$key)] ? $stage($level,$key) : 0) + $value}]
    }
    puts $cell_table [join [list [$driver getName] [[$driver getMaster] getName] $role $level $gated $loads $cells \
      [format %.2f $net_length($net)]] \t]
  }
  close $cell_table
  say ""
  say "Tree cells by stage (loads and wire of the nets that they drive)"
  say [format "  %-6s %7s %7s %7s %7s %7s %9s %10s" stage buffers invs gates leaves loads mean_load wire_um]
  set level 1
  while {[info exists stage($level,cells)]} {
    foreach key {buffer inverter gate leaf} {
      if {![info exists stage($level,$key)]} {
        set stage($level,$key) 0
      }
    }
    say [format "  %-6d %7d %7d %7d %7d %7d %9.1f %10.1f" $level $stage($level,buffer) $stage($level,inverter) \
      $stage($level,gate) $stage($level,leaf) $stage($level,loads) \
      [expr {double($stage($level,loads)) / $stage($level,cells)}] $stage($level,wire)]
    incr level
  }

  # --------------------------------------------------------------------------
  # Leaf buffers
  # --------------------------------------------------------------------------
  # A leaf cell drives sinks alone. Its fan-out counts the sinks on its net.
  array unset fanouts
  array unset leaf_wire
  set leaf_cells 0
  foreach entry $tree(nets) {
    lassign $entry net driver loads cells gated
    if {$driver eq "" || $cells > 0} {
      continue
    }
    set name [[$driver getMaster] getName]
    if {[lindex [master_facts [$driver getMaster]] 0] eq "gate"} {
      set name "$name (gate)"
    }
    lappend fanouts($name) $loads
    lappend leaf_wire($name) $net_length($net)
    incr leaf_cells
  }
  say ""
  say "Leaf cells by master (sinks driven)"
  say [format "  %-32s %7s %5s %6s %5s %6s %6s %6s %9s" master count min mean max "1-4" "5-12" "13+" wire_um]
  foreach name [lsort [array names fanouts]] {
    set bins {0 0 0}
    foreach fanout $fanouts($name) {
      set bin [expr {$fanout <= 4 ? 0 : ($fanout <= 12 ? 1 : 2)}]
      lset bins $bin [expr {[lindex $bins $bin] + 1}]
    }
    set mean_wire [expr {[tcl::mathop::+ {*}$leaf_wire($name)] / [llength $leaf_wire($name)]}]
    say [format "  %-32s %7d %5s %6s %5s %6d %6d %6d %9.1f" $name {*}[number_list $fanouts($name)] {*}$bins $mean_wire]
  }

  # Buffers and inverters that drive a single stage and nothing else
  set chained 0
  foreach entry $tree(nets) {
    lassign $entry net driver loads cells gated
    if {$driver ne "" && $loads == 1 && $cells == 1
        && [lindex [master_facts [$driver getMaster]] 0] ne "gate"} {
      incr chained
    }
  }
  say "  leaf cells $leaf_cells; buffers and inverters that drive one stage alone $chained"
  say ""
}
close $out
puts "CLOCK TREE REPORT DONE"
