# ============================================================================
# bus_routes.tcl : via-point buffers that keep buses out of channel 1
# ============================================================================

source $::env(RNC_FLOW_DIR)/geometry.tcl

# The router takes the shortest way for every bus, and in the trial route of
# run T8 that was channel 1 for the slots of banks 6 and 7 and for the fill
# and misses of the middle row, some 230 wires over lane 1 in a channel of 420
# usable tracks. Each of those wires gets buffers at fixed points of the
# way that the wire plan gives it, before design repair, so that repair
# buffers the legs between them and the router follows them. The buffers
# are kept from removal and resizing.
namespace eval routes {
  variable block [ord::get_db_block]
  variable cell  BUFx4f_ASAP7_75t_L
  variable buffers {}
}

proc routes::pins {bank direction patterns} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells u_bank$bank] -filter "direction == $direction"] {
    set name [get_property $pin lib_pin_name]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $pin
        break
      }
    }
  }
  if {![llength $found]} {
    utl::error FLW 851 "no $direction pins $patterns on u_bank$bank"
  }
  return $found
}

proc routes::pin_x {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $plan::dbu}]
}

proc routes::held {inst} {
  variable buffers
  lappend buffers [get_full_name $inst]
  return $inst
}

# A buffer at (x, y) in front of a load pin, or behind the driver of an
# output pin's net.
proc routes::before {pin x y} {
  variable cell
  return [held [insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] -buffer_name via]]
}

proc routes::after {pin x y} {
  variable cell
  set net [get_nets -of_objects $pin]
  return [held [insert_buffer -buffer_cell $cell -net $net -location [list $x $y] -buffer_name via]]
}

# ----------------------------------------------------------------------------
# Fill and misses of the middle row over the south row
# ----------------------------------------------------------------------------
# The middle row's pins stand exactly above the same pins of the south row,
# so each of its fill and miss wires leaves the south strip under the south
# row's pin of the same bit and rises straight over it on M7.
set routes::south_y [expr {$plan::south - $::env(RNC_ROWS_HALO) - 1.5}]
foreach bank {2 3} {
  foreach pin [routes::pins $bank input {fill_* miss_ready}] {
    routes::before $pin [routes::pin_x $pin] $routes::south_y
  }
  foreach pin [routes::pins $bank output {miss_*}] {
    routes::after $pin [routes::pin_x $pin] $routes::south_y
  }
}

# ----------------------------------------------------------------------------
# Slots of banks 6 and 7 along channel 2
# ----------------------------------------------------------------------------
# Each slot wire leaves the walker strip at channel 2, runs east along it to
# the notch strip, and down that strip to the link hub above bank 6, where
# the pins of banks 6 and 7 face. Channel 2 carries lane 2 and the misses of
# the north row, and has room for both slot buses.
set routes::west_x   [expr {$plan::walker_strip - $::env(RNC_ROWS_HALO) - 3.0}]
set routes::east_x   [expr {$plan::notch_x - $plan::notch_strip / 2}]
set routes::lane_y   [lindex $plan::corridor_y 2]
set routes::hub_y    [expr {[lindex $plan::row_y 0] + $plan::bank_h + $::env(RNC_ROWS_HALO) + 8.0}]
set index 0
foreach bank {6 7} {
  foreach pin [routes::pins $bank input {req_* own_grant}] {
    set spread [expr {($index % 16 - 8) * 0.6}]
    set hub  [routes::before $pin [expr {$routes::east_x + $spread}] $routes::hub_y]
    set east [routes::before [get_pins [get_full_name $hub]/A] [expr {$routes::east_x + $spread}] \
      [expr {$routes::lane_y + $spread / 2}]]
    routes::before [get_pins [get_full_name $east]/A] $routes::west_x [expr {$routes::lane_y + $spread}]
    incr index
  }
}

# held only once every chain is built, since a held buffer takes no other
# buffer in front of it
foreach name $routes::buffers {
  [$routes::block findInst $name] setDoNotTouch 1
}
puts "Bus routes: [llength $routes::buffers] via-point buffers"

# ----------------------------------------------------------------------------
# Channels beside the rows closed to repeaters
# ----------------------------------------------------------------------------
# Repeaters of the wires that cross a row stood halfway up the column and
# leg channels beside it, and the wires climbed in the channel to them. The
# free sites of those channels are blocked, row by row between the fixed
# endcaps and taps, so that repair and legalization put the repeaters at
# the ends of the climb.
set routes::channels {}
set x0 [expr {[lindex $plan::column_x 0] + $plan::bank_w}]
lappend routes::channels [list $x0 [lindex $plan::row_y 0] [lindex $plan::column_x 1] \
  [expr {[lindex $plan::row_y 2] + $plan::bank_h}]]
foreach x [list [expr {[lindex $plan::column_x 1] + $plan::bank_w}] [expr {[lindex $plan::south_x 0] + $plan::bank_w}]] \
        x_end $plan::south_x {
  lappend routes::channels [list $x [lindex $plan::row_y 0] $x_end [expr {[lindex $plan::row_y 0] + $plan::bank_h}]]
}
set routes::fixed {}
foreach inst [$routes::block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend routes::fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set routes::closed 0
foreach channel $routes::channels {
  lassign [lmap value $channel {expr {round($value * $plan::dbu)}}] cx0 cy0 cx1 cy1
  foreach row [$routes::block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$y0 < $cy0 || $y1 > $cy1 || [$box xMax] <= $cx0 || [$box xMin] >= $cx1} {
      continue
    }
    set x [expr {max($cx0, [$box xMin])}]
    set end [expr {min($cx1, [$box xMax])}]
    set taken [lsort -integer -index 0 [lsearch -all -inline -exact -index 1 \
      [lmap cell $routes::fixed {expr {[lindex $cell 1] < $y1 && [lindex $cell 3] > $y0 && [lindex $cell 2] > $x && [lindex $cell 0] < $end ? $cell : [list 0 -1 0 0]}}] $y0]]
    foreach cell [concat $taken [list [list $end $y0 $end $y1]]] {
      if {[lindex $cell 0] > $x} {
        odb::dbBlockage_create $routes::block $x $y0 [lindex $cell 0] $y1
        incr routes::closed
      }
      set x [expr {max($x, [lindex $cell 2])}]
    }
  }
}
puts "Bus routes: $routes::closed blockages close the column and leg channels"
