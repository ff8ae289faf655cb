# ============================================================================
# regions.tcl : hub, lane segments and fill logic held in place
# ============================================================================

source $::env(RNC_FLOW_DIR)/geometry.tcl

# The port queues, the arbiter and the response lane segments are kept as
# modules through synthesis and found here by instance name. Left to
# placement, the lane gates of all eight banks gathered near the walker hub,
# and the hub itself spread along the strips towards the banks, so every
# response crossed the corridors once for each lane. Each group is held in
# a region during global placement only. Placement counts a region as taken
# for all other cells, so regions are no larger than their groups need, and
# repairs put a net's buffers in its driver's region, which strands the
# repeaters of every net that leaves one; regions_release.tcl removes them
# once the cells are placed.
namespace eval regions {
  variable block [ord::get_db_block]
  variable halo  $::env(RNC_ROWS_HALO)
  variable band  5.0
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

# Instance name patterns of port p's queues and of lane p's segments.
proc regions::port_pattern {port modules} {
  return "^g_port\\\\\\\[$port\\\\\\\]\\.(?:g_\\w+\\.)?u_($modules)/"
}

# ----------------------------------------------------------------------------
# Walker hub
# ----------------------------------------------------------------------------
# Each port's queues and slot tracker stand level with its pins and with the
# corridor of its lane, in a band of the walker strip 60 um high. The
# arbiter and the own-slot queues stand between ports 1 and 2, beside the
# core clock and reset pins. The gaps between the bands take the glue
# between the modules and the repeaters that pass through.
set regions::hub_x  [expr {$plan::walker_strip - $regions::halo}]
set regions::port_h 60.0
foreach port {0 1 2 3} {
  set y0 [expr {[lindex $plan::corridor_y $port] - $regions::port_h / 2}]
  set y0 [expr {min(max($y0, 0.0), $plan::height - $regions::port_h)}]
  regions::region port$port [list 0.0 $y0 $regions::hub_x [expr {$y0 + $regions::port_h}]] \
    [list [regions::port_pattern $port port_in|retry_queue|slot_tracker|rsp_queue]]
}

set y_middle [expr {([lindex $plan::corridor_y 1] + [lindex $plan::corridor_y 2]) / 2}]
regions::region arbiter [list 0.0 [expr {$y_middle - 15.0}] $regions::hub_x [expr {$y_middle + 15.0}]] \
  [list {^u_req_arbiter/} {^g_own\\\[\d\\\]\.u_own_queue/}]

# ----------------------------------------------------------------------------
# Fill assembler and miss arbiter
# ----------------------------------------------------------------------------
# Both stand in the south strip under the west of bank 6, not under the
# notch. From there the fill reaches banks 0 and 1 along the south strip,
# banks 2 and 3 straight up over the south row on M7 (bus_routes.tcl), and
# banks 6 and 7 up over bank 6; from the link hub its shortest way to banks
# 2 and 3 was along channel 1, which lane 1 and the slots already fill. At
# the foot of the leg channel, the fill rose in the leg channel beside the
# south row, which lane 0 of banks 6 and 7 already fills.
set x0 [expr {[lindex $plan::south_x 0] + 20.0}]
regions::region link [list $x0 0.0 [expr {$x0 + 52.0}] [expr {$plan::south - $regions::halo}]] \
  [list {^u_fill_assembler\.} {^u_miss_arbiter\.}]

# ----------------------------------------------------------------------------
# Lane segments over the two columns of the west leg
# ----------------------------------------------------------------------------
# Channel 1 holds lane 1 and the hub segments of the other lanes, where the
# three responses of a column meet, over its whole height; a channel is
# closed to other cells in any case. The other corridors hold their lane's
# near segment in a band along the pins of the row beside them.
set regions::north_edge [expr {[lindex $plan::row_y 2] + $plan::bank_h + $regions::halo}]
set regions::corridors [list \
  [list [expr {$plan::south - $regions::halo - $regions::band}] [expr {$plan::south - $regions::halo}]] \
  [list [expr {[lindex $plan::row_y 0] + $plan::bank_h + $regions::halo}] [expr {[lindex $plan::row_y 1] - $regions::halo}]] \
  [list [expr {[lindex $plan::row_y 1] + $plan::bank_h + $regions::halo}] [expr {[lindex $plan::row_y 2] - $regions::halo}]] \
  [list $regions::north_edge [expr {$regions::north_edge + $regions::band}]]]

foreach column {a b} x0 $plan::column_x {
  set x1 [expr {$x0 + $plan::bank_w}]
  foreach corridor {0 1 2 3} name [list south_$column channel1_$column channel2_$column north_$column] {
    lassign [lindex $regions::corridors $corridor] y0 y1
    set patterns [list [regions::port_pattern $corridor lane_near_$column]]
    if {$corridor == 1} {
      foreach port {0 2 3} {
        lappend patterns [regions::port_pattern $port lane_hub_$column]
      }
    }
    regions::region $name [list $x0 $y0 $x1 $y1] $patterns
  }
}

# ----------------------------------------------------------------------------
# Lane segments above banks 6 and 7
# ----------------------------------------------------------------------------
# The pins of banks 6 and 7 face the link hub, and their segments stand in a
# band along those pins.
set x0 [lindex $plan::south_x 0]
set x1 [expr {[lindex $plan::south_x 1] + $plan::bank_w}]
set y0 [expr {[lindex $plan::row_y 0] + $plan::bank_h + $regions::halo}]
regions::region leg [list $x0 $y0 $x1 [expr {$y0 + $regions::band}]] \
  [list [regions::port_pattern {\d} lane_leg]]
