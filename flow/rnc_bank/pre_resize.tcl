# ============================================================================
# pre_resize.tcl : slew margin of the repair after global placement
# ============================================================================

# The repair after placement keeps a smaller share of each slew limit in
# hand than the repairs after the tree and the route. With 30 % here it
# packed the rows under the pin edge between two data macros, and the
# global route overflowed one M6 edge there.
set ::env(SLEW_MARGIN) $::env(PLACE_SLEW_MARGIN)
