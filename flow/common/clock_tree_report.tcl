# ============================================================================
# clock_tree_report.tcl : clock tree cells, depth, wires, leaves and timing
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# With CORNER set, the run times core_clk at that corner on the extracted
# wires and prints no structure tables. Both inputs that the tables quote
# are checked ahead of the database.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$corner ne "" && ![file readable $::env(DESIGN_SPEF)]} {
  error "no SPEF at $::env(DESIGN_SPEF)"
}

# Clock rows of the power by class of a sign-off run (section 2 of its
# power_classes.txt)
set power_lines {}
if {[info exists ::env(CLOCK_POWER)] && $::env(CLOCK_POWER) ne ""} {
  if {![file readable $::env(CLOCK_POWER)]} {
    error "no power classes at $::env(CLOCK_POWER)"
  }
  set channel [open $::env(CLOCK_POWER)]
  set power_text [split [read $channel] \n]
  close $channel
  set section [lsearch -exact $power_text "2. Clock power"]
  set header [lsearch -start [expr {max($section, 0)}] -glob $power_text "source *"]
  if {$section < 0 || $header < 0} {
    error "no clock power table in $::env(CLOCK_POWER)"
  }
  set power_lines [list [lindex $power_text 0] "" [lindex $power_text $header]]
  foreach line [lrange $power_text [expr {$header + 1}] end] {
    if {[string trim $line] eq ""} {
      break
    }
    lappend power_lines $line
  }
  foreach label {"tree buffers and inverters" "clock gates" "register clock pins" "clock power"} {
    if {[lsearch -glob $power_lines "$label *"] < 0} {
      error "no row '$label' in the clock power table of $::env(CLOCK_POWER)"
    }
  }
}

foreach library $::env(CLOCK_LIB_FILES) {
  read_liberty $library
}
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {$corner ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(DESIGN_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(DESIGN_SPEF)
}
set out [open $::env(OUT_PREFIX).txt w]

proc say {text} {
  global out
  puts $out $text
  puts $text
}

# ----------------------------------------------------------------------------
# Cell roles
# ----------------------------------------------------------------------------
# Roles come from the Liberty: a register clock pin makes a sink, any other
# clock pin a clock gate. A block that is not a memory (a partition at the
# top, with or without its timing model) is a sink of its own kind.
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
    set role [expr {[get_property $cell is_memory] ? "macro" : "partition"}]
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
          lappend tree(sinks) [list $inst $role $depth $gated $iterm]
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

# ----------------------------------------------------------------------------
# Sink groups
# ----------------------------------------------------------------------------
# A level with partitions splits its registers by where their clock pins
# stand: west of the partition columns is the walker strip, east of them
# and above the south row the link hub. The edges are read from the
# partitions' boxes. The south row holds the partitions at the lowest y,
# and the columns hold every partition above it.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [lindex [master_facts [$inst getMaster]] 0] eq "partition"} {
    lappend partitions $inst
  }
}
set grouped [expr {[llength $partitions] > 0}]
if {$grouped} {
  set south_y [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
  set walker_east [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] xMin}]]
  set south_top $south_y
  set column_east {}
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box yMin] == $south_y} {
      set south_top [expr {max($south_top, [$box yMax])}]
    }
  }
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box yMin] >= $south_top} {
      lappend column_east [$box xMax]
    }
  }
  if {[llength $column_east] == 0} {
    error "no partition stands above the south row"
  }
  set column_east [tcl::mathfunc::max {*}$column_east]
  set group_edges [format "walker strip x < %.2f um; link hub x > %.2f um and y > %.2f um" \
    [expr {double($walker_east) / $dbu}] [expr {double($column_east) / $dbu}] [expr {double($south_top) / $dbu}]]
}

