===========================
Klangor-RNC release notes
===========================

1. Version 1.4
==============

Version 1.4 of Klangor-RNC keeps the miss-table generation across a core
reset. It is built and checked by run C18, ``make signoff`` from a
clean checkout of commit 836c0b9 with an empty build folder. Its design
differs from version 1.3 (run C16, commit d136726) in the miss table and in
the top's drive of the partitions' ``cfg_resend`` (commit 0ff865f), which
mend the old fill that version 1.3 could take after core resets. Both
levels pass sign-off in C18, but its ``make signoff`` exited 2 on the
project's ``core_clk`` insertion check (section 1.4), so version 1.4 is
not declared a release. The ports
of both levels are unchanged. Version 1.3's notes follow in section 2.

1.1 Changes since 1.3
---------------------

The table below lists each change, why it was made and the record that
gives its figures.

=============================================  ==============================================  =========================
Change                                         Reason                                          Record
=============================================  ==============================================  =========================
A core reset that comes without the link       A core reset restarted every generation, so     V_reset_sequences.rst,
reset keeps every miss-table entry's           after two core resets with the epoch back, or   section 7, design review
generation. The top holds the partitions'      with a register-0 repeat held at the router,    V1 and V5
``cfg_resend`` high while its core logic is    a fill from before them was taken and a walk
in reset and the link is not, so only a        returned a node of an earlier tree
reset of both restarts the generations
The top's and the partition's testbenches      They required every generation to restart at    tb/README.rst
accept a generation that continues across      1 after a core reset
core resets
The sequence testbench's case                  Counterexample L7 had no directed test          tb/sequence.rst,
``held_repeat``, the held register-0 repeat                                                    V_reset_sequences.rst,
after a link reset. CI and the top's                                                           section 7
sign-off configuration run every case
The conditions of use count a fill's           The generation now tells fills apart across     integration notes,
lifetime for each entry across core resets,    core resets, and a reset of both still          sections 11.2 and 11.3
and need the network free of the block's       restarts it
fills at a reset of both
The link messages model and the reference      They restarted the generation at every core     protocol models,
model keep the generation across a core        reset; the model's counterexample L7 now        sections 3 and 5
reset and restart it at a reset of both        passes
The sequence testbench's case                  Partition mutant 19, whose entry 9 never        tb/sequence.rst
``generation_restart``: every entry of a bank  restarts its generation, was caught by no
continues after a core reset and restarts at   test
1 after a reset of both. The partition's
sign-off runs the sequence testbench as an
extra bench
The top's routed ECO routes again only the     In run C17 the reroute of all 149 nets that     C17_generation_keep.rst,
nets that run far round and are over the       run far round left four scan and test port      section 2
slew limit, and its SLVT recovery keeps a      nets with no wire and 40 nets open, and the
group that leaves a slack already under the    recovery kept no group with setup at 32.8 ps
margin as it was
The flat sweep of the port-budget check        The timer's reconvergence pruning shifted a     flow/flat README,
measures output pins near their group's        vertex's required time, and the fill outputs    section 2.5
longest top side again from their worst        read 19.2 ps short at the fast corner in C16
paths
The sequence testbench's case                  A request arbiter whose round-robin state       tb/sequence.rst
``round_robin``: after each port alone, the    stays at its reset value, so that the port
hits of all four ports presented at one edge   with the lowest number always wins, passed
return in the rotation that starts after it.   every test of CI
CI and both sign-off configurations run it
=============================================  ==============================================  =========================

1.2 Sign-off results
--------------------

The table below gives the main figures of run C18, beside those of
run C16 of version 1.3.

=========================================  ======================  ======================  ==============
Figure                                     ``rnc_bank``            ``rnc``                 ``rnc``, C16
=========================================  ======================  ======================  ==============
sign-off verdict                           PASS, 28                PASS, 29                PASS, 29
setup slack, worst mode and corner         +7.6 ps                 +20.2 ps                +40.2 ps
hold slack, worst mode and corner          +1.5 ps                 +9.4 ps                 +9.6 ps
power on the workload (typical corner)     30.30 mW                261.4 mW                261.2 mW
``core_clk`` insertion at port registers,  n/a                     424.4 ps                427.9 ps
slow corner
static drop, worst rail                    0.227 %                 1.116 %                 1.116 %
cells from synthesis                       12,917                  31,569                  31,615
line and branch coverage                   98.9 %, 98.1 %          99.5 %, 99.0 %          99.5 %, 99.0 %
mutants caught, all and control logic      29 of 30, 18 of 20      28 of 30, 16 of 20      28 of 30, 16 of 20
=========================================  ======================  ======================  ==============

