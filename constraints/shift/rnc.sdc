# ==============================================================================
# rnc.sdc : top level, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks (ps)
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

create_clock -name link_clk -period 10000 [get_ports link_clk]
set_clock_uncertainty -setup 40 [get_clocks link_clk]
set_clock_uncertainty -hold   8 [get_clocks link_clk]

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------
# The tester holds test_mode high for the whole test, which bypasses the reset
# synchronizers. scan_en is left free, because the tester switches it between
# shift and capture under the shift clocks, so its paths to every scan flop
# and clock gate are timed here.
set_case_analysis 1 [get_ports test_mode]

# The tester takes 40% of the shift period on each side of the scan pins, and
# drives scan_en as it drives scan_in.
set scan_in_delay     4000
set scan_out_delay    4000
set scan_enable_delay 4000

# The bypassed resets reach every register of their domain here, so crossings
# and reset inputs get 90% of the shift period.
set async_bound 9000

# The flow reads a copy of this file from its results folder, where the shared
# part is found from the project root instead.
set common [file join [file dirname [info script]] .. common]
if {![file isdirectory $common]} {
  set common [file join $::env(RNC_ROOT) constraints common]
}
source [file join $common rnc.sdc]

# ------------------------------------------------------------------------------
# Scan enable, link_clk
# ------------------------------------------------------------------------------
# The shift constraints time link_clk in phase with core_clk, so scan_en gets
# the same delay against link_clk for the link_clk flops and clock gates.
set_input_delay {*}$link_outside -add_delay -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$link_outside -add_delay -min 0                  [get_ports scan_en]