# Group of a sink: partitions by name, registers by region
proc sink_group {inst role iterm} {
  global grouped walker_east column_east south_top
  if {!$grouped} {
    return [expr {$role eq "register" ? "register" : "$role [[$inst getMaster] getName]"}]
  }
  if {$role eq "partition"} {
    return "partition [$inst getName]"
  }
  if {$role ne "register"} {
    return "$role [[$inst getMaster] getName]"
  }
  lassign [$iterm getAvgXY] found x y
  if {$x > $column_east && $y > $south_top} {
    return "registers, link hub"
  }
  if {$x < $walker_east} {
    return "registers, walker strip"
  }
  return "registers, other"
}

# Table rows of the groups: each group, then the totals of a level with
# partitions
proc group_rows {groups} {
  global grouped
  if {!$grouped} {
    return [lsort $groups]
  }
  set rows [lsort -dictionary [lsearch -all -inline -glob $groups "partition *"]]
  foreach name {"partitions, all" "registers, walker strip" "registers, link hub" "registers, other"
                "registers, all"} {
    if {[lsearch -exact $groups $name] >= 0} {
      lappend rows $name
    }
  }
  return [concat $rows [lsort [lsearch -all -inline -not -regexp $groups {^(partition |partitions,|registers,)}]]]
}

proc group_totals {group} {
  switch -glob -- $group {
    "partition *" { return [list "partitions, all"] }
    "registers, *" { return [list "registers, all"] }
  }
  return {}
}

proc number_list {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 - - -]
  }
  return [list $count [tcl::mathfunc::min {*}$values] \
    [format %.2f [expr {double([tcl::mathop::+ {*}$values]) / $count}]] [tcl::mathfunc::max {*}$values]]
}

# A run at a corner prints the timing tables alone.
foreach port [expr {$corner eq "" ? $::env(CLOCK_PORTS) : {}}] {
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
    lassign $entry inst role depth gated iterm
    set group [sink_group $inst $role $iterm]
    set sink_cap [pin_capacitance [$inst getMaster] [lindex [master_facts [$inst getMaster]] 1 0]]
    foreach kind [concat [list $group] [group_totals $group]] {
      lappend depths($kind) $depth
      incr histogram($kind,$depth)
      set pin_cap($kind) [expr {([info exists pin_cap($kind)] ? $pin_cap($kind) : 0.0) + $sink_cap}]
    }
  }
  say ""
  say "Stages from the port to the sinks (buffers, inverters and gates passed)"
  say [format "  %-30s %7s %5s %6s %5s %10s   %s" sink count min mean max pin_cap "sinks by stage count"]
  foreach kind [group_rows [array names depths]] {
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
  if {$grouped} {
    say "  register groups by clock pin: $group_edges"
  }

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
  foreach group {trunk leaf all} {
    foreach rule {0 1} {
      set sum($group,$rule) 0.0
    }
  }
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
          set sum($group,$rule) [expr {$sum($group,$rule) + $value}]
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

  # --------------------------------------------------------------------------
  # Single loads
  # --------------------------------------------------------------------------
  array unset single
  foreach entry $tree(nets) {
    lassign $entry net driver loads cells gated
    if {$driver ne "" && $loads == 1} {
      set name [[$driver getMaster] getName]
      if {![info exists single($name)]} {
        set single($name) {0 0}
      }
      set kind [expr {$cells == 1 ? 0 : 1}]
      lset single($name) $kind [expr {[lindex $single($name) $kind] + 1}]
    }
  }
  say ""
  say "Tree cells that drive a single load (a stage or a sink)"
  say [format "  %-26s %7s %7s %7s" master stage sink all]
  set total_stages 0
  set total_sinks 0
  foreach name [lsort [array names single]] {
    lassign $single($name) stages sinks
    say [format "  %-26s %7d %7d %7d" $name $stages $sinks [expr {$stages + $sinks}]]
    incr total_stages $stages
    incr total_sinks $sinks
  }
  say [format "  %-26s %7d %7d %7d" all $total_stages $total_sinks [expr {$total_stages + $total_sinks}]]
  say ""
}