The bench measures 3.18 nodes per cycle and a hit latency of 6 cycles.
The five cases of the sequence testbench pass in both simulators at commit
38b089c, which CI ran, and the sign-off's coverage check ran them with
the extra benches. The project's own checks in C18 pass but two: the
``core_clk`` insertion at the top's port registers reads 462.0 ps against
the bound of 456.8 ps, and the flat checks' self-test could not make its
bad SPEF, because the new partition's tree has no net
``clknet_0_core_clk``. With that generator mended (commit 130f10b) the
self-test passes on C18's build. Flat timing passes in all four sessions
(worst setup +17.8 ps, worst hold +9.4 ps), and the port-budget check
passes at both corners with the mended sweep. The SLVT share is 7.5 % in
the partition, 4.5 % in the top and 6.7 % in all, and the drop share is
1.074 % on VDD and 1.343 % on VSS.

1.3 Release runs
----------------

``signoff run --release`` was run on C18's build at commit d87087e, after
its ``make signoff`` had passed the sign-off of both levels, each level into
a folder of its own, the partition first. Commit d87087e adds to 836c0b9
the sequence testbench's case ``generation_restart``, the partition's extra
bench, a proof's time limit and the recorded figures, and no input of the
layout. Both passed with the record compared:

.. code-block:: text

   SIGNOFF PASS rnc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rnc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs read each level's own testbench alone for coverage and
mutants. The partition's caught 28 of 30 mutants (16 of 20 in control
logic). Of its survivors, 8, 101 and 104 are caught by the top's testbench
and 19 by the sequence testbench, which the make signoff run counts, 90 is
proved equivalent, and 98 stays open (section 1.4).

1.4 Open items
--------------

The open items of version 1.3 (section 2.4) stand, except the old fill
after core resets, which this version mends, and the port-budget check's
fast-corner comparison, which passes in C18. The README gives their C18
figures. These items are new:

* The project's ``core_clk`` insertion check at the top's port registers
  reads 462.0 ps in C18, over the bound of 456.8 ps that the partition's
  193.7 ps gives (C16: 463.5 ps against 467.0 ps). Sign-off reads
  424.4 ps. No attempt on it was made in this version.
* The partition's setup slack fell from +21.0 to +7.6 ps and its hold
  slack from +3.0 to +1.5 ps, and the top's flow put in 4,712 hold buffers
  before the routed ECO, which took 3,033 out. Neither was analysed.
