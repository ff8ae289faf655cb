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
# Scan is off in functional mode, so test_mode is held low and the reset
# synchronizers are in use. scan_en is held low for sign-off; the flow sets
# RNC_SCAN_FREE to leave it free, so that it buffers the enable and repairs
# hold on the shift paths as well.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(RNC_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Flow only: scan_en changes between shift and capture under the tester's
  # 10 ns clock, and sign-off holds it constant in both modes, so no mode
  # times its setup at this period. Cut here for setup, so that setup repair
  # does not spend itself on the enable's paths (the worst 893 ends after
  # global routing in run W3 were mostly these); its hold paths stay timed.
  set_false_path -setup -from [get_ports scan_en]
}

# The scan pins carry no data in this mode; they get 40% of the period
# outside, as in shift mode.
set scan_in_delay  445
set scan_out_delay 445

# Crossings and reset inputs are bounded below the core_clk period.
set async_bound 1000

# The flow reads a copy of this file from its results folder, where the shared
# part is found from the project root instead.
set common [file join [file dirname [info script]] .. common]
if {![file isdirectory $common]} {
  set common [file join $::env(RNC_ROOT) constraints common]
}
source [file join $common rnc.sdc]

# ------------------------------------------------------------------------------
# Partition resets and miss handshakes
# ------------------------------------------------------------------------------
# Each partition's core_rst_n is the AND of its own registered copy and the
# core reset synchronizer's output, so that every partition enters reset at
# once; each partition's miss_ready is gated by the link side's reset, the
# AND of the top's registered copy and the same output. The synchronizer's
# output changes at a clock edge only when it releases (its assertion comes
# through the asynchronous clear, under the reset ports' bound), and at that
# edge every copy still holds reset: the release reaches these pins one edge
# later, from the copies, on paths that stay timed. The paths from the
# synchronizer's second stage therefore carry no change to them within the
# cycle. The formal proof bank_reset_release of the exception proofs shows
# this with test_mode low, and fails on controllers without the copies.
set_false_path -from [get_cells u_reset_ctrl.u_core_sync.stage2_q*] \
  -to [get_pins {u_bank*/core_rst_n u_bank*/miss_ready}]
# Timed flat with the partitions' netlists, the same paths run on through
# these pins to the partitions' registers (-68.6 ps in the flat timing of
# run W9), so there the pins are passed through.
if {[llength [get_cells -quiet u_bank0/*]]} {
  set_false_path -from [get_cells u_reset_ctrl.u_core_sync.stage2_q*] \
    -through [get_pins {u_bank*/core_rst_n u_bank*/miss_ready}]
}

# The core reset port's assertion reaches each partition's registers through
# core_rst_n, whose registered copy clears them one edge after the first in
# any case. The port's bound of one period therefore only brings those
# registers' reset forward by an edge, and would hold 600 um of wire from the
# west edge to bank 7 and the partition's own reset logic within 1 ns (flat
# timing of run W14, -41.7 ps). These paths get two periods, which the
# minimum reset length of 8 core cycles covers (specification, section 6.3).
set_max_delay 2222 -ignore_clock_latency -from [get_ports core_rst_n] -through [get_pins u_bank*/core_rst_n]
