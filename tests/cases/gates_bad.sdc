# ============================================================================
# gates_bad.sdc : constraints that name objects the bank lacks
# ============================================================================

set_false_path -from [get_ports walker_req_valid]
set_multicycle_path 2 -setup -to [get_pins u_no_such_block/*/D]