* The top's routed ECO ends 2.2 ps under its 35 ps setup margin.
* Partition mutant 98 (97 in version 1.3's draw) adds one to entry 6's generation on a resend in the first cycle of
  a reset. ``make proofs`` proves it equivalent only where ``cfg_resend``
  is low after a reset's first cycle, as the partition's testbench drives
  it. The top holds ``cfg_resend`` high through a core reset alone, and
  there the mutant is not equivalent (the proof's run
  ``mutant_generation_held``). The testbenches accept any generation from
  1 to 1 + 2n past the last after n resets, so none of them catches it.
* At a reset of both, no fill for the block may be in the network, which
  the block cannot check itself (integration notes, section 11.3).

2. Version 1.3
==============

Version 1.3 of Klangor-RNC is built and checked by run C16, ``make
signoff`` from a clean checkout of commit d136726 with an empty build
folder (runs/C12_clean_checkout.rst, section 5). Both levels pass sign-off
there, and every own check of the project but the port-budget check, which
fails on its comparison at the fast corner (section 2.4). The run
therefore exited 2, and version 1.3 is not declared a release until that
check passes. It carries ``core_clk`` at the top on a
planned trunk, which reaches the top's port registers 427.9 ps after the
pin at the slow corner (release 1.2: 592.1 ps), lowers the block's power
on the workload from 264.7 mW to 261.2 mW, and mends two faults of the
sequences after a core reset. Its candidate, run C15 of commit 5c76d10,
had the same design without those two fixes. The outlines, partition
sites and walker, clock and link pins are unchanged; the test ports move
along the south edge. Release 1.2 stays buildable from commit 7b71acd
(design 029b6eb, run C11), and its notes follow in section 3.

2.1 Changes since 1.2
---------------------

The table below lists each change, why it was made and the record that
gives its figures.

=============================================  ==============================================  =========================
Change                                         Reason                                          Record
=============================================  ==============================================  =========================
A planned trunk of ``core_clk`` at the top:    The tree builder's own tree reached the port    D_clock_trunk.rst,
SLVT repeaters along four runs and a climb     registers 592.1 ps after the pin behind 11      specification section
on M6 and M7 with double spacing, a tap        single-load stages; the trunk is planned from   6.5, design review
beside each partition pin, register taps for   the farthest partition pin back, against the    section 5
the walker strip, the link hub and the south   least insertion delay that the floorplan
strip; the tree builder builds below the       allows
clock gates first and then below the taps;
delay cells balance the groups after the tree
and again after global routing
``make clock-insertion`` holds the port        The specification's target of 450.0 ps          D_clock_trunk.rst
registers' insertion delay to its target
Each lane segment gates its banks' node and    A bank's port valid fanned out to 273 lane      F6_response_select.rst,
tag with select registers loaded from the      gates and met timing only through the routed    design review F6
slot tracker; the trackers record the          ECO (design review, finding F6)
winning replay bank
The partition's hold buffers are taken out     782 of 2,908 could go together and keep the     K2_partition_hold_recovery.rst
on its routed database, round after round,     10 ps margin (run J)
checked on the routed wires (a stage of its
own)
The partition's pseudo-LRU bits, replay        Power: they ran on the free clock, and the      G7_register_gates.rst
queue and own-slot FIFO entries stand behind   top's power must stay at or under 264.7 mW
gates on their load enables (312 registers)
The walker port regions start a column east    The port buffers stood beyond the regions'      S_walker_south_end.rst
of the pins' keep-out                          ends, 374 of them in the walker strip's south
                                               corner, the global route's tightest area
The test ports move to the middle of the       From the corner the routed ECO left             D_clock_trunk.rst
walker strip's south edge, on every sixth M5   ``scan_out`` or ``test_mode`` short of its
track                                          port in four runs
The routed ECO aims at a slew of 180 ps        One net of trial D5 read 341 ps at sign-off     D_clock_trunk.rst
                                               against the limit of 320 ps
The partition's global route may end with up   Two neighbouring north-edge pins had one        C12_clean_checkout.rst
to 2 edges over, left to the detailed router   track for two nets after the register gates
A register-0 write that changes the chip ID    Writes that a core reset left at the router     V_reset_sequences.rst,
or the epoch makes every waiting miss-table    opened the ports on an epoch that the host's    design review V2
entry send its request again                   own write then replaced, which stranded the
                                               misses and the invalidate behind them
The walker ports stay closed while a           They opened for one cycle at the end of the     V_reset_sequences.rst,
register-1 write waits                         sweep after every core reset                    design review V3
The sequence testbench, three directed cases   Faults of the reset and configuration           tb/sequence.rst,
of the reset and configuration sequences, two  sequences that the top-level testbench did      V_reset_sequences.rst
of them in sign-off's coverage and mutants     not reach
An own check holds the top's DEF to the six    Sign-off's outline goal reads the box's area,   design review V4
corners of the notched outline, in ``make      so a box without the notch would pass
signoff`` and in CI
=============================================  ==============================================  =========================

2.2 Sign-off results
--------------------

Both levels pass their whole sign-off runs in C16. The table below gives
the main figures, all from C16, with release 1.2's from C11.

=========================================  ======================  ======================  ==============
Figure                                     ``rnc_bank``            ``rnc``                 ``rnc``, C11
=========================================  ======================  ======================  ==============
sign-off verdict                           PASS, 28 checks         PASS, 29 checks         PASS, 29
setup slack, worst mode and corner         +21.0 ps                +40.2 ps                +29.6 ps
hold slack, worst mode and corner          +3.0 ps                 +9.6 ps                 +8.6 ps
power on the workload (typical corner)     30.31 mW                261.2 mW                264.7 mW
``core_clk`` insertion at port registers,  201.2 ps                427.9 ps                592.1 ps
slow corner
leakage power                              1.61 mW                 0.175 mW (own cells)    0.137 mW
static drop, worst rail                    0.261 %                 1.116 %                 1.132 %
standard-cell area                         2,897 um2               8,862 um2               8,781 um2
cells from synthesis                       12,922                  31,615                  31,007
line and branch coverage                   98.9 %, 98.1 %          99.5 %, 99.0 %          99.5 %, 99.0 %
mutants caught, all and control logic      30 of 30, 18 of 20      28 of 30, 16 of 20      28, 16
=========================================  ======================  ======================  ==============

All power figures rest on the SRAMs' abstract views and the
specification's SRAM figures, and the timing of every path through an SRAM
rests on its typical-only view, so both are estimates. The bench measures
3.18 nodes per cycle and a hit latency of 6 cycles, as in release 1.2. The
partition's recorded sign-off figures are the same as C15's, since its RTL
and flow did not change.

2.3 Release runs
----------------

``signoff run --release`` was run on C16's build for each level, with a
folder of its own, after C16's ``make signoff`` had ended, the partition's
first and the top's after it. Both passed, each with its record check
comparing the figures of C16's ``--record`` run::

    SIGNOFF PASS rnc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rnc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2.4 Open items
--------------

* A core reset restarts every miss-table entry's generation, so across
  core resets only the epoch tells an old fill from a new one. When the
  epoch returns after two core resets, as the host rule allows, or when a
  register-0 repeat after a link reset is left at the router across a core
  reset (protocol model counterexample L7), a fill from before the reset
  can be taken, and a walk returns a node of an earlier tree (design review,
  findings V1 and V5). The case ``stale_fill`` of the sequence testbench
  fails on it. Version 1.4 mends it (section 1).
* The partition's port budgets stay those of release 1.2 (B17). Budgets
  derived from trial D8's routed top (B18) were closed in run C12, but the
  tighter output budgets upsized the partition's output flops (+0.15 mW a
  partition, 1.2 mW at the top) and its tree came out 23 ps deeper, which
  took the top's port registers to 463.1 ps on the project's check and the
  top to 266.3 mW, over two targets of the release
  (runs/B_port_budgets.rst, section 10). In C16 the port-budget check
  fails on its fast-corner comparison: its pin sweep reads the fill
  outputs' longest top side as 418.5 ps, 19.2 ps shorter than their worst
  path's 437.7 ps, beyond the 1.5 ps by which the two must agree. The slow
  corner, from which the budgets come, agrees, and the cause was not found
  (signoff/pending).
