# ============================================================================
# row_crossings.tcl : upper rows' responses: relays in channel 2, landing buffers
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

# Below the rows, each response of the middle and north rows fans out to
# the four lanes' gates, which stand up to 50 um to the side of the point
# where its M7 wire reaches the south strip. Routed, that part runs on M2 to
# M6 through a via at every turn: sign-off read 5.0 kOhm on bank 3's
# rsp_node[192], 2.8 kOhm of it below the south row, and a slew of 368 ps at
# its lane gates (run C1). So each of these responses ends in a landing
# buffer in the south strip, at the x of its M7 wire and the height of its
# lane gates, which drives the gates over the short part. The wire over the
# rows then carries one input pin. The landing buffer and its input net are
# held; its output net, all in the south strip, is left to repair.
set plan::landing_cell BUFx4f_ASAP7_75t_L
set plan::landing_top [expr {$plan::south - $::env(RNC_ROWS_HALO) - 1.0}]

# Mean height of a net's loads (um), kept in the south strip below its
# pin rows' halo.
proc plan::landing_y {net} {
  set sum 0.0
  set count 0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0 / $plan::dbu}]
    incr count
  }
  if {!$count} {
    utl::error FLW 865 "response net [get_full_name $net] has no load"
  }
  return [expr {min($sum / $count, $plan::landing_top)}]
}

# A held landing buffer on every load of a net, at x and y (um).
proc plan::land {net bank x y} {
  set landing [insert_buffer -buffer_cell $plan::landing_cell -net $net \
    -location [list $x $y] -buffer_name rsp_landing_$bank -net_name rsp_landing_$bank]
  set name [get_full_name $landing]
  [sta::sta_to_db_inst $landing] setDoNotTouch 1
  [sta::sta_to_db_net [get_nets -of_objects [get_pins $name/A]]] setDoNotTouch 1
}

set kept 0
set relays 0
set landings 0
foreach bank {2 3 4 5} {
  foreach pin [get_pins -of_objects [get_cells u_bank$bank] -filter "direction == output"] {
    if {![regexp {^rsp_(node|tag|retry)} [get_property $pin lib_pin_name]]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $plan::dbu}]
    set y [plan::landing_y $net]
    incr kept
    if {$bank >= 4} {
      set relay [insert_buffer -buffer_cell $plan::relay_cell -net $net \
        -location [list $x $plan::relay_y] -buffer_name rsp_relay_$bank -net_name rsp_relay_$bank]
      set net [get_nets -of_objects [get_pins [get_full_name $relay]/Y]]
      incr relays
    }
    plan::land $net $bank $x $y
    incr landings
    if {$bank >= 4} {
      [sta::sta_to_db_inst $relay] setDoNotTouch 1
    }
    [sta::sta_to_db_net [get_nets -of_objects $pin]] setDoNotTouch 1
  }
}
if {$kept != 4 * 273 || $relays != 2 * 273 || $landings != 4 * 273} {
  utl::error FLW 861 "kept $kept response nets of the upper rows, built $relays relays and\
    $landings landing buffers, expected [expr {4 * 273}], [expr {2 * 273}] and [expr {4 * 273}]"
}
puts "Row crossings: $kept response nets kept from repair, $relays relays in channel 2,\
  $landings landing buffers in the south strip"
