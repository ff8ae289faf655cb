# ============================================================================
# pre_global_route.tcl : pin-edge strips over the SRAMs kept for M5 and M6
# ============================================================================

# Between an SRAM and the pin edge lies a strip of about 0.3 um, with a few
# M4 and M2 tracks. Node nets whose pins stand over the SRAM took it as a
# short cut to the data channel and overflowed M4 at the channel's corner.
# Below M5 the strip is closed, so those nets run over the SRAM on M5 and M6,
# which have room. The stock flow removes the obstructions before the final
# DEF is written.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set reach [expr {[$block getDbUnitsPerMicron]}]
set closed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {$::env(PIN_EDGE) eq "north" && [$core yMax] - [$box yMax] < $reach} {
    set strip [list [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
  } elseif {$::env(PIN_EDGE) eq "south" && [$box yMin] - [$core yMin] < $reach} {
    set strip [list [$box xMin] [$die yMin] [$box xMax] [$box yMin]]
  } else {
    continue
  }
  foreach name {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $name] {*}$strip
  }
  incr closed
}
puts "Pin-edge strips closed below M5 over $closed SRAMs"

# Over the SRAMs only M5 and M6 route, and no pin is reached there, so the
# platform's reserve of 25% of their tracks for pin access is cut to 5%.
# The node nets of the near quarters cross the SRAMs' corner at the channel
# on M6, where one gcell edge was one track over a reserve of 15% in early
# runs and two tracks over it in run B13. With the SRAM clock gates, one M5
# edge at the same corner was one track over a reserve of 10%.
set_global_routing_layer_adjustment M5-M6 0.05

# The repair after global routing follows. The global route leaves clock
# wires lower than the router will put them, so the estimate is taken with
# the extraction rules where the tools name them.
if {[info exists ::env(RNC_ROUTE_ESTIMATE)]} {
  source $::env(RNC_ROUTE_ESTIMATE)
}
