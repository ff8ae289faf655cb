=============================
Klangor-RNC design review
=============================

1. Findings
===========

The plan was reviewed for faults in ordinary operation, at limits, errors
and mode changes, and against its budgets. Each finding below has a
failing case, the fix taken into the plan, and the test, check or run that
covers it. No requirement was eased. Bench runs and cases are those of the
top-level testbench, and every bench case named here passed in the release
run C3. The models are the two Murphi protocol models, which ``make model``
runs outside the release run. A finding that no test or run covers says
so, with the reason.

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
     - Bench run workload (case workload_throughput, 3.18 nodes per cycle in run C3) and run hits (case r1_back_to_back, 160 hits accepted back to back).
   * - R2
     - A reset in mid-fill loses flit framing, and data flits are then read as headers.
     - serious
     - Link-side framer cleared only by the link reset marks each packet's first flit in the 65-bit FIFO; the assembler drops flits until a marked one.
     - Bench runs reset_core, reset_link and reset_both (cases r2_*_fill_flits and r2_*_config_flit); link messages model.
   * - R3
     - A stale registered own-slot request reserves the wrong port, and two banks drive one lane.
     - serious
     - Four-entry own-slot queue per bank with credits, granted and executed in order.
     - Bench run misses (case r3_replay_mixed_ports); the top's assertion a_one_bank_per_lane, active in every bench run; bank pipeline model.
   * - R4
     - A port accepts a transfer in the cycle in which a reset starts.
     - serious
     - Ready and valid outputs gated by the asynchronously asserted reset; the link ports from link_clk registers (see N1).
     - Bench reset runs (cases r4_*_reset_phases) with the bench's check that no handshake completes in reset, and the top's assertions a_no_request_in_reset, a_no_response_in_reset, a_no_link_in_in_reset and a_no_link_out_in_reset.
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
     - Top of about 650 um by 325 um (frozen at 664.2 um by 332.1 um); banks 6 and 7 reached lanes 2 and 3 through a strip on the notch's west edge. The second floorplan puts all four lanes in one south strip (finding F1).
     - Wire plan, sections 5.3 and 5.4, and the routed top of run C3 (second floorplan, section 3, finding F1): no global-route edge over on M7 or at column B, and sign-off's routing check passes. The first floorplan left 13.6% of the die over capacity (run U5).
   * - R8
     - Stage X and R distances understated.
     - minor
     - Register-to-register distances quoted (760 um and 820 um).
     - Sign-off timing of the routed top in run C3 (setup +37.5 ps, worst from bank 3 to port 0's response queue in stage R) and flat timing across both levels in the same run (+58.6 ps, worst on the response lanes; slot inputs +121.8 ps).
   * - R9
     - The top's own cells exceed 18,000.
     - minor
     - The plan estimates about 25,000; trial synthesis corrects the size.
     - Cell counts of the first synthesis in the specification, section 5, and the size check of the top's sign-off in run C3 (31,066 cells, buffers and ties aside, against the 36,000 of the limits).
   * - R10
     - Partition outline off the site grid and under 52%; derated SRAM setup is 55 ps.
     - minor
     - Outline set on the site grid from trial synthesis; 55 ps used.
     - Floorplan check of the placed partition (``check-floorplan-rnc_bank``, a landing check): 51.98% at the start in run P1 and 52.02% on the frozen outline of run C3. The constraints derate the SRAM checks by 10%.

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
     - Power and drop checks of the top's sign-off in run C3: each partition counts with the 49.96 mW of its own run, 421.3 mW in all on the workload, and the drop is 1.414% (VDD) and 1.840% (VSS) against 2.0%.
   * - N5
     - A walker port that never takes responses holds its replays and stalls every port's misses.
     - minor
     - Liveness rule in the interface manual: each port takes its responses within bounded time.
     - Bench run stall (case rsp_stall_release); bank pipeline model (counterexample P2). The rule binds the walker cluster, so the integration notes state it (section 11.1).

3. Review of the second top floorplan
=====================================

The top's first floorplan did not route (run U5), so its floorplan and wire
plan were drawn again from a count (floorplan document, sections 2 to 6)
and reviewed before their flow runs. The first five findings below are
those of the review that asked for the new plan; the rest come from the
review of the new plan itself, each with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Lanes split between the north and south strips put 1,169 wires on M7 over the south row and 823 over the others, above 75% of the usable tracks; a wider outline adds no M7 over a column.
     - serious
     - All four lanes in one south strip; the middle row faces channel 2 and the north row the north strip, so M7 over each row carries 554 or 576 wires of 1,562 (35% to 37%).
     - Wire plan, section 5.3; trial routes V4 and V5 (no M7 overflow); flow run W2; the global route of run C3, with 24.6% of M7 used and no M7 edge over.
   * - F2
     - A capacity taken after the router's layer adjustments and then derated again leaves 33% to 41% of the raw tracks, so no lane or fill fits any channel on paper.
     - serious
     - Capacity counted once: raw tracks less straps, half of M2 for pin access and a tenth of M3 to M7 for via stacks; the router gets the same two adjustments.
     - Wire plan, section 5.1; trial route V5 (overflow on 14 gcell edges) and flow run W2. The global route of the release run C6 ends with 16 gcell edges over the adjusted capacity (15 in C3), all in the walker strip's south end and each with free tracks; two attempts (K2, K3) reached 10 and were not kept. That overflow stays open in ``signoff/pending``.
   * - F3
     - The fill from the notch has no route to the north and middle rows inside the limits, through the column channel (123%) or the notch strip with lanes in it (124%).
     - serious
     - Route F-N up the notch strip (50%) and west in the north strip (57% at most), with one held tap over each column for the middle row; route F-S over bank 6. The longest fill route is 551 um against the 660 ps budget.
     - Wire plan, sections 5.2 and 6; trial route V5. The partition's budgets were re-derived from C3's routed top (run B16): the fill data get 890 ps and ``fill_valid`` 800 ps against the top's 834.8 ps and 768.8 ps, and the partition closes against them alone; flat timing of B16's partition with C3's top keeps +134.1 ps and +92.9 ps on them.
   * - F4
     - At the column-channel cut the plan must carry about 2,197 wires, and the frozen outline does not grow.
     - serious
     - The cut now carries 1,652 wires in the south strip (73%), 121 in channel 2 (46%) and 420 in the north strip (57%), inside the frozen L.
     - Wire plan, section 5.4; trial routes V4 and V5; the global route of run C3, with no edge over at the column-channel cut.
   * - F5
     - Placed slack lost 263 ps to 408 ps on every trial route (T5, T9, T10, T20), so placed slack alone is no gate for detailed routing.
     - minor
     - The trial route repairs setup on its own parasitics, as the flow does, and its figure gates detailed routing.
     - Trial routes V4 and V5 (placed +83.9 ps, routed -153.5 ps after repair) and W2 (+64.4 ps, -116.4 ps). The gate of -20 ps was not met, and no script holds the flow to it (open). The routed top of run C3 reaches +37.5 ps at sign-off through the routed ECO instead.
   * - F6
     - The response of the north row reaches port 3 over 701 um, and each bank's port valid fans out to 273 lane gates (at least three buffer levels); with clock OCV the path uses the whole 710 ps budget, not 481 ps as first counted. The trial routes' worst path is this one.
     - serious
     - Each lane segment gates its banks' node and tag with select registers of its own, loaded one edge ahead from the slot tracker's bank of the slot due (specification, section 3.6; run F6), so a bank's port valid drives only the lane's valid chain and retry gate. Before it, the gating from registers beside the segments was recorded here as a change of the top's RTL not made, and the margin rested on the routed ECO's repair.
     - Trial D8 at placement, before any routed repair: the worst path through a bank's ``rsp_valid``, bank 5's to port 0's response queue, keeps +139.3 ps against the top's setup margin of 20 ps, with a fan-out of 1 or 2 at every stage; the locked bench, equivalence, coverage and mutants of run F6; the release run C15, whose placed top keeps +156.1 ps on the same paths.
   * - F7
     - The slot route started at the arbiter, level with channel 2, and left out the 155 um from port 0's register to it; with it the margin was about +40 ps before OCV.
     - serious
     - Arbiter and own-slot queues moved east of ports 1 and 2; the route is counted from port 0's register (658 um, +108 ps with OCV).
     - Wire plan, section 6; trial route W2; flat timing of run C3, where the slot inputs keep +121.8 ps with up to 817.0 ps outside the partition, against which the budget is now 880 ps (run B16).
   * - F8
     - The budgets leave out clock OCV, although the hub's flops and a far bank's clock pin share only the root of a tree about 520 ps deep on each side (about 50 ps).
     - minor
     - 50 ps of clock OCV added to every row of the budget table.
     - Wire plan, section 6; sign-off timing of the routed top with 5% derates on every cell and net (run C3, 42 of 42 slack items), and flat timing of both levels together in the same run.
   * - F9
     - The core reset reaches each partition from the synchronizer beside its pin, through the AND that forms bank_reset_n, up to 600 um, and no exception or budget row covers it; the trial route of V5 missed it by 12.6 ps at bank 0.
     - minor
     - A false path from the synchronizer's second stage to the partitions' core_rst_n and miss_ready pins, with its written reason: at the edge that releases the synchronizer every registered copy still holds reset, so the path carries no change within the cycle. The reset port's own path through the partitions' core_rst_n pins is bounded at two core periods, which the minimum reset length covers.
     - Formal proof bank_reset_release (``make exception-proofs``, a landing check), which fails on two broken copies of the reset controller and passed again on commit 3db26b5; sign-off's exception check of run C3, which names this false path as one that needs the project's proof; flat timing of run C3 (reset inputs +207.7 ps). The path was the worst at -154 ps on W3's layout before the exception.
   * - F10
     - The responses' tag, valid and retry wires of two rows (42) share a window that an M7 strap pair crosses, 28 counted tracks over column A.
     - minor
     - The jogs beside the window in the north strip and channel 2 are stated; they are not in the count.
     - Wire plan, section 5.5; trial route V5 and the global route of run C3 (no M7 edge over).
   * - F11
     - The wire plan took one named bank and column centres for each budget row, and used the fill route for the misses.
     - minor
     - Each row now takes the maximum over all banks on its own route to the farthest pin.
     - Wire plan, section 6, as ``make -f flow/rnc/rnc.mk rnc-wire-plan`` prints it.
   * - F12
     - A changed strip silently gives another outline, so the wire plan's failing case tested a different die.
     - minor
     - The wire plan fails when the outline is not the frozen 664.2 um by 332.1 um; its failing case now moves 15 um from the south strip to the north strip.
     - ``make -f flow/rnc/rnc.mk rnc-wire-plan-bad``, whose case fails as it must (the south strip at 101% of its tracks at the column channel, on the partition abstract of run C3). With the partition's budgets of run B16 the plan passes its check (lanes 710 ps against 810 ps), so the case again tells a bad plan from the plan.

Four document errors of the same review (a fill count of 301 for 307, a tap
net of 88 um for 93 um, the halo given only across rows, and the lanes'
climb given as 128 um for 141 um) were corrected in the floorplan
document. The review found the capacity per layer, the horizontal and
vertical counts, the lane assignment, the fill against its budget, the
west edge's pins, the power vias and the scripts against the document as
the plan states them.

4. Review of the SRAM clock gates
=================================

The SRAM clock gates of release 1.2 change the partition's clocking
(specification, section 6.1), so the change was reviewed against the
statement of work and the specification before its release run. The
review worked requests, hits, misses, replays, fill writes, sweeps, a
configuration invalidate, resets, scan shift and capture through the RTL
cycle by cycle, recomputed the enable timing and the SRAM clock lead, and
found the enables to cover every cycle in which an SRAM's chip enable can
be high. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A hit in way 0 clocks all four SRAMs of row bank 1 with their chip enable low, a miss clocks all eight data SRAMs, and a fill write all four tags. On the workload of run G1 row bank 1 is clocked in 32.1 % of the cycles and enabled in 2.5 %, about 3.9 mW a partition of clock edges that no access uses.
     - minor
     - None in this release. The enables stay on registers, so that the gates add no load to the tag compare and the data read. A gate enabled from the data SRAMs' own chip enable would keep about 450 ps of slack on the first run's routed partition, and is listed as the next power step.
     - The partition's power on the workload, with the gates' rates on the workload (runs G1 and C11: tags 36.1 %, row banks 33.8 % and 32.1 %, partition 30.72 mW in C11). The gate on the hit way is listed as open.
   * - G2
     - Behind a gate the SRAM clocks land 20 to 40 ps after the aim of 60 ps ahead of the flops' mean, so the flops that feed the SRAMs need more hold cells: 218 hold buffers on SRAM inputs in run G1 against 21 in C6, with the worst SRAM input 2.5 ps above hold at the fast corner.
     - minor
     - Gates placed beside the SRAM clock pins on an SLVT ICGx4 and hung on the root net of the tree; the SRAM clock report counts the pins outside the aim.
     - Runs G2 to G4 and the release run C11: the SRAM clocks lead the flops' mean by 31 to 56 ps at the slow corner in C11, 153 hold buffers end on SRAM inputs (G1: 490), and the SRAM clock report of each run counts the pins outside the aim (6 of 12 in C11).
   * - G3
     - The specification placed the gates beside the SRAMs, while the first layout put them midway to the trunk, and it gave the late tag compare as the reason for register enables, which timing does not bear out.
     - minor
     - Gates beside the SRAMs from run G2 on; the specification gives the single-cycle paths as the reason.
     - Specification, section 6.1; the partition flow's notes, section 6.
   * - G4
     - The partition flow's notes still described one buffer for each SRAM and a reserve of 10 %, a script comment called the SRAM clock pins unconnected, and the gate's first delay estimate was half the measured one.
     - minor
     - Notes and comment brought to the gates; the gate's delay estimate set to 60 ps.
     - The partition flow's notes, sections 6, 7 and 9.
   * - G5
     - The layout's search for the SRAM gates had never been seen to fail; on an SRAM clocked straight from the port it stopped on an empty handle instead of its own message.
     - minor
     - The search checks for a driver first and names the SRAM.
     - ``make check-sram-gates-selftest``, a landing check, which must find all twelve gates on the placed partition and stop on a copy with one SRAM clocked from the port, and does.

5. Review of the top's clock trunk
==================================

The planned trunk of release 1.3 changes the top's clock plan
(specification, section 6.5), so it was reviewed against the statement of
work, the specification and the change before its release run. The review
recomputed the least insertion delay, walked each run against the
floorplan, timed the trial's database at both corners and read the
scripts for their failure cases. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The least insertion delay leaves out the partition pin's tap and the repeaters' spacing of 110 um against the 120 um of the figure, so the plan's own trunk (bank 7's flops at 444.4 ps after the tree in trial D5) leaves the target of 450.0 ps less than one delay cell, and nothing checks the target.
     - serious
     - The least stays the floorplan's bound (pin, farthest partition pin, repeated wire, the partition's own insertion); the tap and the spacing are the plan's and must fit in the 10 %. ``make clock-insertion``, part of the top's own checks, holds the port registers to 450.0 ps and was seen to stop on a limit of 1 ps.
     - Trial D8 (439.4 ps on the check) and the release run C15: 420.9 ps at sign-off, 455.2 ps on the check against its bound of 467.0 ps.
   * - T2
     - The balance kept a removed delay cell that took its group further from the target (banks 1 and 6 from +7.6 and +9.0 ps to -10.9 and -10.1 ps on the global route in D5).
     - serious
     - A step that does not bring the group nearer is undone, and each kind is balanced twice, since each change loads the trunk a little.
     - Trial D8's balance after global routing: partitions -8.8 to +6.5 ps of their target, register groups +0.1 and -3.1 ps.
   * - T3
     - The balance reads the slow corner alone. Delay cells shrink more than the trunk's wire at the fast corner, where the walker strip's registers come about 35 ps before the partitions' flops (28 ps spread among the partitions).
     - minor
     - None in this release; the specification states it. Flat timing at the fast corner carries it.
     - Flat timing of D8 (hold +8.2 ps at the fast corner) and of the release run C15; the clock-tree report's fast-corner table (run record D1 to D9, section 5). Open.
   * - T4
     - One delay cell is an 18.5 to 29 ps step, so groups stood up to 9 ps off their target, and the earlier 8 ps bound between the partitions and the top's registers was dropped.
     - minor
     - The last delay cell of each group is sized among four buffers.
     - Trial D8, as T2.
   * - T5
     - Separate root buffers for the south run and the rise left the partitions and the walker tap sharing only the port, and the floorplan's zero minimum budgets rested on reconvergence credit of a shared tree.
     - minor
     - One root buffer and a shared stem to the walker strip's east edge; minimum budgets stay 0 and flat hold is the check.
     - Flat timing of D8 and of the release run C15 at the fast corner.
   * - T6
     - Two buffers and two wires under the double-spacing rule covered the same 56 um from the pin, and two more stood at the same point in channel 2.
     - minor
     - One root and one stem; the middle and north runs keep a first repeater each, since one buffer could not drive both within the slew limit.
     - The trunk report of D8 (``clock_trunk.txt``).
   * - T7
     - The middle run turned down at the hub's x, which a hub centroid east of the notch corner would put in the notch.
     - minor
     - The hub is fed by a climb from the south run over bank 6, which also keeps the clock off the notch strip's east end, the top's tightest area in runs N5 to N9.
     - Trials D6 to D8.
   * - T8
     - The text put the rise where no walker logic stands, while the arbiter's region holds it, the walker tap and its delay cells.
     - minor
     - Text corrected: the stem ends beside the arbiter.
     - Specification, section 6.5.
   * - T9
     - A row without partition pins stopped the script with a bare Tcl error, no clock gates would have run the tree builder on every clock, ``link_clk`` and the partition pin's name were written in, and the north run's length was misprinted.
     - minor
     - Stops with a message of its own, the first pass only where gates exist, other clocks and the partition pins found by query, the length corrected.
     - The trunk report of D8.
   * - T10
     - The trials that the scripts cite had no run records.
     - minor
     - Run record D1 to D8.
     - ``runs/D_clock_trunk.rst``.

