# ============================================================================
# pins.tcl : partition pins on the edge that faces the lanes
# ============================================================================

source $::env(FLOW_DIR)/geometry.tcl

# Hooks run inside a procedure, so the settings shared with the procedures
# below live in their own namespace.
namespace eval pins {
  variable layer   $::env(PIN_LAYER)
  variable edge_y  0.0
  # Pins keep off the supply straps of pdn.tcl on the same layer.
  variable offset  $::env(PDN_STRAP_OFFSET)
  variable pitch   $::env(PDN_STRAP_PITCH)
  variable span    $::env(PDN_STRAP_SPAN)
  variable keepout 0.060
  variable track   0.048
  variable first   0.012
}
set pins::edge_y [expr {$::env(PIN_EDGE) eq "north" ? $die_height : 0.0}]

proc pins::free_track {x} {
  variable offset
  variable pitch
  variable span
  variable keepout
  variable track
  variable first
  set x [expr {$first + round(($x - $first) / $track) * $track}]
  while 1 {
    set into [expr {fmod($x - $offset + 10 * $pitch, $pitch)}]
    if {$into < $span + $keepout || $into > $pitch - $keepout} {
      set x [expr {$x + $track}]
    } else {
      return $x
    }
  }
}

proc pins::place_run {names x_start x_end step} {
  variable layer
  variable edge_y
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set needed [expr {$count * $step * 1.1}]
  if {$needed > $x_end - $x_start} {
    utl::error FLW 911 [format "%d pins need %.1f um, span is %.1f um" $count $needed [expr {$x_end - $x_start}]]
  }
  set x [expr {$x_start + ($x_end - $x_start - $needed) / 2.0}]
  foreach name $names {
    set x [free_track $x]
    place_pin -pin_name $name -layer $layer -location [list $x $edge_y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# ----------------------------------------------------------------------------
# Node buses over the data columns
# ----------------------------------------------------------------------------
# Each column holds a near and a far quarter. Its response and fill bits are
# interleaved, near quarter west of the channel and far quarter east of it.
set node_step [expr {$::env(NODE_PIN_PITCH_TRACKS) * $pins::track}]
set node_pins {}
foreach column {0 1} {
  set names {}
  foreach quarter [list $column [expr {$column + 2}]] {
    for {set bit 0} {$bit < 64} {incr bit} {
      set index [expr {64 * $quarter + $bit}]
      lappend names "rsp_node\[$index\]" "fill_node\[$index\]"
    }
  }
  set x_start [expr {$core_left + $column * ($pair_width + $back_gap)}]
  pins::place_run $names $x_start [expr {$x_start + $pair_width}] $node_step
  lappend node_pins {*}$names
}

# ----------------------------------------------------------------------------
# Control pins over the logic region
# ----------------------------------------------------------------------------
set control_step [expr {$::env(PIN_PITCH_TRACKS) * $pins::track}]
set order {core_clk core_rst_n req_* own_* rsp_valid* rsp_retry rsp_tag* fill_valid fill_ready
           fill_index* fill_gen* fill_ptr* miss_* cfg_* status_* scan_* test_mode *}
set placed [dict create]
foreach name $node_pins {
  dict set placed $name 1
}
set control_pins {}
foreach pattern $order {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [dict exists $placed $name]} {
      continue
    }
    if {[string match $pattern $name]} {
      lappend group $name
      dict set placed $name 1
    }
  }
  lappend control_pins {*}[lsort -dictionary $group]
}
pins::place_run $control_pins [expr {$data_right + 1.0}] [expr {$core_right - 1.0}] $control_step

puts "Pins: [llength $node_pins] node pins and [llength $control_pins] control pins on the $::env(PIN_EDGE) edge, layer $pins::layer"
