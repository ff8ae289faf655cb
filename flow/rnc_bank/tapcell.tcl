# ============================================================================
# tapcell.tcl : taps and endcaps, rows cut around the macros
# ============================================================================

# Taps every 25 um keep each cell within 12.5 um of one, against a 30 um rule.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
