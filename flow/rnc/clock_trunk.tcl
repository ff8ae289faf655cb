# ============================================================================
# clock_trunk.tcl : core_clk trunk from the pin to partitions and taps
# ============================================================================

source $::env(RNC_FLOW_DIR)/geometry.tcl

namespace eval trunk {
  variable block  [ord::get_db_block]
  variable dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  variable cell   $::env(RNC_TRUNK_CELL)
  variable step   $::env(RNC_TRUNK_STEP)
  variable report {}
  variable taps   {}
  variable built  {}
}

proc trunk::um {value} {
  return [expr {double($value) / $trunk::dbu}]
}

proc trunk::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 871 "no master $name"
  }
  return $master
}

# A buffer of the trunk centred on (x, y) um, driven by net; returns the net
# that it drives.
proc trunk::buffer {name cell x y net} {
  variable block
  set master [master $cell]
  set inst [odb::dbInst_create $block $master $name]
  set x0 [expr {round(($x - [um [$master getWidth]] / 2.0) * $trunk::dbu)}]
  set y0 [expr {round(($y - [um [$master getHeight]] / 2.0) * $trunk::dbu)}]
  $inst setLocation $x0 $y0
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  foreach mterm [$master getMTerms] {
    switch [$mterm getIoType] {
      INPUT  { [$inst findITerm [$mterm getName]] connect $net }
      OUTPUT { [$inst findITerm [$mterm getName]] connect $output }
    }
  }
  lappend trunk::built $inst
  lappend trunk::report [format "%-24s %-22s (%6.1f, %6.1f)  from %s" $name $cell $x $y [$net getName]]
  return $output
}

# Length of a path of points {x y ...} (um), and the point at distance s.
proc trunk::length {points} {
  set total 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $total
}

proc trunk::point_at {points s} {
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$s <= $leg || $leg == 0} {
      set f [expr {$leg > 0 ? $s / $leg : 0.0}]
      return [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
    }
    set s [expr {$s - $leg}]
  }
  return [lrange $points end-1 end]
}

# Distance along a path to the point of it nearest to (x, y).
proc trunk::position {points x y} {
  set best 1e9
  set best_s 0.0
  set s 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set px [expr {min(max($x, min($x0, $x1)), max($x0, $x1))}]
    set py [expr {min(max($y, min($y0, $y1)), max($y0, $y1))}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best} {
      set best $distance
      set best_s [expr {$s + abs($px - $x0) + abs($py - $y0)}]
    }
    set s [expr {$s + $leg}]
  }
  return $best_s
}

# Repeaters evenly along a path from the driver of net, at most step um
# apart; with start 0 the first one stands at the path's start. Returns the
# nets with the span of the path that each drives.
proc trunk::run {name points net start} {
  variable step
  variable cell
  set total [length $points]
  set count [expr {max(1, int(ceil($total / $step)))}]
  set spacing [expr {$total / $count}]
  set spans {}
  if {$start} {
    lappend spans [list $net 0.0 $spacing]
  }
  for {set k $start} {$k < $count} {incr k} {
    lassign [point_at $points [expr {$k * $spacing}]] x y
    set net [buffer ${name}_$k $cell $x $y $net]
    lappend spans [list $net [expr {$k * $spacing}] [expr {($k + 1) * $spacing}]]
  }
  return $spans
}

# The net of a run that passes nearest to (x, y).
proc trunk::net_near {points spans x y} {
  set s [position $points $x $y]
  foreach span $spans {
    lassign $span net s0 s1
    if {$s <= $s1 + 1e-6} {
      return $net
    }
  }
  return [lindex $spans end 0]
}

# Moves a clock pin to another net; the synchronizers' dont_touch is
# lifted for the move alone.
proc trunk::move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  $inst setDoNotTouch $held
}

