# ============================================================================
# routed_repair.tcl : repair of a routed design, the tool's own command
# ============================================================================
#
# Sourced by flow/rnc/eco.tcl with the design, both corners, the constraints
# and the barred cells loaded. Each round repairs setup, hold, slew and
# load on extracted parasitics, routes the changed nets, extracts again and
# is undone unless it gains, with the top's repair settings.
source [file join [file dirname [info script]] repair_settings.tcl]
repair_routed_timing \
  -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules" \
  -route_args "-droute_end_iter 30"
