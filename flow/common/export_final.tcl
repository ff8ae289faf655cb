# ============================================================================
# export_final.tcl : SPEF of the routed level for each corner
# ============================================================================

read_db $::env(DESIGN_ODB)

# The platform's extraction rules hold one model, so each corner's SPEF is
# the same extraction under the corner's name.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $::env(SPEF_CORNERS) {
  write_spef $::env(OUT_PREFIX)_$corner.spef
}
