# ==============================================================================
# rnc_bank.sdc : cache bank partition, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks (ps)
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------
# Shift mode: every scan flop takes its scan input and every clock gate is
# open, as the tester holds both pins high for the whole shift.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# The tester and the neighbouring chain segments take 40% of the shift period
# on each side.
set scan_in_delay  4000
set scan_out_delay 4000

# The flow reads a copy of this file from its results folder, where the shared
# part is found from the project root instead.
set common [file join [file dirname [info script]] .. common]
if {![file isdirectory $common]} {
  set common [file join $::env(RNC_ROOT) constraints common]
}
source [file join $common rnc_bank.sdc]
