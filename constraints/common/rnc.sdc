# ==============================================================================
# rnc.sdc : top-level drivers, derates, port budgets and crossings
# ==============================================================================

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 4 [get_ports walker_* -filter "direction == output"]
set_load 8 [get_ports link_*_* -filter "direction == output"]
set_load 4 [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
# They are loaded only when the partitions are timed flat with the top.
set sram_cells [get_lib_cells -quiet {*/fakeram7_128x64 */fakeram7_64x28}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late  1.10 -cell_delay $sram_cells
  set_timing_derate -early 1.10 -cell_check $sram_cells
  set_timing_derate -late  1.10 -cell_check $sram_cells
}

# ------------------------------------------------------------------------------
# Walker ports, core_clk
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set walker_inputs  [get_ports walker_* -filter "direction == input"]
set walker_outputs [get_ports walker_* -filter "direction == output"]
set_input_delay  {*}$core_outside -max 445 $walker_inputs
set_input_delay  {*}$core_outside -min 0   $walker_inputs
set_output_delay {*}$core_outside -max 445 $walker_outputs
set_output_delay {*}$core_outside -min 0   $walker_outputs

# ------------------------------------------------------------------------------
# Scan ports, core_clk
# ------------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max $scan_in_delay  [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0               [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_out_delay [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0               [get_ports scan_out*]

# test_mode is held in both modes. scan_en is held low in functional sign-off
# and left free with no outside delay in the flow, and the shift constraints
# give it the tester's delay.
if {![info exists scan_enable_delay]} {
  set scan_enable_delay 0
}
set_input_delay {*}$core_outside -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0                  [get_ports scan_en]
set_input_delay {*}$core_outside -max 0 [get_ports test_mode]
set_input_delay {*}$core_outside -min 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Link ports, link_clk
# ------------------------------------------------------------------------------
set link_outside [at_mean_arrival link_clk]

set link_inputs  [get_ports {link_in_* link_out_*} -filter "direction == input"]
set link_outputs [get_ports {link_in_* link_out_*} -filter "direction == output"]
set_input_delay  {*}$link_outside -max 715 $link_inputs
set_input_delay  {*}$link_outside -min 0   $link_inputs
set_output_delay {*}$link_outside -max 715 $link_outputs
set_output_delay {*}$link_outside -min 0   $link_outputs

# ------------------------------------------------------------------------------
# Reset inputs
# ------------------------------------------------------------------------------
set reset_ports [get_ports {core_rst_n link_rst_n}]

# Both resets are asserted asynchronously and released by a synchronizer in
# each domain that they reach, so they get a bound in place of an input delay.
# The bound also covers the gates that close the port handshakes at once.
set_max_delay $async_bound -ignore_clock_latency -from $reset_ports

# The synchronizers sample the release at any phase, so removal is not checked.
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
# Crossings between core_clk and link_clk
# ------------------------------------------------------------------------------
# The clocks meet only in the two Gray-pointer FIFOs and the reset
# synchronizers. Each crossing is bounded below one period of the faster
# clock, so a Gray pointer changes at most one bit within a sampling window
# and a FIFO word settles before its pointer is seen. Hold is not checked,
# since the first synchronizer stage samples at any phase.

# Outbound FIFO words and write pointer, inbound read pointer, core reset
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# Same crossings, hold
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# Inbound FIFO words and write pointer, outbound read pointer
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# Same crossings, hold
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
