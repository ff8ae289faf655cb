# ============================================================================
# row_crossings.tcl : upper rows' responses left unbuffered
# ============================================================================

source $::env(RNC_FLOW_DIR)/geometry.tcl
source $::env(RNC_FLOW_DIR)/wire_rc.tcl

# The responses of the middle and north rows run on M7 straight down over
# the rows below them to the lane gates in the south strip. No row lies
# between their ends, so a repeater that repair put on the way would be
# legalized into the walker or notch strip, 60 um to the side, and pull
# the wire along a channel. The partition's output drives the 260 um of M7
# and the four lane gates within its load limit, so these nets are kept
# from repair. The port valids gate every bit of a lane and get their
# buffer trees from repair.
set kept 0
foreach bank {2 3 4 5} {
  foreach pin [get_pins -of_objects [get_cells u_bank$bank] -filter "direction == output"] {
    if {![regexp {^rsp_(node|tag|retry)} [get_property $pin lib_pin_name]]} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    $net setDoNotTouch 1
    incr kept
  }
}
if {$kept != 4 * 273} {
  utl::error FLW 861 "kept $kept response nets of the upper rows, expected [expr {4 * 273}]"
}
puts "Row crossings: $kept response nets kept from repair"