# ----------------------------------------------------------------------------
# Clock pin, partitions and register sinks
# ----------------------------------------------------------------------------
set trunk::port [$trunk::block findBTerm core_clk]
if {$trunk::port eq "NULL"} {
  utl::error FLW 872 "no port core_clk"
}
set trunk::clock_net [$trunk::port getNet]
set box [$trunk::port getBBox]
set trunk::pin_x [trunk::um [expr {([$box xMin] + [$box xMax]) / 2}]]
set trunk::pin_y [trunk::um [expr {([$box yMin] + [$box yMax]) / 2}]]

set trunk::partitions {}
set trunk::sinks {}
foreach iterm [$trunk::clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend trunk::partitions $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend trunk::sinks $iterm
  }
}
if {[llength $trunk::partitions] != 8} {
  utl::error FLW 873 "[llength $trunk::partitions] partition clock pins on core_clk, not 8"
}

# Pin position (um)
proc trunk::pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [trunk::um $x] [trunk::um $y]]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# A root buffer just east of the pins' keep-out and the port buffers'
# column drives the stem along the walker strip, level with the pin, to its
# east edge, beside the arbiter, where the runs part. At the pin itself the
# root buffer took the escapes of 29 walker pins beside it (trial D6).
# The south run goes down that edge, turns east under the south row's pins
# and ends at the far bank of the leg. The rise goes up the same edge to
# channel 2, where the middle run turns east under the middle row's pins
# and the north run goes on up to the north strip and east under the north
# row's pins. Runs lie in the rows that the halo leaves beside the
# partitions' clock pins. The link hub's feed climbs from the south run
# over bank 6 on M7, with a repeater in the first rows above the south leg;
# fed from the middle run it took the notch strip's east end, the top's
# tightest area (runs N5 to N9).
set trunk::edge_x   [expr {$plan::walker_strip - $::env(RNC_ROWS_HALO_X) - 2.0}]
set trunk::start_x  [expr {$trunk::pin_x + $plan::pin_escape + $plan::buffer_column + 2.0}]
if {$trunk::edge_x < $trunk::start_x + 10.0} {
  utl::error FLW 875 [format "walker strip's east edge %.1f um too near the clock pin" $trunk::edge_x]
}
set trunk::south_y  [expr {[lindex $plan::row_y 0] - $::env(RNC_ROWS_HALO) - 1.0}]
set trunk::middle_y [expr {[lindex $plan::row_y 1] + $plan::bank_h + $plan::channel_2 / 2.0}]
set trunk::north_y  [expr {[lindex $plan::row_y 2] + $plan::bank_h + $::env(RNC_ROWS_HALO) + 1.0}]

array unset trunk::row_pins
foreach iterm $trunk::partitions {
  lassign [trunk::pin_xy $iterm] x y
  set row [expr {$y < [lindex $plan::row_y 1] ? "south" : ($y < [lindex $plan::row_y 2] ? "middle" : "north")}]
  lappend trunk::row_pins($row) [list $x $iterm]
}

foreach row {south middle north} {
  if {![info exists trunk::row_pins($row)]} {
    utl::error FLW 876 "no partition clock pin in the $row row"
  }
}

proc trunk::far_x {row} {
  return [tcl::mathfunc::max {*}[lmap pin $trunk::row_pins($row) {lindex $pin 0}]]
}

# The register sinks leave the port's net first; the partitions follow
# when their run is built.
foreach iterm $trunk::sinks {
  trunk::move_pin $iterm NULL
}

