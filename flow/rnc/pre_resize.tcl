# ============================================================================
# pre_resize.tcl : ahead of the design repair after global placement
# ============================================================================

# The top's repair settings, where the tools name them
if {[info exists ::env(RNC_REPAIR_SETTINGS)]} {
  source $::env(RNC_REPAIR_SETTINGS)
}

# The upper rows' responses are kept from repair.
source $::env(RNC_FLOW_DIR)/row_crossings.tcl

# test_mode is held by case analysis in both of the flow's modes, and a net
# under case analysis keeps all its loads in design repair: in run W3 it
# reached the eight partitions and the reset bypasses unbuffered, with a
# slew of 5.7 ns. It is freed for this repair, which builds its buffer
# tree, and the constraints hold it again when the flow reads them next.
unset_case_analysis [get_ports test_mode]
