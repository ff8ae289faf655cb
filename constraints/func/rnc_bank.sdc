# ==============================================================================
# rnc_bank.sdc : cache bank partition, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks (ps)
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------
# Scan is off in functional mode, so test_mode is held low, and so is
# scan_en for sign-off. The flow sets RNC_SCAN_FREE to leave scan_en free, so
# that it buffers the enable and repairs hold on the shift paths as well.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(RNC_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# The scan pins carry no data in this mode; they get 40% of the period
# outside, as in shift mode.
set scan_in_delay  445
set scan_out_delay 445

# The flow reads a copy of this file from its results folder, where the shared
# part is found from the project root instead.
set common [file join [file dirname [info script]] .. common]
if {![file isdirectory $common]} {
  set common [file join $::env(RNC_ROOT) constraints common]
}
source [file join $common rnc_bank.sdc]