# Register sinks by region: the link hub east of the partition columns and
# above the south leg, the walker strip, the south strip under each
# partition of the south row (the lanes' select registers and the banks'
# reset registers), and the rest.
array unset trunk::members
foreach iterm $trunk::sinks {
  lassign [trunk::pin_xy $iterm] x y
  if {$x > [lindex $plan::column_x 1] + $plan::bank_w && $y > [lindex $plan::row_y 0] + $plan::bank_h} {
    lappend trunk::members(hub) $iterm
  } elseif {$x < $plan::walker_strip} {
    lappend trunk::members(walker) $iterm
  } elseif {$y < [lindex $plan::row_y 0]} {
    set nearest ""
    set best 1e9
    foreach pin $trunk::row_pins(south) {
      lassign $pin pin_x pin_iterm
      if {abs($x - $pin_x) < $best} {
        set best [expr {abs($x - $pin_x)}]
        set nearest [[$pin_iterm getInst] getName]
      }
    }
    lappend trunk::members(strip_$nearest) $iterm
  } else {
    lappend trunk::members(other) $iterm
  }
}
foreach group {walker hub} {
  if {![info exists trunk::members($group)]} {
    utl::error FLW 874 "no $group registers on core_clk"
  }
}

proc trunk::centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [trunk::pin_xy $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# The hub's tap stands at the middle of its registers, kept inside the
# notch strip where that falls in the notch, and each tap of the south
# strip at the middle of its registers. The few registers elsewhere join
# the nearest tap.
array unset trunk::tap_xy
foreach group [array names trunk::members] {
  if {$group ne "other"} {
    set trunk::tap_xy($group) [trunk::centroid $trunk::members($group)]
  }
}
lassign $trunk::tap_xy(hub) hub_x hub_y
if {$hub_x > $plan::notch_x - 2.0 && $hub_y > $plan::notch_y} {
  set hub_x [expr {$plan::notch_x - 2.0}]
  set trunk::tap_xy(hub) [list $hub_x $hub_y]
}
if {[info exists trunk::members(other)]} {
  foreach iterm $trunk::members(other) {
    lassign [trunk::pin_xy $iterm] x y
    set nearest ""
    set best 1e9
    foreach group [array names trunk::tap_xy] {
      lassign $trunk::tap_xy($group) tap_x tap_y
      set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $group
      }
    }
    lappend trunk::members($nearest) $iterm
  }
}

array unset trunk::path
array unset trunk::spans
set stem [trunk::buffer clock_trunk_root $trunk::cell $trunk::start_x $trunk::pin_y $trunk::clock_net]
set trunk::path(south) [list $trunk::edge_x $trunk::pin_y $trunk::edge_x $trunk::south_y \
  [trunk::far_x south] $trunk::south_y]
set trunk::spans(south) [trunk::run clock_trunk_south $trunk::path(south) $stem 0]

set trunk::path(rise) [list $trunk::edge_x $trunk::pin_y $trunk::edge_x $trunk::middle_y]
set trunk::spans(rise) [trunk::run clock_trunk_rise $trunk::path(rise) $stem 0]
set rise_end [lindex $trunk::spans(rise) end 0]

set trunk::path(middle) [list $trunk::edge_x $trunk::middle_y [trunk::far_x middle] $trunk::middle_y]
set trunk::spans(middle) [trunk::run clock_trunk_middle $trunk::path(middle) $rise_end 0]
set trunk::path(north) [list $trunk::edge_x $trunk::middle_y $trunk::edge_x $trunk::north_y \
  [trunk::far_x north] $trunk::north_y]
set trunk::spans(north) [trunk::run clock_trunk_north $trunk::path(north) $rise_end 0]

set climb_y [expr {[lindex $plan::link_y 0] + $::env(RNC_ROWS_HALO) + 1.0}]
set climb_net [trunk::net_near $trunk::path(south) $trunk::spans(south) $hub_x $trunk::south_y]
set climb_net [trunk::buffer clock_trunk_climb_0 $trunk::cell $hub_x $trunk::south_y $climb_net]
set climb_net [trunk::buffer clock_trunk_climb_1 $trunk::cell $hub_x $climb_y $climb_net]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition's clock pin gets a tap beside it on the run below, so that
# the pin sees a sharp edge, on which the partition's own insertion delay
# is least, and so that the pin's load stays off the run. The balance after
# the tree puts delay cells ahead of the taps of the nearer partitions.
foreach row {south middle north} {
  set y [dict get [list south $trunk::south_y middle $trunk::middle_y north $trunk::north_y] $row]
  foreach pin $trunk::row_pins($row) {
    lassign $pin x iterm
    set name [[$iterm getInst] getName]
    set net [trunk::net_near $trunk::path($row) $trunk::spans($row) $x $y]
    set tap_net [trunk::buffer ${name}_clock_tap $::env(RNC_PARTITION_TAP_CELL) $x $y $net]
    trunk::move_pin $iterm $tap_net
    lappend trunk::taps [list $name partition ${name}_clock_tap [list $iterm]]
  }
}

