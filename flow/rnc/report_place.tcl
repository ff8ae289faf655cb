# ============================================================================
# report_place.tcl : timing, congestion and a DEF of the placed top
# ============================================================================

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(PLACED_ODB)
read_sdc $::env(TOP_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(REPORT_PREFIX)

# ----------------------------------------------------------------------------
# Timing with placement wires
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out.timing.txt
report_checks -path_delay max -from [get_pins -of_objects [get_cells u_bank*] -filter "direction == output"] \
  -digits 1 >> $out.timing.txt
report_checks -path_delay max -to [get_pins -of_objects [get_cells u_bank*] -filter "direction == input"] \
  -digits 1 >> $out.timing.txt
report_worst_slack -max -digits 1 > $out.summary.txt
report_tns -digits 1 >> $out.summary.txt

# ----------------------------------------------------------------------------
# Global route of the placed design
# ----------------------------------------------------------------------------
# Routed before the clock tree and repair, only to see whether the channels
# and strips carry the buses as the wire plan counts them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.45
global_route -congestion_report_file $out.congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $out.summary.txt
report_tns -digits 1 >> $out.summary.txt

write_def $out.def