# ============================================================================
# Timing at a corner
# ============================================================================
# Table of a partition model's max_clock_tree_path (cell_rise) on its clock
# pin, as {slews delays}
proc model_clock_path {file cell pin} {
  global model_tables
  if {[info exists model_tables($file,$cell,$pin)]} {
    return $model_tables($file,$cell,$pin)
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set where "$file: $cell/$pin"
  set cell_pattern [string map [list NAME $cell] {cell\s*\(\s*"?NAME"?\s*\)}]
  set pin_pattern [string map [list NAME $pin] {pin\s*\(\s*"?NAME"?\s*\)}]
  if {![regexp -indices $cell_pattern $text cell_at]
      || ![regexp -indices -start [lindex $cell_at 1] $pin_pattern $text pin_at]} {
    error "no pin $where"
  }
  set end [string length $text]
  if {[regexp -indices -start [lindex $pin_at 1] {\n\s*(pin|bus|cell)\s*\(} $text next_at]} {
    set end [lindex $next_at 0]
  }
  set body [string range $text [lindex $pin_at 1] $end]
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} \
         $body -> template values]} {
    error "no max_clock_tree_path cell_rise table at $where"
  }
  set template_pattern [string map [list NAME $template] \
    {lu_table_template\s*\(\s*NAME\s*\)\s*\{\s*variable_1\s*:\s*input_net_transition\s*;\s*index_1\s*\(\s*"([^"]*)"}]
  if {![regexp $template_pattern $text -> index]} {
    error "no template $template of input transition for $where"
  }
  set slews [split [string map {" " ""} $index] ,]
  set delays [split [string map {" " ""} $values] ,]
  if {[llength $slews] != [llength $delays] || [llength $slews] < 2} {
    error "table of [llength $delays] values on [llength $slews] slews at $where"
  }
  set model_tables($file,$cell,$pin) [list $slews $delays]
  return $model_tables($file,$cell,$pin)
}

# Linear in the slew between the table's points, and beyond its ends
proc table_value {table slew} {
  lassign $table slews delays
  set last [expr {[llength $slews] - 2}]
  for {set k 0} {$k < $last && $slew > [lindex $slews [expr {$k + 1}]]} {incr k} {}
  lassign [lrange $slews $k [expr {$k + 1}]] x0 x1
  lassign [lrange $delays $k [expr {$k + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# The database's name of a pin's instance. The timer's names lose the
# database's escapes.
proc instance_name {pin} {
  global block
  return [[$block findInst [get_full_name [get_property $pin instance]]] getName]
}

foreach port [expr {$corner eq "" ? {} : $::env(CLOCK_PORTS)}] {
  trace_clock $port
  set clock [get_clocks $port]
  say [string repeat = 78]
  say "$port at the $corner corner : [file tail $::env(DESIGN_ODB)] of [$block getName],\
    [file tail $::env(DESIGN_SPEF)]"
  say [string repeat = 78]

  # --------------------------------------------------------------------------
  # Tree pins and their wires
  # --------------------------------------------------------------------------
  # Every pin from the port to the sinks' clock pins, through the clock
  # gates. A tree net without extracted wires stops the run.
  set tree_pins [get_fanout -from [get_ports $port] -flat -trace_arcs all]
  set drivers [dict create $port 1]
  foreach pin $tree_pins {
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      dict set drivers [get_full_name $pin] 1
    }
  }
  if {[dict size $drivers] != [llength $tree(nets)]} {
    error "the timer finds [dict size $drivers] drivers on $port's tree, the database [llength $tree(nets)] nets"
  }
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $annotation -> count listed partial]} {
    error "unread annotation report:\n$annotation"
  }
  foreach name [split $listed \n] {
    if {[dict exists $drivers [string trim $name]]} {
      error "no extracted wires on $port's tree at [string trim $name]"
    }
  }
  if {$partial} {
    error "parasitics incomplete:\n$annotation"
  }

  # --------------------------------------------------------------------------
  # Arrivals at the sinks
  # --------------------------------------------------------------------------
  # Late arrival of the rising edge, derates included. A partition adds its
  # model's max_clock_tree_path at the slew on its pin.
  set clock_pins [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set clock_pins [instance_name $pin] $pin
  }
  array unset arrivals
  array unset missing
  set left_out {}
  set models {}
  foreach entry $tree(sinks) {
    lassign $entry inst role depth gated iterm
    set group [sink_group $inst $role $iterm]
    set name [$inst getName]
    set arrival ""
    if {[dict exists $clock_pins $name]} {
      set pin [dict get $clock_pins $name]
      set arrival [pin_time $pin arrival_max_rise]
    }
    if {$arrival ne "" && $role eq "partition"} {
      set slew [pin_time $pin slew_max_rise]
      set cell [get_lib_cells -of_objects [get_cells $name]]
      set model [table_value [model_clock_path [get_property $cell filename] [get_property $cell name] \
        [[$iterm getMTerm] getName]] $slew]
      lappend models [list $name $arrival $slew $model]
      set arrival [expr {$arrival + $model}]
    }
    if {$arrival eq ""} {
      lappend left_out $name
    }
    foreach kind [concat [list $group] [group_totals $group] [list "all sinks"]] {
      if {$arrival eq ""} {
        incr missing($kind)
      } else {
        lappend arrivals($kind) $arrival
      }
    }
  }

  # Registers at the ports: the data inputs' fan-out to register D pins and
  # the outputs' fan-in from register clock pins, through any depth of logic
  set port_registers [dict create]
  set partition_names [lmap inst $partitions {$inst getName}]
  foreach pin [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only] {
    if {![get_property $pin is_port] && [get_property $pin name] eq "D"} {
      set name [instance_name $pin]
      if {[dict exists $clock_pins $name] && [lsearch -exact $partition_names $name] < 0} {
        dict set port_registers $name 1
      }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {![get_property $pin is_port]} {
      set name [instance_name $pin]
      if {[dict exists $clock_pins $name] && [lsearch -exact $partition_names $name] < 0} {
        dict set port_registers $name 1
      }
    }
  }
  set kind "registers at ports"
  foreach name [dict keys $port_registers] {
    set arrival [pin_time [dict get $clock_pins $name] arrival_max_rise]
    if {$arrival eq ""} {
      incr missing($kind)
    } else {
      lappend arrivals($kind) $arrival
    }
  }

  say ""
  say "Insertion delay and skew by sink group (late arrival of the rising edge, ps)"
  say [format "  %-30s %7s %7s %8s %8s %8s %8s" group sinks left min mean max skew]
  set rows [concat [lsearch -all -inline -not -regexp [group_rows [array names arrivals]] {^(all sinks|registers at ports)$}] \
    [list "registers at ports" "all sinks"]]
  foreach kind $rows {
    if {![info exists arrivals($kind)]} {
      continue
    }
    set low  [tcl::mathfunc::min {*}$arrivals($kind)]
    set high [tcl::mathfunc::max {*}$arrivals($kind)]
    set mean [expr {[tcl::mathop::+ {*}$arrivals($kind)] / [llength $arrivals($kind)]}]
    say [format "  %-30s %7d %7d %8.1f %8.1f %8.1f %8.1f" $kind [llength $arrivals($kind)] \
      [expr {[info exists missing($kind)] ? $missing($kind) : 0}] $low $mean $high [expr {$high - $low}]]
  }
  say "  registers at ports: D in the fan-out of a data input, or clock pin in the fan-in of an output"
  # The target on the insertion delay at the port registers, where given:
  # a limit of its own, or the specification's bound, the lower of a cap and
  # 110 % of the trunk's least wire and port delay plus the partition's own
  # insertion delay from its final timing report.
  if {[info exists ::env(CLOCK_INSERTION_WIRE)] && $::env(CLOCK_INSERTION_WIRE) ne ""} {
    set handle [open $::env(CLOCK_PARTITION_TIMING)]
    set text [read $handle]
    close $handle
    if {![regexp -line {^slow\s+\d+\s+[-0-9.]+\s+([-0-9.]+)\s} $text -> partition_insertion]} {
      error "no slow-corner insertion delay in $::env(CLOCK_PARTITION_TIMING)"
    }
    set least [expr {$::env(CLOCK_INSERTION_WIRE) + $partition_insertion}]
    set ::env(CLOCK_INSERTION_LIMIT) [format %.1f [expr {min($::env(CLOCK_INSERTION_CAP), 1.1 * $least)}]]
    say [format "  least insertion delay %.1f ps + partition's own %.1f ps = %.1f ps" \
      $::env(CLOCK_INSERTION_WIRE) $partition_insertion $least]
  }
  if {[info exists ::env(CLOCK_INSERTION_LIMIT)] && $::env(CLOCK_INSERTION_LIMIT) ne ""} {
    set kind "registers at ports"
    if {![info exists arrivals($kind)]} {
      error "no registers at ports to hold to the insertion limit"
    }
    set port_mean [expr {[tcl::mathop::+ {*}$arrivals($kind)] / [llength $arrivals($kind)]}]
    set line [format "%s insertion delay at the port registers %.1f ps, limit %.1f ps" $port $port_mean \
      $::env(CLOCK_INSERTION_LIMIT)]
    if {$port_mean > $::env(CLOCK_INSERTION_LIMIT)} {
      error "$line: over"
    }
    say "  $line: met"
  }
  if {$grouped} {
    say "  register groups by clock pin: $group_edges"
  }
  say "  left: sinks without a late rising arrival at an edge-triggered clock pin\
    ([llength $left_out][expr {[llength $left_out] ? ": [join [lrange $left_out 0 4] {, }]" : ""}])"

  # The timer's own latest arrival, with the models' internal delay, must
  # be the latest sink above.
  with_output_to_variable latency {report_clock_latency -clock $clock -include_internal_latency -digits 3}
  if {![regexp {rise -> rise.*?\n\s*[-0-9.]+\s+([-0-9.]+) latency} $latency -> timer_latest]} {
    error "unread clock latency report:\n$latency"
  }
  set latest [tcl::mathfunc::max {*}$arrivals(all sinks)]
  if {abs($latest - $timer_latest) > 0.01} {
    error [format "latest sink %.3f ps here, %.3f ps in the timer's latency report" $latest $timer_latest]
  }
  say [format "  latest sink %.1f ps, as the timer's clock latency report with internal latency gives it" $latest]

  if {[llength $models]} {
    say ""
    say "Partitions: arrival and slew at the clock pin, the model's max_clock_tree_path at that slew (ps)"
    say [format "  %-16s %9s %9s %9s %10s" partition arrival slew model insertion]
    foreach entry [lsort -dictionary -index 0 $models] {
      lassign $entry name arrival slew model
      say [format "  %-16s %9.1f %9.1f %9.1f %10.1f" $name $arrival $slew $model [expr {$arrival + $model}]]
    }
  }

  # --------------------------------------------------------------------------
  # Clock slew
  # --------------------------------------------------------------------------
  set worst 0.0
  set worst_pin ""
  foreach pin $tree_pins {
    foreach {property edge} {slew_max_rise rise slew_max_fall fall} {
      set slew [pin_time $pin $property]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
        set worst_pin "[get_full_name $pin] ($edge)"
      }
    }
  }
  say ""
  say [format "Largest clock slew %.1f ps at %s, over %d tree pins" $worst $worst_pin [llength $tree_pins]]
  say ""
}

# ============================================================================
# Clock power
# ============================================================================
if {[llength $power_lines]} {
  say [string repeat = 78]
  say "Clock power by class, mW, from $::env(CLOCK_POWER)"
  say [string repeat = 78]
  foreach line $power_lines {
    say [string trimright "  $line"]
  }
  say ""
}
close $out
puts "CLOCK TREE REPORT DONE"
