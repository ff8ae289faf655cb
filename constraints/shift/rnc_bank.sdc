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
# The tester holds test_mode high for the whole test. scan_en is left free,
# because the tester switches it between shift and capture under the shift
# clock, so its paths to every scan flop and clock gate are timed here.
set_case_analysis 1 [get_ports test_mode]

# The tester and the neighbouring chain segments take 40% of the shift period
# on each side.
set scan_in_delay  4000
set scan_out_delay 4000

# scan_en leaves the tester at 40% of the shift period. The top's enable tree
# is cut for setup in the flow and took about 2 ns to the far bank in run C3,
# so the top gets another 30% of the period.
set scan_enable_delay 7000

# The flow reads a copy of this file from its results folder, where the shared
# part is found from the project root instead.
set common [file join [file dirname [info script]] .. common]
if {![file isdirectory $common]} {
  set common [file join $::env(RNC_ROOT) constraints common]
}
source [file join $common rnc_bank.sdc]