* The top's global route ends with 7 gcell edges over (C15: 10), at channel
  2's east end in the notch strip (116 %), where the fill and miss buses turn
  (runs K3, N6 to N9); the detailed route and sign-off's routing check are
  clean.
* The clock balance reads the slow corner alone. At the fast corner the
  walker strip's registers come about 35 ps before the partitions' flops,
  because the delay cells shrink more than the trunk's wire (design review,
  finding T3); flat timing carries it (C16: +9.1 ps hold at the fast corner).
* The top's hold buffers did not fall with the shallower tree: 2,183 in
  C15 against 2,143 in C11, 1,857 of them on the walker inputs, which get
  no common-path credit at sign-off (runs/J_hold_estimate.rst, section 6).
  C16's final DEF holds 1,902 instances that the repair named as hold
  buffers; they were counted by name and not classified by path.
* The partition's register gates deepen its own tree from 187.5 to
  202.9 ps at the slow corner, which the top's registers follow; the
  specification's insertion bound follows the partition (467.0 ps; 450.0
  ps with release 1.2's partition), and sign-off's 427.9 ps meets both.
* The project's insertion check reads the flow's extraction with the late
  derate, 35.6 ps above sign-off's figure on C16's build.
* The SRAM clocks of a row bank run on every request, hit or miss; gating
  each row bank on the hit would save about 3.9 mW a partition (design
  review, finding G1).
