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

# walker slot from the request crossbar
set slot_inputs [get_ports {req_* own_grant}]
set_input_delay {*}$outside -max 720 $slot_inputs
set_input_delay {*}$outside -min 0   $slot_inputs

# fills, miss handshake, configuration and the registered reset
set hub_inputs [get_ports {fill_valid fill_index* fill_gen* fill_ptr* fill_node* miss_ready cfg_* core_rst_n}]
set_input_delay {*}$outside -max 550 $hub_inputs
set_input_delay {*}$outside -min 0   $hub_inputs

# response lanes
set lane_outputs [get_ports rsp_*]
set_output_delay {*}$outside -max 700 $lane_outputs
set_output_delay {*}$outside -min 0   $lane_outputs

# own-slot pushes, misses and status
set hub_outputs [get_ports {own_req_* miss_valid miss_index* miss_gen* miss_ptr* status_* fill_ready}]
set_output_delay {*}$outside -max 600 $hub_outputs
set_output_delay {*}$outside -min 0   $hub_outputs

# scan chains
set_input_delay  {*}$outside -max $scan_in_delay  [get_ports scan_in*]
set_input_delay  {*}$outside -min 0               [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_out_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0               [get_ports scan_out*]

# Left free by the flow only; in sign-off both pins are held by case analysis.
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
