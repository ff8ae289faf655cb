=========================================
C12 to C15: clean runs of release 1.3
=========================================

Each run is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
the commit named, with an empty build folder, on this machine's default
of six threads for the flows.

1. C12: the partition closed against B18
========================================

C12 (commit 27e3d03, after two restarts at earlier commits for the budget
changes of runs/B_port_budgets.rst, section 10) closed the partition
against the budgets B18 and built the top on it with the planned clock
trunk. The partition passed its whole sign-off (28 checks, setup
+16.1 ps, hold +8.5 ps, 30.87 mW). The top's routed ECO ended at setup
+40.5 ps and hold +5.0 ps in the flow, and its sign-off found:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.002669 ns (at least 0), u_reset_ctrl.bank_reset_q[0]$_DFF_P_/QN
              to g_port[2].g_corridor.u_lane_near_b/select_q$_SDFF_PP0_/SI; 1 of 23860 endpoints miss
   PASS  power        4 of 4 items passed

The scan link that missed runs between two registers of the south strip,
a bank's reset register and a lane's select register, which hung on long
leaves of the walker strip's and the link hub's taps: the 38 registers
outside the walker strip and the hub spread over 75 ps (461.3 to
536.3 ps). ``make clock-insertion`` read 463.1 ps at the port registers
against 450.0 ps, because the partition's own insertion delay came out at
210.2 ps (C11: 187.5 ps). The top's own cells drew 19.36 mW on the
workload and the eight partitions 246.98 mW, 266.34 mW in all against
264.7 mW. The run was stopped during the top's DRC, after those checks.

Fixes: B17's budgets stand (budget record, section 10), and the south
strip's registers get taps of their own under each partition of the south
row (specification, section 6.5).

2. C13
======

C13 (commit e434853) built the partition of runs K6 and D8 again (its
insertion delay 187.5 ps, 636 of 2,908 hold buffers out, setup +11.5 ps
and hold +3.4 ps in the flow) and passed its sign-off, and built the top
with the south strip's taps. Its global route put bank 7's clock at
458.6 ps, 22 ps later than D8's on the same trunk, and the top's own cells
of C12 (19.36 mW) with eight such partitions would have drawn about
265.0 mW. The run was stopped in the top's ECO, and the trunk's clock nets
were held to M6 and M7 (run record D1 to D9, trial D9) and the partition's
register gates added (run record G7).

3. C14
======

C14 (commit 8acdc38, its third try) carries the register gates. Its first
two tries stopped after the partition's global route, with one M5 edge
over beside two neighbouring north-edge pins that no layer reserve
changed; the partition's global route may now end with up to two edges
over, which the detailed router settled. Both levels passed their whole
sign-off:

.. code-block:: text

   SIGNOFF PASS rnc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rnc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   port_skew/func/SS/core_clk: 0.007822 ns (at most 0.05555), mean 0.4209; 0 of 1661 port registers over

=============================================  ==============  ==============
Figure                                         ``rnc_bank``    ``rnc``
=============================================  ==============  ==============
setup slack, worst mode and corner             +21.0 ps        +46.1 ps
hold slack, worst mode and corner              +3.0 ps         +9.7 ps
power on the workload                          30.31 mW        261.6 mW
insertion delay at the port registers, slow    201.2 ps        420.9 ps
static drop                                    0.261 %         1.116 %
=============================================  ==============  ==============

The register gates deepened the partition's tree: its flops come
187.0 to 215.5 ps after its pin (mean 202.9 ps, C11: 187.5 ps). The
top's own insertion check read the flow's extraction with the late derate,
455.2 ps at the port registers where sign-off reads 420.9 ps, and held it
to a fixed 450.0 ps; it now derives its bound from the partition that the
top is built on, as the specification does (467.0 ps for this partition),
and passes on C14's build.

4. C15: release run of 1.3
==========================

C15 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 5c76d10, started at 00:39. Its flows built C14's final DEFs of
both levels again byte for byte (and so the same clock balance, ECO report
and sign-off figures), and only the top's insertion check changed: it now
derives its bound from the partition's own insertion delay, as the
specification does. Both levels passed their whole sign-off:

.. code-block:: text

   SIGNOFF PASS rnc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rnc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   port_skew/func/SS/core_clk 0.007822 ns (at most 0.05555), g_port[2].u_port_in/second_bank_q[7]$_DFF_P_/CLK at 0.4288, mean 0.4209; 0 of 1661 port registers over
   power_mw 261.579 (rnc), 30.306 (rnc_bank)

