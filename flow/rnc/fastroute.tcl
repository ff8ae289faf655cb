# ============================================================================
# fastroute.tcl : routing layers and capacity of the top
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity is counted once: the router removes the supply straps, M2 loses
# its pin access in the cell rows and every layer above it the via stacks
# of the wires that turn into it. No other derate is applied, because the
# wire plan keeps each corridor's load below 60% or 75% of this capacity.
set_global_routing_layer_adjustment M2 $::env(RNC_PIN_ACCESS)
foreach layer {M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer $::env(RNC_CLIMB_VIAS)
}
