# ==============================================================================
# rnc.sdc : top level, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks (ps)
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

create_clock -name link_clk -period 1428 [get_ports link_clk]
set_clock_uncertainty -setup 40 [get_clocks link_clk]
set_clock_uncertainty -hold   8 [get_clocks link_clk]

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------
# Scan is off in functional mode, so the scan enable and the reset bypass are
# held low for sign-off. The flow sets RNC_SCAN_FREE to leave them free, so
# that it buffers scan_en and repairs hold on the shift paths as well.
if {![info exists ::env(RNC_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# The scan pins carry no data in this mode and get the whole cycle inside.
set scan_in_delay  0
set scan_out_delay 0

# Crossings and reset inputs are bounded below the core_clk period.
set async_bound 1000

# The flow reads a copy of this file from its results folder, where the shared
# part is found from the project root instead.
set common [file join [file dirname [info script]] .. common]
if {![file isdirectory $common]} {
  set common [file join $::env(RNC_ROOT) constraints common]
}
source [file join $common rnc.sdc]
