# ============================================================================
# write_mode_sdc.tcl : one mode's constraints resolved on a routed level
# ============================================================================

foreach library $::env(VIEW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(DESIGN_ODB)
read_spef $::env(DESIGN_SPEF)

# The port budgets are set against the mean clock arrival at the level's
# registers, which is found on the built tree with its extracted wires. The
# file written here names the chosen reference pins, so it needs neither the
# helper that chose them nor the project's environment.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
write_sdc -no_timestamp $::env(SDC_OUT)
