# ============================================================================
# row_crossings.tcl : upper rows' responses, with a relay in channel 2
# ============================================================================

source $::env(RNC_FLOW_DIR)/geometry.tcl
source $::env(RNC_FLOW_DIR)/wire_rc.tcl

# The responses of the middle and north rows run on M7 straight down over
# the rows below them to the lane gates in the south strip. A repeater that
# repair put on the way over a partition would be legalized into the walker
# or notch strip, 60 um to the side, and pull the wire along a channel
# (run V2), so these nets are kept from repair. The port valids gate every
# bit of a lane and get their buffer trees from repair.
#
# The middle row's pins face channel 2, and its responses run about 190 um
# to the lane gates. The north row's run about 290 um, and M7 is resistive:
# sign-off read 7.0 kOhm and 74 fF on such a net, and a far-end slew of up
# to 604 ps against the limit of 320 ps at the lane gates, where the middle
# row's stayed under 380 ps and 748 of the 767 pins over the limit were the
# north row's (run W12). Slew on a resistive wire grows with the square of
# its length, and no driver size changes that. Channel 2 is the only place
# with rows between a north-row pin and its lane gates, so each of the
# north row's responses gets one relay there, straight under its pin, which
# splits it into about 90 um above and 200 um below, like a middle-row
# response. The relays and both of their nets are held.
set plan::relay_cell BUFx6f_ASAP7_75t_L
set plan::relay_y [expr {[lindex $plan::row_y 1] + $plan::bank_h + $plan::channel_2 / 2.0}]
set kept 0
set relays 0
foreach bank {2 3 4 5} {
  foreach pin [get_pins -of_objects [get_cells u_bank$bank] -filter "direction == output"] {
    if {![regexp {^rsp_(node|tag|retry)} [get_property $pin lib_pin_name]]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    incr kept
    if {$bank < 4} {
      [sta::sta_to_db_net $net] setDoNotTouch 1
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $plan::dbu}]
    set relay [insert_buffer -buffer_cell $plan::relay_cell -net $net \
      -location [list $x $plan::relay_y] -buffer_name rsp_relay_$bank -net_name rsp_relay_$bank]
    set relay_name [get_full_name $relay]
    [sta::sta_to_db_inst $relay] setDoNotTouch 1
    [sta::sta_to_db_net [get_nets -of_objects [get_pins $relay_name/A]]] setDoNotTouch 1
    [sta::sta_to_db_net [get_nets -of_objects [get_pins $relay_name/Y]]] setDoNotTouch 1
    incr relays
  }
}
if {$kept != 4 * 273 || $relays != 2 * 273} {
  utl::error FLW 861 "kept $kept response nets of the upper rows and built $relays relays,\
    expected [expr {4 * 273}] and [expr {2 * 273}]"
}
puts "Row crossings: $kept response nets kept from repair, $relays relays in channel 2"
