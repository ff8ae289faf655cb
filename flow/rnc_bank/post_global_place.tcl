# ============================================================================
# post_global_place.tcl : scan chains stitched by location
# ============================================================================

source $::env(ROOT_DIR)/flow/common/scan_stitch.tcl
