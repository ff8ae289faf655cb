# ============================================================================
# fill_taps.tcl : fill taps of the middle row in the north strip
# ============================================================================

source $::env(RNC_FLOW_DIR)/geometry.tcl

# The fill reaches the middle row from the north strip, down M7 over the
# north row, since channel 2 cannot take it beside the middle row's own
# buses (doc/floorplan.rst, section 5.3). Left to repair, the buffer tree of
# each fill bit joined the two middle-row pins along channel 2. So each fill
# bit gets one tap in the north strip over each column, at the x of its
# pins, which drives the north and middle rows' pins of that column, and
# the tap and its net are held. The north row's pin stands straight above
# the middle row's, so the held net is one vertical wire of 88 um.
set plan::tap_cell BUFx4f_ASAP7_75t_L
set plan::tap_y [expr {[lindex $plan::row_y 2] + $plan::bank_h + $::env(RNC_ROWS_HALO) + 1.0}]
set taps 0
foreach {middle north column} {2 4 a 3 5 b} {
  foreach pin [get_pins -of_objects [get_cells u_bank$north] -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {![regexp {^fill_(node|index|gen|ptr)\[} $name]} {
      continue
    }
    set partner [get_pins u_bank$middle/$name]
    set net [get_nets -of_objects $pin]
    if {[get_full_name [get_nets -of_objects $partner]] ne [get_full_name $net]} {
      utl::error FLW 862 "u_bank$north/$name and u_bank$middle/$name are not on one net"
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $plan::dbu}]
    set tap [insert_buffer -buffer_cell $plan::tap_cell -load_pins [list $pin $partner] \
      -location [list $x $plan::tap_y] -buffer_name fill_tap_$column]
    set tap_name [get_full_name $tap]
    [sta::sta_to_db_inst $tap] setDoNotTouch 1
    [sta::sta_to_db_net [get_nets -of_objects [get_pins $tap_name/Y]]] setDoNotTouch 1
    incr taps
  }
}
if {$taps != 2 * 299} {
  utl::error FLW 863 "built $taps fill taps, expected [expr {2 * 299}]"
}
puts "Row crossings: $taps fill taps in the north strip"
