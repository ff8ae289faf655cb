# ==============================================================================
# rnc_bank.sdc : partition drivers, derates and port budgets
# ==============================================================================

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
# Timing views are written with RNC_NO_DRIVERS set, because a driving cell on
# the clock port would be counted into every arc of the views.
if {![info exists ::env(RNC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]
# The responses of the middle and north rows run straight down on M7 over
# the rows below them to the lane gates in the south strip, with no row on
# the way for a repeater. The partition drives them from its own pins: the
# longest, bank 4's rsp_node[100] in run W3, carries 38.4 fF of wire and
# 5.6 fF of gates. The wire itself adds about 140 ps of slew on the way,
# so the pins leave with a sharp edge, and the lane gates at the far end
# stay within the slew limit of 320 ps.
set_load 45 [get_ports rsp_*]
set_max_transition 100 [get_ports rsp_*]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# ------------------------------------------------------------------------------
# Port budgets against the mean arrival of core_clk
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Each budget is the longest time that the routed top takes outside the
# partition on any pin of its group, plus half the group's worst slack in flat
# timing, both at the slow corner, to the nearest 5 ps. The valid bits of the
# fills and of the lanes have budgets of their own, because no budget shared
# with their data leaves both sides a margin.

# walker slots from the request crossbar
set slot_inputs [get_ports {req_* own_grant}]
set_input_delay {*}$outside -max 915 $slot_inputs
set_input_delay {*}$outside -min 0   $slot_inputs

# fill valid through the link side's reset gate
set fill_valid_inputs [get_ports fill_valid]
set_input_delay {*}$outside -max 820 $fill_valid_inputs
set_input_delay {*}$outside -min 0   $fill_valid_inputs

# fills from the link hub
set fill_data_inputs [get_ports {fill_index* fill_gen* fill_ptr* fill_node*}]
set_input_delay {*}$outside -max 890 $fill_data_inputs
set_input_delay {*}$outside -min 0   $fill_data_inputs

# configuration pulses
set cfg_inputs [get_ports cfg_*]
set_input_delay {*}$outside -max 750 $cfg_inputs
set_input_delay {*}$outside -min 0   $cfg_inputs

# miss handshake from the miss-flit arbiter
set miss_inputs [get_ports miss_ready]
set_input_delay {*}$outside -max 735 $miss_inputs
set_input_delay {*}$outside -min 0   $miss_inputs

# reset from the partition's register beside it
set reset_inputs [get_ports core_rst_n]
set_input_delay {*}$outside -max 505 $reset_inputs
set_input_delay {*}$outside -min 0   $reset_inputs

# response valids into the lanes' valid chains
set lane_valid_outputs [get_ports rsp_valid*]
set_output_delay {*}$outside -max 870 $lane_valid_outputs
set_output_delay {*}$outside -min 0   $lane_valid_outputs

# response lanes
set lane_data_outputs [get_ports {rsp_node* rsp_tag* rsp_retry}]
set_output_delay {*}$outside -max 815 $lane_data_outputs
set_output_delay {*}$outside -min 0   $lane_data_outputs

# miss requests to the miss-flit arbiter
set miss_outputs [get_ports {miss_valid miss_index* miss_gen* miss_ptr*}]
set_output_delay {*}$outside -max 820 $miss_outputs
set_output_delay {*}$outside -min 0   $miss_outputs

# fill handshake to the fill assembler
set fill_outputs [get_ports fill_ready]
set_output_delay {*}$outside -max 785 $fill_outputs
set_output_delay {*}$outside -min 0   $fill_outputs

# own-slot pushes and status to the hub
set hub_outputs [get_ports {own_req_* status_*}]
set_output_delay {*}$outside -max 805 $hub_outputs
set_output_delay {*}$outside -min 0   $hub_outputs

# scan chains
set_input_delay  {*}$outside -max $scan_in_delay  [get_ports scan_in*]
set_input_delay  {*}$outside -min 0               [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_out_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0               [get_ports scan_out*]

# test_mode is held in both modes. scan_en is held low in functional sign-off
# and left free with no outside delay in the flow, and the shift constraints
# give it the tester's delay.
if {![info exists scan_enable_delay]} {
  set scan_enable_delay 0
}
set_input_delay {*}$outside -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0                  [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports test_mode]
set_input_delay {*}$outside -min 0 [get_ports test_mode]
