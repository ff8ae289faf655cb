===========================================
G1 to G6: SRAM clock gates in the partition
===========================================

The SRAM views charge 1.345 pJ on every clock edge, enabled or not, and in
release 1.1 every SRAM saw every edge of ``core_clk``: 29.1 mW of the
partition's 49.9 mW and 232.4 mW of the top's 420.5 mW (record P1). Each
SRAM now has a clock gate in its wrapper, enabled for its group from
registers (specification, section 6.1). Runs G1 to G6 closed the partition
with the gates (``make signoff-rnc_bank`` on six threads); G1 is also the
partition of the clean-checkout run C7 (commit 91b6080). The figures are
sign-off's, with the flow's own stage timing where named. All SRAM figures
rest on the SRAMs' abstract views and are estimates: a real macro's view
may charge a disabled cycle less, so the gates would save less on it.

1. Runs
=======

Each run changed one thing in the layout of the gates.

====  ========================================================================
Run   Change
====  ========================================================================
G1    a gate for each SRAM, sized to ICGx4 (LVT), placed midway between its
      trunk net's driver and the SRAM clock pin, as the SRAM clock buffers
      before it; M5/M6 pin-access reserve 10 % to 5 %, since one M5 edge at
      the known SRAM corner was one track over
G2    each gate beside its SRAM's clock pin, on the nearest M5 strap outside
      the SRAM
G3    the gates on SLVT ICGx4, 14 ps faster at the slow corner
G4    the wire estimate after global routing with the extraction rules
      (record J0 to J2)
G5    hold buffers whose path keeps 20 ps over their own delay taken out
      after global routing
G6    port budgets re-derived from the routed top of C7 (record B17)
====  ========================================================================

2. Results
==========

The table gives the partition's figures of each run and of release 1.1's
partition (C6), setup and hold from sign-off and hold buffers counted in
the final DEF.

====  =========  ========  ========  ============  =============
Run   Power      Setup     Hold      Hold buffers  Cell area
====  =========  ========  ========  ============  =============
C6    49.92 mW   +32.6 ps  +8.3 ps   2,713         2,961 um2
G1    30.78 mW   +16.3 ps  +7.0 ps   3,498         3,014 um2
G2    30.77 mW   +19.7 ps  +6.3 ps   3,865         3,042 um2
G3    30.92 mW   +20.6 ps  +8.7 ps   3,605         3,050 um2
G4    30.77 mW   +19.2 ps  +8.7 ps   3,377         2,991 um2
G5    30.76 mW   +20.0 ps  +8.5 ps   3,266         2,982 um2
G6    30.72 mW   +13.7 ps  +3.4 ps   2,908         2,965 um2
====  =========  ========  ========  ============  =============

The SRAM clock arrivals of the flow's final stage timing at the slow
corner are given below against the flops' mean arrival.

====  ==================  ====================  ========================
Run   Flops' mean         SRAM clock pins       Outside the aim of 60 ps
====  ==================  ====================  ========================
C6    175.1 ps            107.5 to 123.4 ps     not counted
G1    181.5 ps            127.6 to 144.2 ps     11 of 12
G3    188.4 ps            117.1 to 133.3 ps     6 of 12
G4    188.3 ps            117.5 to 132.5 ps     6 of 12
====  ==================  ====================  ========================

Every run passed the partition's sign-off checks but the record check,
which held the figures to release 1.1's (power 30.8 mW against 49.9 mW).
The setup slack of each run lies on a port input whose hold padding takes
part of its budget (``fill_node[56]`` in G1). In G6 the slot inputs'
budget grew by 35 ps, and the worst hold, +3.4 ps on ``req_ptr[10]`` at the
fast corner, is also a port input, whose minimum delay of 0 is counted from
the flops' mean.

3. SRAM clock arrival
=====================

An ICG is slower than the BUFx6f that drove each SRAM clock before it.
Even on the root net, the SRAM clocks of G1 led the flops' mean by only 37
to 54 ps at the slow corner, against the aim of 60 ps (C6: 52 to 68 ps),
and the flops that feed the SRAMs took more hold cells: 490 hold buffers
end on an SRAM input in G1 against 221 in C6 (``make
hold-causes-rnc_bank``). Beside the pin and on SLVT, the lead is 56 to 71 ps
at the slow corner and 27 to 43 ps at the fast corner in G4, as in C6, and
240 hold buffers end on an SRAM input.

4. Release run
==============

The release run C11 (commit 029b6eb, record C7 to C11) built the partition
as G6. The table gives the enable of each SRAM clock gate and the clock
arrival at the gate's clock pin and at the SRAM's, from
``flow/rnc_bank/sram_gate_timing.tcl`` on C11's final database and its
flow SPEF, one corner a session. The flops' mean arrival is 187.5 ps at
the slow corner and 111.0 ps at the fast corner.

==========================  ==================  ==================  =================  =================
SRAM group                  Enable setup, slow  Enable hold, fast   SRAM clock, slow   SRAM clock, fast
==========================  ==================  ==================  =================  =================
tags (4)                    +381.2 to +383.8    +179.0 to +182.8    131.1 to 132.8 ps  76.9 to 79.1 ps
row bank 0 (4)              +557.8 to +634.1    +120.7 to +163.1    139.0 to 156.2 ps  85.5 to 102.3 ps
row bank 1 (4)              +555.7 to +632.2    +136.3 to +177.4    138.3 to 155.2 ps  84.8 to 101.6 ps
==========================  ==================  ==================  =================  =================

The tag gates' enables come from the own-slot FIFO's read pointer
(``u_own_fifo.read_q[1]``, with the grant's decode) and the row banks'
from ``t_request_q``, each with hundreds of ps to spare, so the enables
stay off the tag compare and the data read. The SRAM clocks lead the
flops' mean by 31 to 56 ps at the slow corner and by 9 to 34 ps at the fast
corner. 153 of the partition's 2,908 hold buffers end on an SRAM input,
and ``make hold-causes-rnc_bank`` finds that each of them keeps the hold
margin when taken out alone, and 151 when taken out together (record J,
section 5).

On the workload the tags' gates pass 36.1 % of ``core_clk``'s edges and
the row banks' 33.8 % (row bank 0) and 32.1 % (row bank 1), so the SRAMs'
clock pins draw 9.88 mW a partition against 29.06 mW in C6, and the
partition 30.72 mW against 49.92 mW (``make power-classes``, record P1,
section 6). C11 signed off the partition with setup +13.7 ps and hold
+3.4 ps, and the top with 264.7 mW.

