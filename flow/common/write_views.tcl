# ============================================================================
# write_views.tcl : abstract LEF and one corner's timing model
# ============================================================================

# One corner for each session: with several loaded, the fast model would get
# the slow clock-to-output and hide hold misses at the parent. The
# constraints are read with RNC_NO_DRIVERS set, so that no driving cell is
# counted into every arc.
set corner $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(DESIGN_ODB)

# A routed level is timed through its built tree on its extracted wires, a
# placed one with ideal clocks on estimated wires.
if {[info exists ::env(DESIGN_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(DESIGN_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(DESIGN_SPEF)
} else {
  read_sdc $::env(DESIGN_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set prefix $::env(VIEW_PREFIX)
write_timing_model -library_name ${::env(VIEW_CELL)}_$corner -cell_name $::env(VIEW_CELL) ${prefix}_$corner.lib
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $prefix.lef
}
