# ============================================================================
# routed_repair.tcl : repair of a routed design, the tool's own command
# ============================================================================
#
# Sourced by flow/rnc/eco.tcl with the design, both corners, the constraints
# and the barred cells loaded. Each round repairs setup, hold, slew and
# load on extracted parasitics, routes the changed nets, extracts again and
# is undone unless it gains, with the top's repair settings.
source [file join [file dirname [info script]] repair_settings.tcl]

# On the routed top, repairs leave out the tool's cures of nets that
# neighbours throw, which sign-off does not time. In a test of this ECO on
# run W6 they took 16,956 buffers for 3,402 slew misses, and 176 without
# them. Earlier in the flow they stay: without them in run W8, the port
# valids' long nets kept their slow edges, and setup fell from -31 ps to
# -203 ps ahead of the ECO.
set_signoff_parts -noise_cures 0
repair_routed_timing \
  -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules" \
  -route_args "-droute_end_iter 30"