6. Review of the reset and configuration sequences
==================================================

The sequences after a core reset were worked through cycle by cycle on legal
input, at 900 MHz and 700 MHz with both resets at their minimum length,
against the specification, the interface manual, the integration notes and
the protocol models. Each finding below has a directed case of the
sequence testbench (Klangor-RNC sequence testbench), which failed on the
design before its fix. The top's outline was checked against the statement
of work in the same pass.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A core reset restarted every miss-table entry's generation, and the host rule lets the epoch return after two core resets. A miss before them and the same miss after them then sent the same request flit, and the old fill was taken, so the walk returned a node of an earlier tree.
     - serious
     - The miss table keeps each entry's generation through a core reset that comes without the link reset, so the request after the resets carries a later generation than the one before them. Only a reset of both restarts the generations (interface manual, sections 7.2 and 7.5, integration notes, section 11.3).
     - Case ``stale_fill``, which passes with the fix in both simulators (run record V, section 7).
   * - V2
     - Register 0 and 1 writes that a core reset leaves at the router arrive after a second core reset, open the ports on their epoch, and the host's own register-0 write then changes the epoch under the misses that early walkers sent. Their fills are dropped, the walks never return and the invalidate waits on them.
     - serious
     - A register-0 write that changes the chip ID or the epoch makes every waiting entry send its request again, as at the end of a link reset (interface manual, sections 4 and 7.3).
     - Case ``config_router``; counterexample L6 of the link messages model, which passes with the fix (protocol models, section 5).
   * - V3
     - At the end of the sweep after a core reset the ports opened for one cycle although register 1's write waited, and a walk was taken ahead of the invalidate.
     - minor
     - The ports stay closed while a register-1 write waits, also in the cycle in which a sweep ends (interface manual, section 6.6).
     - Case ``port_closure``, which also measures the closure at five cycles from the flit's transfer.
   * - V4
     - The sign-off goal on the top's outline reads the area of its box, so an outline without the notch would pass.
     - minor
     - An own check holds the top's DEF to the six corners of the integration notes (section 2), on the final DEF in ``make signoff`` and on the placed one in CI, and fails on a box, a moved corner and a broken file.
     - ``make check-outline-selftest``, ``check-outline-placed-rnc`` and ``check-outline-rnc``.
   * - V5
     - After a link reset the host repeats its register-0 write, and a core reset can leave that repeat at the router. It then restores the epoch of the era before the core reset, in which a fill of that era was taken for a new request, as in V1.
     - serious
     - The generation kept across a core reset, as for V1. The repeat itself is a write that the host rule allows.
     - Case ``held_repeat``, which passes with the fix in both simulators (run record V, section 7), and counterexample L7 of the link messages model, which passes with the fix at its size with one walk and one pointer (protocol models, section 5).
