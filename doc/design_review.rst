=============================
Klangor-RNC design review
=============================

1. Findings
===========

The plan was reviewed for faults in ordinary operation, at limits, errors
and mode changes, and against its budgets. Each finding below has a
failing case, the fix taken into the plan, and the test or run that covers
it. No requirement was eased. Bench runs and cases are those of the
top-level testbench; the models are the two Murphi protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A registered ready over a one-deep port register accepts one request every other cycle, 2.0 nodes per cycle at most.
     - serious
     - Two-entry input queue per port; ready means fewer than two held.
     - Bench run workload (case workload_throughput, 3.18 nodes per cycle) and run hits (case r1_back_to_back).
   * - R2
     - A reset in mid-fill loses flit framing, and data flits are then read as headers.
     - serious
     - Link-side framer cleared only by the link reset marks each packet's first flit in the 65-bit FIFO; the assembler drops flits until a marked one.
     - Bench runs reset_core, reset_link and reset_both (cases r2_*_fill_flits and r2_*_config_flit); link messages model.
   * - R3
     - A stale registered own-slot request reserves the wrong port, and two banks drive one lane.
     - serious
     - Four-entry own-slot queue per bank with credits, granted and executed in order.
     - Bench run misses (case r3_replay_mixed_ports); lane assertion in the top; bank pipeline model.
   * - R4
     - A port accepts a transfer in the cycle in which a reset starts.
     - serious
     - Ready and valid outputs gated by the asynchronously asserted reset; the link ports from link_clk registers (see N1).
     - Bench reset runs (cases r4_*_reset_phases) with the bench's no-handshake-in-reset check.
   * - R5
     - After a core reset the ports open before the chip ID is written, and requests carry the reset chip ID.
     - serious
     - Configured flag, set by the chip ID write and cleared by core reset, keeps the ports closed.
     - Bench run reset_core (case r5_core_reset_chip_id); source field of every request flit checked.
   * - R6
     - A fifth miss to one set shares a way with a replaying line, or a fill holds the only fill buffer.
     - serious
     - Victim reserved at allocation and never chosen again until the entry is freed; a miss with four reserved ways retries.
     - Bench run misses (case r6_five_misses_one_set) and run retries (cases four_ways_one_set, reserved_ways); bank pipeline model.
   * - R7
     - M7 over the second column and the horizontal cut there are over capacity.
     - serious
     - Top of about 650 um by 325 um; banks 6 and 7 reach lanes 2 and 3 through a strip of 16 um or more on the notch's west edge.
     - Floorplan document's wire budget; global routing of the top without overflow (open: 13.6% of the die over capacity in run U5, and its detailed route does not close).
   * - R8
     - Stage X and R distances understated.
     - minor
     - Register-to-register distances quoted (760 um and 820 um).
     - Placed top timing (+55.7 ps in run T20) and flat timing across the hierarchy (run F1 on the placed top; open on the routed top, which has no SPEF in run U5).
   * - R9
     - The top's own cells exceed 18,000.
     - minor
     - The plan estimates about 25,000; trial synthesis corrects the size.
     - Cell counts of the first synthesis in the specification, section 5 (32,142 cells in synthesis, run T8).
   * - R10
     - Partition outline off the site grid and under 52%; derated SRAM setup is 55 ps.
     - minor
     - Outline set on the site grid from trial synthesis; 55 ps used.
     - Floorplan check script, 51.98% at the start (run P1).

2. Later findings
=================

A second reading of the plan found the cases below. Each one held for the
plan and is listed with its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A core reset gates link_in_ready just before a link_clk edge; the router, sampling late, sends the next flit and the framer stays one flit short.
     - serious
     - link_in_ready and link_out_valid come from link_clk registers; the core reset closes them through a synchronizer and resets the FIFO link side one edge later.
     - Bench run reset_core (case core_reset_before_link_edge); link messages model (counterexample L4 without the fix).
   * - N2
     - A duplicate fill after a link reset is accepted after an invalidate and a new allocation of the same entry.
     - serious
     - 3-bit generation per entry in the request and fill, changed at every allocation and resend; 4-bit epoch written with the chip ID after every core reset.
     - Bench run config (cases duplicate_fill_link_reset, bogus_fills); link messages model.
   * - N3
     - The host cannot tell when an invalidate has taken effect, or that it was lost at a link reset.
     - serious
     - Acknowledge flit on link_out when the ports open, returning the token of the latest register 1 write; walkers start the new step after it; the host repeats an unacknowledged invalidate with its token, and writes both registers again after a core reset.
     - Bench run config (cases invalidate, invalidate_lost_link_reset) and run reset_core (case l3_core_reset_invalidate), with the token checked in every acknowledge; link messages model (counterexamples L1 to L3).
   * - N4
     - The top's drop check has no power figure for the hardened banks.
     - minor
     - At the top each bank counts with its own sign-off run's power, SRAMs included, which is the sign-off command's rule for a hardened block.
     - Top sign-off power and drop report (open: run S5 stops before power, as the routed top's parasitics cannot be extracted).
   * - N5
     - A walker port that never takes responses holds its replays and stalls every port's misses.
     - minor
     - Liveness rule in the interface manual: each port takes its responses within bounded time.
     - Bench run stall (case rsp_stall_release); bank pipeline model (counterexample P2).