# ----------------------------------------------------------------------------
# Register taps
# ----------------------------------------------------------------------------
# The tree builder builds the trees below the walker strip's tap, fed from
# the stem, the link hub's, at the end of its climb, and each tap of the
# south strip, fed from the south run above it. The balance after the tree
# puts delay cells ahead of each tap.
set trunk::tap_nets {}
foreach name [lsort [array names trunk::tap_xy]] {
  lassign $trunk::tap_xy($name) x y
  switch -glob $name {
    walker  { set feed $stem }
    hub     { set feed $climb_net }
    strip_* { set feed [trunk::net_near $trunk::path(south) $trunk::spans(south) $x $trunk::south_y] }
  }
  set tap_net [trunk::buffer clock_tap_$name $::env(RNC_TAP_CELL) $x $y $feed]
  foreach iterm $trunk::members($name) {
    trunk::move_pin $iterm $tap_net
  }
  lappend trunk::tap_nets [$tap_net getName]
  lappend trunk::report [format "tap %-16s %5d sinks, at (%6.1f, %6.1f)" $name [llength $trunk::members($name)] $x $y]
}

# ----------------------------------------------------------------------------
# Rule, placement and the tree builder's nets
# ----------------------------------------------------------------------------
# Trunk nets get double spacing, as the tree builder gives its own upper
# levels. The trunk cells are legalized and fixed, so that neither the
# tree builder nor repair moves them.
global_connect
create_ndr -name clock_trunk -spacing *2
foreach inst $trunk::built {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[lsearch -exact $trunk::tap_nets [$net getName]] < 0} {
        assign_ndr -ndr clock_trunk -net [$net getName]
      }
    }
  }
}
detailed_placement
foreach inst $trunk::built {
  $inst setPlacementStatus FIRM
}

# The tree builder builds first below every clock gate, and then below the
# register taps and link_clk's pin, so that it balances each tap's tree
# with the time behind the gates already built. Built in one pass, the
# gated branches of trial D3 came up to 160 ps later than the registers
# on the taps. It leaves the trunk as it is.
set gated_nets {}
foreach inst [$trunk::block getInsts] {
  if {[string match $::env(RNC_CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend gated_nets [[$iterm getNet] getName]
      }
    }
  }
}
set_dont_use $::env(DONT_USE_CELLS)
if {[llength $gated_nets]} {
  clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets
}
set clock_nets $trunk::tap_nets
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$trunk::block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne $trunk::clock_net} {
      lappend clock_nets [[$bterm getNet] getName]
    }
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_nets]]

set report [open $::env(REPORTS_DIR)/clock_trunk.txt w]
puts $report [format "core_clk pin (%.1f, %.1f); stem %.1f um, runs south %.1f um, rise %.1f um, middle %.1f um, north %.1f um, climb %.1f um" \
  $trunk::pin_x $trunk::pin_y [expr {$trunk::edge_x - $trunk::start_x}] [trunk::length $trunk::path(south)] [trunk::length $trunk::path(rise)] \
  [trunk::length $trunk::path(middle)] [trunk::length $trunk::path(north)] [expr {$hub_y - $trunk::south_y}]]
foreach line $trunk::report {
  puts $report $line
}
puts $report "tree builder nets: [llength $gated_nets] behind clock gates, then [llength $clock_nets]"
close $report