* The integration notes' scan-chain figures are those of run C11.
* Top mutants 14 and 16 survive (12 and 14 in release 1.2's draw); the
  proof of the second closes on the bank but not at the top (run record
  M7).
* The walker ports must take their responses within bounded time, which
  the block cannot check itself (integration notes, section 11.1).

3. Release 1.2
==============

Release 1.2 of Klangor-RNC is signed off by run C11, ``make signoff`` from
a clean checkout of commit 029b6eb with an empty build folder
(runs/C7_clean_checkout.rst). It lowers the block's power on the workload
at the same clock from 420.5 mW to 264.7 mW and keeps every target of
release 1.1. The outlines, partition sites and pins are unchanged, and the
RTL changes only in the partition's SRAM wrappers and their enables.
Release 1.1 stays buildable from commit 6341e8f (design f71247a, run C6),
and its notes follow in section 4. The commits after 029b6eb change only
documents, run records and the recorded sign-off figures.

3.1 Changes since 1.1
---------------------

The table below lists each change, why it was made and the record that
gives its figures.

=============================================  ==============================================  =========================
Change                                         Reason                                          Record
=============================================  ==============================================  =========================
Each SRAM has a clock gate in its wrapper,     The SRAM views charge every clock edge,         P_power_by_class.rst,
enabled from registers for its group: the      enabled or not; their clock pins took 232.4 mW  G_sram_clock_gates.rst,
tags on a request, fill write or sweep, each   of the top's 420.5 mW, and the groups are       design review section 4
row bank on a request in stage T or a replay   clocked in 37 % and about 33 % of the
or fill of its ways; the gates stand beside    workload's cycles
the SRAM clock pins on SLVT ICGx4
The estimate after global routing reads the    The global route leaves the clock trunks on     J_hold_estimate.rst
extraction rules, at both levels               M4/M5 and priced them at 1.7 times their
                                               routed delay, so the repair padded hold that
                                               extraction does not need
Hold buffers taken out after global routing    Surplus hold buffers cost area and power; the   J_hold_estimate.rst
in the partition, and on every path in the     ECO had examined only paths within 150 ps of
top's routed ECO                               setup
The top's ECO brings every SLVT cell that the  Leakage; the top's SLVT share falls from 24.6   C7_clean_checkout.rst
margins allow back to LVT                      % to 2.4 %
A partition clocked more than 8 ps ahead of    Flat timing of C7 missed hold on 51 walker      C7_clean_checkout.rst
the top's registers gets a delay buffer on     inputs by up to 7.2 ps, with every partition
its clock pin                                  12 to 16 ps ahead
The partition's port budgets derived again     C6's top took 814.4 ps on fill_valid against    B_port_budgets.rst
from the routed top of C7, pin by pin in flat  800 ps, and C7's 894.0 ps on the slot inputs
timing (make port-budgets)                     against 880 ps
The ECO keeps the test ports' nets from the    C8 left four nets at the south-west test ports  C7_clean_checkout.rst
routed repair, routes again every net that     open, found only by sign-off
the router's wiring check finds open, and
stops on one that stays open
Project reports: power by class, hold buffers  The release's items are measured the same way   P_power_by_class.rst,
by cause and need, the clock trees, the SRAM   on every run                                    J_hold_estimate.rst,
gates' timing                                                                                  G_sram_clock_gates.rst
=============================================  ==============================================  =========================

3.2 Sign-off results
--------------------

Both levels pass their whole sign-off runs in C11. The table below gives
the main figures, all from C11, with release 1.1's from C6.

=========================================  ======================  ======================  ==============
Figure                                     ``rnc_bank``            ``rnc``                 ``rnc``, C6
=========================================  ======================  ======================  ==============
sign-off verdict                           PASS, 28 checks         PASS, 29 checks         PASS, 29
setup slack, worst mode and corner         +13.7 ps                +29.6 ps                +32.1 ps
hold slack, worst mode and corner          +3.4 ps                 +8.6 ps                 +7.8 ps
power on the workload (typical corner)     30.72 mW                264.7 mW                420.5 mW
energy per returned node                   n/a                     92.5 pJ                 146.9 pJ
leakage power                              1.60 mW                 0.137 mW (own cells)    0.469 mW
static drop, VDD and VSS                   0.265 %, 0.317 %        0.869 %, 1.132 %        1.413 %, 1.839 %
standard-cell area                         2,965 um2               8,781 um2               not recorded
cells from synthesis                       13,276                  31,007                  31,683
line and branch coverage                   98.9 %, 98.1 %          99.5 %, 99.0 %          99.5 %, 99.0 %
mutants caught, all and control logic      30 of 30, 18 of 20      28 of 30, 16 of 20      28, 16
=========================================  ======================  ======================  ==============

The energy per returned node is the top's power times the period over the
3.18 nodes per cycle of the workload. All power figures rest on the SRAMs'
abstract views and the specification's SRAM figures and are estimates. The
bench measures 3.18 nodes per cycle and a hit latency of 6 cycles, as in
release 1.1. The project's own checks of C11 passed, among them the scan-shift simulation through every chain, the four-state reset simulation, the SLVT share (partition 7.0 %, top 2.4 %, whole design 5.8 %), the drop share (1.135 %, 1.449 %) and flat timing across the levels in all four sessions (+42.0 ps setup at the slow corner, +8.2 ps hold at the fast corner), and every failure case failed as it must. make signoff ended with status 0 after 1 h 15 min.

3.3 Release runs
----------------

``signoff run --release`` was run on C11's build for each level, each with a folder of its own, after C11's ``make signoff`` had ended at 19:44, the partition's run first and the top's after it had ended. Both passed, each with its record check comparing the figures of C11's ``--record`` run::

    SIGNOFF PASS rnc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rnc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3.4 Open items
--------------

* 782 of the partition's 2,908 hold buffers could be taken out together
  and keep the hold margin at the fast corner (run record J); a recovery
  on the routed partition was not built.
* The partition's budgets come from C7's routed top; C11's top takes 0.6
  to 12.2 ps more than them on four output groups, each with 53.7 ps or
  more of flat slack (run record B17). They were not derived again.
* The SRAM gates' enables come from registers, so a request clocks both
  row banks; gating on the hit way would save about 3.9 mW a partition
  (design review G1). The ungated register groups and the clock trees
  could give about 4 mW more (run record P1, section 5).
* The walker strip's south end stays the tightest area of the top's global
  route (119 % in C11, no edge over); runs C8 and T21 ended with 36 and 27
  edges over there.
* Top mutants 12 and 14 survive; the proof of 14 closes on the bank but
  not at the top (run record M7).
* The port valid's fan-out on the response path closes only through the
  routed ECO's repair (design review, finding F6).
* The walker ports must take their responses within bounded time, which
  the block cannot check itself (integration notes, section 11.1).

4. Release 1.1
==============

Release 1.1 of Klangor-RNC is signed off by run C6, ``make signoff`` from a
clean checkout of commit f71247a with an empty build folder
(runs/C4_clean_checkout.rst). It keeps the RTL, outlines, partition sites
and pins of release 1.0; release 1.0 stays buildable from commit 057e490,
whose run C3 signed it off, and its notes follow in section 5. The commits
after f71247a change only documents and run records.

4.1 Changes since 1.0
---------------------

The table below lists each change, why it was made and the record that
gives its figures.

=============================================  ==============================================  =======================
Change                                         Reason                                          Record
=============================================  ==============================================  =======================
The routed ECO takes out hold buffers on       Nine hold buffers (208 ps) stood on the worst   K_hold_recovery.rst
paths within 150 ps of setup where extraction  setup path of C3 with 167.5 ps of hold slack
shows their hold slack to spare                left; the repair after global routing pads on
                                               a clock estimate twice the extracted delay
The routed ECO aims at a slew of 200 ps and    Sign-off's extractor puts each segment's        Q_correlation.rst
keeps its 35 ps setup margin, from the         coupling at its far end, so it reads long nets
correlation of the flow's timer with           up to 1.59 times slower in slew and up to
sign-off's over 100 endpoints and 100 pins     24.0 ps slower in setup than the flow
(``make rnc-correlation``)
Partition port budgets re-derived from the     The routed top used more than the partition's   B_port_budgets.rst
routed top's flat timing, with the margin      budget on five of nine port groups, so the
shared; the partition's flow keeps 10 % of     partition's constraints were too kind; the
M5 and M6 for pin access and repairs slew      tighter budgets left two tracks of overflow
once more after the timing repair of the       and seven response pins over their slew limit
global route; sign-off's port entries hold
the new budgets
``scan_en`` timed in shift mode against both   The enable's paths to 10,520 scan flops and     E_scan_enable.rst
clocks with the tester's 4,000 ps at the top   clock gates were timed in neither mode
and 7,000 ps at the partition's pin
The routed ECO routes again the nets that      Run C4 failed sign-off's slew check on one      C4_clean_checkout.rst
run more than twice their span, and checks     pin behind a 306 um route for a 109 um span,
the whole routed top with the router's own     and run C5 its routing check on one V6 cut
check, routing again the nets of any fault     left by that rerouting
The router's markers are sorted in the final   268 markers in the router's own report, each    L_walker_corner_and_notch.rst
stage, which fails on any that is not a link   a link pin's end against the notch edge
pin's end or a supply rail's end at the notch
The row-crossing script checks that the held   The repair no longer puts buffers on them       L_walker_corner_and_notch.rst
responses stay held and unbuffered             (none in C3), so nothing is left to take out
Top mutants 99, 107 and 108 proved             Survivors of 1.0 without a proof                M6_mutants.rst
equivalent; a first-cycle invalidate case
on every port and set
Documents brought to the release               Statements that no longer matched the layout    this release
=============================================  ==============================================  =======================

4.2 Sign-off results
--------------------

Both levels pass their whole sign-off runs in C6. The table below gives
the main figures, all from C6.

=========================================  ======================  ======================
Figure                                     ``rnc_bank``            ``rnc``
=========================================  ======================  ======================
sign-off verdict                           PASS, 28 checks         PASS, 29 checks
setup slack, worst mode and corner         +32.6 ps                +32.1 ps
hold slack, worst mode and corner          +8.3 ps                 +7.8 ps
worst slew against its limit               93.5 ps of 100 ps       247.6 ps of 320 ps
static drop, VDD and VSS                   0.332 %, 0.411 %        1.413 %, 1.839 %
                                           (limit 0.5 %)           (limit 2.0 %)
power on the workload (typical corner)     49.92 mW                420.5 mW
DRC, LVS and routing                       pass                    pass
cells from synthesis                       13,647                  31,683
line and branch coverage                   98.9 %, 98.1 %          99.5 %, 99.0 %
mutants caught, all and control logic      30 of 30, 18 of 20      28 of 30, 16 of 20
=========================================  ======================  ======================

The partition's setup slack is smaller than in 1.0 (+82.9 ps in C3)
because its budgets now give the top what the routed top takes. The top's
worst setup path is ``scan_in[5]`` into bank 5 in functional mode (445 ps
outside); between registers it is +49.9 ps, from bank 5's
``rsp_valid[1]`` to port 1's response queue, with no hold buffer on it.
The bench measures 3.18 nodes per cycle of hit throughput on the workload
and a hit latency of 6 cycles. The project's own checks of C6 passed, among them the scan-shift simulation through every chain, the four-state reset simulation and flat timing across the levels in all four sessions (+35.9 ps setup (func, slow), +6.3 ps hold (func, fast)).

4.3 Release runs
----------------

``signoff run --release`` was run on C6's build for each level, with a
folder of its own, while C6's ``make signoff`` was still running its last
steps (the views, the project's own checks and flat timing, none of which
is a sign-off run). The partition's release run ran between the
partition's and the top's parts of ``make signoff``, and the top's after
the top's sign-off run had ended. Both passed, each with its record check
comparing the figures of C6's ``--record`` run::

    SIGNOFF PASS rnc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rnc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4.4 Open items
--------------

* The top's first global route ends with 16 gcell edges over the adjusted
  capacity (15 in C3) at the walker strip's south end; the router reports
  free tracks on every one of them, the detailed route ends with no open
  net, and sign-off's routing check passes. Two attempts reached 10 edges
  at a cost in setup and were not kept (runs K2 and K3). The item stands
  in ``signoff/pending``.
* Top mutants 12 and 14 survive without a test or a proof (run record M6):
  12 changes only the acknowledge's latency, which the interface manual
  leaves free beyond its bounds, and the proof that the eight banks sweep
  in step, which 14 needs, was not attempted.
* The port valid's fan-out on the response path closes only through the
  routed ECO's repair (design review, finding F6).
* The walker ports must take their responses within bounded time, which
  the block cannot check itself (integration notes, section 11.1).

5. Release 1.0
==============

5.1 Release
-----------

Release 1.0 of Klangor-RNC is the remote tree-node cache of one walker
cluster on ASAP7 at 900 MHz: the top ``rnc``, an L-shaped block of
664.200 um by 332.100 um with its northeast quarter cut out, holding eight
copies of the cache-bank partition ``rnc_bank`` (126.144 um by 83.430 um,
twelve SRAM macros each). It is signed off by run C3, ``make signoff`` from
a clean checkout of commit 057e490 with an empty build folder. The commits
after 057e490 change only documents and run records, so the design that C3
built is the design of this release.

5.2 Contents
------------

The table below lists what the release holds and where.

==========================  ==================================================
Item                        Place
==========================  ==================================================
RTL, both levels            ``rtl/``
testbench and its models    ``tb/``, ``model/``
constraints, both modes     ``constraints/func``, ``constraints/shift``,
                            ``constraints/common``
layout flow and settings    ``flow/``, with the tool-specific parts in ``tools/``
sign-off configuration      ``signoff/``, with the locked limits of both levels
                            and the open items in ``signoff/pending``
project checks              ``tests/own``
documents                   specification, interface manual, floorplan and wire
                            plan, memory note, integration notes, design review
run records                 ``runs/``, with the run table in ``runs/runs.rst``
==========================  ==================================================

The hand-off views are built, not committed: ``make views`` writes, for
each level, the GDS (the top's merged with the partitions'), the LEF
abstract, Liberty and SPEF at the slow and fast corners, the final netlist
and the SDC of each mode. The integration notes (Klangor-RNC integration
notes, section 12) list each view with its make target. Run C3 wrote all
of them.

5.3 Sign-off results
--------------------

Both levels pass their whole sign-off runs in C3, and both pass again with
``signoff run --release`` (section 5.4). The table below gives
the main figures, all from C3.

=========================================  ======================  ======================
Figure                                     ``rnc_bank``            ``rnc``
=========================================  ======================  ======================
sign-off verdict                           PASS, 28 checks         PASS, 29 checks
setup slack, worst mode and corner         +82.9 ps                +37.5 ps
hold slack, worst mode and corner          +8.7 ps                 +8.4 ps
worst slew against its limit               94.9 ps of 100 ps       270.8 ps of 320 ps
static drop, VDD and VSS                   0.332 %, 0.411 %        1.414 %, 1.840 %
                                           (limit 0.5 %)           (limit 2.0 %)
power on the workload (typical corner)     49.96 mW                421.3 mW
DRC and LVS                                pass                    pass
open nets                                  0 of 19,114             0 of 59,179
cells from synthesis                       13,185                  31,189
line and branch coverage                   98.9 %, 98.1 %          99.5 %, 99.0 %
mutants caught                             30 of 30                28 of 30
=========================================  ======================  ======================

The bench measures 3.18 nodes per cycle of hit throughput on the workload
(3.0 required) and a hit latency of 6 cycles (6 required). The project's
own checks of C3 are given in the README's table of own checks, among them
flat timing across the levels, the scan-shift simulation through every
chain and the four-state reset simulation.

5.4 Release runs
----------------

``signoff run --release`` was run on C3's build for both levels, one level
at a time, while C3's ``make signoff`` was still running (the partition's
release run ended at 04:09, the top's at 05:20, and ``make signoff`` at
06:42). Both passed, each with its record check comparing the figures of
C3's ``--record`` run::

    SIGNOFF PASS rnc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rnc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The global-route item of section 5.5 stayed listed in ``signoff/pending``
while both release runs passed.

5.5 Open items
--------------

* The top's global route ends with 15 gcell edges over the capacity that
  the wire plan grants (runs W17 to C3), beside the walker strip's
  south end, where port 0's pins begin; the router reports free tracks on
  every one of them, the detailed route ends with no open net, and
  sign-off's routing check passes. The item stands in ``signoff/pending``.
* Five mutants of the top survive without a test or a proof (12, 14, 99,
  107 and 108), each with its reason in the run record M5. Top mutant 100
  and partition mutants 90 and 97 are proved equivalent by ``make proofs``.
* The walker ports must take their responses within bounded time, which
  the block cannot check itself (integration notes, section 11.1).
* The flow's extraction reads the top's long paths about 24 ps faster than
  sign-off's, and the routed ECO keeps a setup margin of 35 ps for it.
