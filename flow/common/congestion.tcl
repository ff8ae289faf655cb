# ============================================================================
# congestion.tcl : trial global route of a placed level
# ============================================================================

read_db $::env(DESIGN_ODB)
source $::env(PLATFORM_DIR)/fastroute.tcl

# A trial only: the overflow and the report of crowded tiles are read, and the
# routes are not kept.
global_route -congestion_report_file $::env(OUT_PREFIX).congestion.rpt -allow_congestion -verbose
