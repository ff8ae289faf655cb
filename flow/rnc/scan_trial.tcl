# ============================================================================
# scan_trial.tcl : scan put into a copy of the placed top
# ============================================================================

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(TRIAL_ODB)
read_sdc $::env(TRIAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

source $::env(RNC_FLOW_DIR)/scan_insert.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set out $::env(TRIAL_PREFIX)
write_verilog $out.v
write_def $out.def
write_db $out.odb