The project's own checks of C15 that had ended at this commit, those of
``make signoff`` and, for its last steps, the same targets run on its
build from the same checkout into folders of their own:

.. code-block:: text

   SCAN PASS rnc_bank: every chain shifts its pattern, every flop is on a chain
   RESET PASS rnc_bank: no control output unknown after reset
   SCAN PASS rnc: every chain shifts its pattern, every flop is on a chain
   RESET PASS rnc: no control output unknown after reset
   VT SHARE PASS      (partition 9.1 %, top 2.1 %, whole design 7.1 %)
   CHANNELS PASS      (widest 6.480 um)
   LAYERS PASS        (partition M1 to M6, top M1 to M7)
   DROP PASS          (together VDD 1.080 %, VSS 1.377 %)
   core_clk insertion delay at the port registers 455.2 ps, limit 467.0 ps: met
   flat timing, func, slow: setup +28.9 ps, hold +19.3 ps, no violation

The failure cases of the SLVT, channel, layer, drop and flat-timing checks
failed as they must; the port-budget check's need flat timing, whose
fast-corner and shift sessions were still running at this commit, as were the top's scan self-tests in ``make
signoff``. ``signoff run --release`` passed on both levels (29 and 30 checks, record
compared).

5. C16: release run of 1.3
==========================

C16 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit d136726, which holds the configuration fixes of run record V and
the top's outline check. Its flows built trial V1's final DEFs of both
levels again byte for byte, and the partition's sign-off figures equal
C15's. Both levels passed their whole sign-off:

.. code-block:: text

   SIGNOFF PASS rnc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rnc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   port_skew/func/SS/core_clk 0.0070099 ns (at most 0.05555), g_port[0].u_rsp_queue/head_node_q[13]$_DFF_P_/CLK at 0.4349, mean 0.4279; 0 of 1660 port registers over
   power_mw 261.168 (rnc), 30.306 (rnc_bank)

The project's own checks, all run by ``make signoff`` itself:

.. code-block:: text

   SCAN PASS rnc_bank: every chain shifts its pattern, every flop is on a chain
   RESET PASS rnc_bank: no control output unknown after reset
   SCAN PASS rnc: every chain shifts its pattern, every flop is on a chain
   scan_shift.py failed on fault lockup-bypass, as it must
   scan_shift.py failed on fault lockup-phase, as it must
   scan_shift.py failed on fault first-stage-last, as it must
   RESET PASS rnc: no control output unknown after reset
   OUTLINE 6 corners as expected
   OUTLINE PASS
   VT SHARE PASS      (partition 9.1 %, top 3.4 %, whole design 7.5 %)
   CHANNELS PASS      (widest 6.480 um, from u_bank2 to u_bank4)
   LAYERS PASS
   DROP PASS          (together VDD 1.080 %, VSS 1.377 %)
   FLAT TIMING PASS   (func slow +63.1 / +19.3 ps, func fast +170.5 / +9.1 ps,
                       shift slow +2,528.5 / +19.3 ps, shift fast +3,532.9 / +9.1 ps)
   core_clk insertion delay at the port registers 463.5 ps, limit 467.0 ps: met
   FAIL  fast: fill_outputs: longest top side 418.5 ps is shorter than its worst path's 437.7 ps
   PORT BUDGETS FAIL

The failure cases of the SLVT, channel, layer, drop, flat-timing and
port-budget checks failed as they must, and the insertion check stopped
on a limit of 1 ps as it must. The withdrawn-shape check found no
withdrawn shape in either level's final netlist, DEF and GDS. ``make
signoff`` ran every step and exited 2, on the port-budget check alone.

The port-budget check derives budgets from the slow session and compares
the fast one. In each session its pin sweep measures every partition pin's
top side, and it must not fall more than 1.5 ps short of what the group's
worst path gives. At the fast corner the fill outputs fall 19.2 ps short
(418.5 ps on ``u_bank0/fill_ready``, whose first load outside is a
repeater, against 437.7 ps); at the slow corner they agree (785.1 against
785.4 ps). The cause was not found, and the check stays listed in
signoff/pending. Flat timing, which the budgets do not change, passes in
all four sessions. C16's top takes more than B17 on the response valids
(881.9 against 870 ps, flat slack 63.1 ps), the response data (864.9
against 815 ps, 73.0 ps) and the fill outputs (785.1 against 785 ps,
139.8 ps).

``signoff run --release`` was run on C16's build after its ``make
signoff`` had ended, each level into a folder of its own, the partition
first. Both passed with the record compared:

.. code-block:: text

   SIGNOFF PASS rnc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rnc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
