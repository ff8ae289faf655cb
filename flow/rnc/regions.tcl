# ============================================================================
# regions.tcl : hub, lane segments and link logic held in place
# ============================================================================

source $::env(RNC_FLOW_DIR)/geometry.tcl
source $::env(RNC_FLOW_DIR)/fill_taps.tcl

# The port queues, the arbiter and the response lane segments are kept as
# modules through synthesis and found here by instance name. Left to
# placement, the lane gates of all eight banks gathered near the walker hub
# and every response crossed the strips once for each lane. Each group is
# held in a region during global placement only. Placement counts a region
# as taken for all other cells, so regions are no larger than their groups
# need, and regions_release.tcl removes them once the cells are placed, so
# that repair may put repeaters along the nets that leave them.
namespace eval regions {
  variable block [ord::get_db_block]
  variable halo  $::env(RNC_ROWS_HALO)
  variable band  30.0
}

# A region over box (um) holding every instance whose name matches one of
# the patterns.
proc regions::region {name box patterns} {
  variable block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $plan::dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[regexp $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} {
    utl::error FLW 841 "no instances for region $name"
  }
  puts [format "Region %-10s %5d cells in (%.1f, %.1f) (%.1f, %.1f)" $name $count {*}$box]
}

# Instance name patterns of port p's modules.
proc regions::port_pattern {port modules} {
  return "^g_port\\\\\\\[$port\\\\\\\]\\.(?:g_\\w+\\.)?u_($modules)/"
}

# Lowest and highest y of the pins whose names match a pattern (um).
proc regions::pin_span {pattern} {
  variable block
  set low  1e9
  set high -1e9
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set low  [expr {min($low, [$box yMin] / double($plan::dbu))}]
    set high [expr {max($high, [$box yMax] / double($plan::dbu))}]
  }
  if {$low > $high} {
    utl::error FLW 842 "no pins $pattern"
  }
  return [list $low $high]
}

# ----------------------------------------------------------------------------
# Walker hub
# ----------------------------------------------------------------------------
# Each port's queues and slot tracker stand level with its pins, where its
# lane arrives from the south strip, in the west of the walker strip. The
# arbiter and the own-slot queues stand east of ports 1 and 2, beside the
# core clock and reset pins, in the middle of the ports' requests; level
# with channel 2 they added 155 um to every slot from port 0.
#
# The port buffers on the walker pins belong to no region, so the port
# regions start a column east of the pins' keep-out and leave it to them.
# With the regions against the keep-out the buffers stood beyond the
# regions' ends, 374 of them in the corner where the lanes turn north, and
# their wires back to the pins made it the global route's tightest area
# (runs C11 and N1 to N4).
set regions::hub_x   [expr {$plan::walker_strip - $::env(RNC_ROWS_HALO_X)}]
set regions::port_x0 [expr {$plan::pin_escape + $plan::buffer_column}]
set regions::port_x  [expr {$regions::hub_x - 20.0 + $plan::buffer_column}]
set regions::ports {}
foreach port {0 1 2 3} {
  lassign [regions::pin_span "walker_rsp_node\\\[[expr {$port * 256}]\\\]"] y0
  lassign [regions::pin_span "walker_req_tag\\\[[expr {$port * 16 + 15}]\\\]"] - y1
  lappend regions::ports [list $y0 $y1]
  regions::region port$port [list $regions::port_x0 $y0 $regions::port_x $y1] \
    [list [regions::port_pattern $port port_in|retry_queue|slot_tracker|rsp_queue]]
}

regions::region arbiter [list $regions::port_x [lindex $regions::ports 1 0] $regions::hub_x \
  [lindex $regions::ports 2 1]] [list {^u_req_arbiter/} {^g_own\\\[\d\\\]\.u_own_queue/}]

# ----------------------------------------------------------------------------
# Fill assembler and miss arbiter
# ----------------------------------------------------------------------------
# Both stand in the link hub at the notch's inner corner, beside the link
# pins. The fill leaves westwards into the notch strip for the middle and
# north rows and down over bank 6 for the south row; the misses arrive by
# the same two ways.
lassign $plan::link_y y0 y1
set x0 [expr {[lindex $plan::south_x 0] + $::env(RNC_ROWS_HALO_X)}]
regions::region link [list $x0 [expr {$y0 + $regions::halo}] [expr {$x0 + 60.0}] $y1] \
  [list {^u_fill_assembler\.} {^u_miss_arbiter\.}]

# ----------------------------------------------------------------------------
# Lane segments along the south row's pins
# ----------------------------------------------------------------------------
# Every segment of a column, whatever its lane, stands in a band of the
# south strip under that column, where the south row's response and the
# responses of the rows above arrive; the segments of banks 6 and 7 stand
# under them. In a band of 10 um their pins and the responses' via stacks
# left 17,000 violations in the detailed route of run V6, so the band takes
# 30 um of the strip.
set y1 [expr {$plan::south - $regions::halo}]
set y0 [expr {$y1 - $regions::band}]
foreach column {a b} x0 $plan::column_x {
  regions::region south_$column [list $x0 $y0 [expr {$x0 + $plan::bank_w}] $y1] \
    [list [regions::port_pattern {\d} lane_(?:near|hub)_$column]]
}
set x0 [lindex $plan::south_x 0]
set x1 [expr {[lindex $plan::south_x 1] + $plan::bank_w}]
regions::region leg [list $x0 $y0 $x1 $y1] [list [regions::port_pattern {\d} lane_leg]]

# ----------------------------------------------------------------------------
# Fill taps over each column
# ----------------------------------------------------------------------------
set y0 [expr {[lindex $plan::row_y 2] + $plan::bank_h + $regions::halo}]
foreach column {a b} x0 $plan::column_x {
  regions::region taps_$column [list $x0 $y0 [expr {$x0 + $plan::bank_w}] [expr {$y0 + 4.0}]] \
    [list "^fill_tap_$column"]
}

# Repair and setup repair price wires as wire_rc.tcl does; timing-driven
# placement is set up the same way.
source $::env(RNC_FLOW_DIR)/wire_rc.tcl
