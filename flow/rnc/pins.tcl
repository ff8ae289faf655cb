# ============================================================================
# pins.tcl : walker pins on the west edge, link pins on the notch
# ============================================================================

source $::env(RNC_FLOW_DIR)/geometry.tcl

namespace eval pins {
  variable block [ord::get_db_block]
  variable track 0.048
  variable first 0.012
  variable step  [expr {3 * 0.048}]
  # walker pins on every other M4 track
  variable walker_step [expr {2 * 0.048}]
}

# Bits of a port vector by name; each bit is a bus index, since the
# netlist flattens the packed walker arrays.
proc pins::bits {name} {
  variable block
  set found {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $bterm_name]
    }
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
      lappend found [list $index $bterm_name]
    }
  }
  if {![llength $found]} {
    utl::error FLW 821 "no port $name"
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# Bits of walker port p out of a packed vector of width bits a port.
proc pins::port_slice {name port width} {
  return [lrange [bits $name] [expr {$port * $width}] [expr {($port + 1) * $width - 1}]]
}

proc pins::on_track {value} {
  variable track
  variable first
  return [expr {$first + round(($value - $first) / $track) * $track}]
}

# A run of pins along a vertical edge (x fixed) upwards from y, on M4.
proc pins::up {names x y {step ""}} {
  if {$step eq ""} {
    set step $pins::step
  }
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x [on_track $y]] -pin_size {0.288 0.024}
    set y [expr {$y + $step}]
  }
  return $y
}

# A run of pins along a horizontal edge (y fixed) eastwards from x, on M5.
proc pins::east {names x y {step ""}} {
  if {$step eq ""} {
    set step $pins::step
  }
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [on_track $x] $y] -pin_size {0.024 0.288}
    set x [expr {$x + $step}]
  }
  return $x
}

# ----------------------------------------------------------------------------
# Walker ports, west edge
# ----------------------------------------------------------------------------
# The four lanes run west in the south strip and climb the walker strip, so
# the ports stand one above the other from the south row's edge, port 0
# lowest and each port's response below its request. The corner below is
# left to the lanes' turn. The core clock and reset enter between ports 1
# and 2.
set placed 0
set y [expr {$plan::south + 1.0}]
foreach port {0 1 2 3} {
  set names [concat \
    [pins::port_slice walker_rsp_node  $port 256] \
    [pins::port_slice walker_rsp_tag   $port 16] \
    [pins::port_slice walker_rsp_valid $port 1] \
    [pins::port_slice walker_rsp_ready $port 1] \
    [pins::port_slice walker_req_valid $port 1] \
    [pins::port_slice walker_req_ready $port 1] \
    [pins::port_slice walker_req_ptr   $port 36] \
    [pins::port_slice walker_req_tag   $port 16]]
  set y [pins::up $names 0.0 $y $pins::walker_step]
  incr placed [llength $names]
  if {$port == 1} {
    set y [pins::up {core_clk core_rst_n} 0.0 [expr {$y + 1.0}]]
    set y [expr {$y + 1.0}]
    incr placed 2
  }
}
set walker_top $y

# ----------------------------------------------------------------------------
# Link ports, inner edges of the notch
# ----------------------------------------------------------------------------
# Inbound flits on the notch's south edge and outbound flits on its west
# edge, both from the inner corner, where the link hub meets the notch strip.
# The notch is outside the die, so each pin stands wholly inside the edge,
# half its length in from it; centred on the edge, 134 pins touched the
# notch in the detailed route of run V6. Both runs start 20 um from the
# inner corner, where the fill rises and the misses descend the notch
# strip; 2 um from it they left 270 violations in run W2.
set inset 0.144
set names [concat link_clk link_rst_n link_in_valid link_in_ready [pins::bits link_in_flit]]
pins::east $names [expr {$plan::notch_x + 20.0}] [expr {$plan::notch_y - $inset}]
incr placed [llength $names]

set names [concat link_out_valid link_out_ready [pins::bits link_out_flit]]
pins::up $names [expr {$plan::notch_x - $inset}] [expr {$plan::notch_y + 20.0}]
incr placed [llength $names]

# ----------------------------------------------------------------------------
# Test ports, south edge under the walker strip
# ----------------------------------------------------------------------------
# Midway along the strip and on every sixth M5 track. From the strip's
# corner, beside port 0's pins and their buffers, the routed ECO left
# scan_out or test_mode short of its port in runs C8, D3, D4 and D7.
set names [concat scan_en test_mode [pins::bits scan_in] [pins::bits scan_out]]
pins::east $names [expr {$plan::walker_strip / 2.0}] 0.0 [expr {6 * $pins::track}]
incr placed [llength $names]

# ----------------------------------------------------------------------------
# Pin escape along the west edge
# ----------------------------------------------------------------------------
# The walker pins stand on every other M4 track, and the port queues stood
# against them; their escapes crossed the queues' pins in run W2. Global
# placement puts no cell within 4 um of the edge along the ports. The
# blockage is soft, since the endcaps and the fixed reset cells stand
# under it.
set y0 [expr {$plan::south - 2.0}]
set y1 [expr {$walker_top + 2.0}]
set keep_out [odb::dbBlockage_create $pins::block 0 [expr {round($y0 * $plan::dbu)}] \
  [expr {round($plan::pin_escape * $plan::dbu)}] [expr {round($y1 * $plan::dbu)}]]
$keep_out setSoft

set unplaced {}
foreach bterm [$pins::block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 822 "[llength $unplaced] pins have no place, such as [lrange $unplaced 0 4]"
}
puts "Pins: $placed placed"
