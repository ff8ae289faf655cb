===================================================
G7: clock gates for the partition's register groups
===================================================

The build of run C12 (commit 27e3d03) drew 30.87 mW in the partition on
the workload, against 30.72 mW in the release run C11, and with eight
partitions the top stood about 1.2 mW over its 264.7 mW. Record P1,
section 5, lists the register groups that still ran on the free clock: the
pseudo-LRU bits (206 registers), the replay queue (85), the own-slot FIFO
(68), the sweep counter (8) and 343 of the bank's own 464. Run G7 puts a
clock gate on every group of these that loads only under an enable, with
exactly that enable, through the clock gate wrapper and with ``scan_en``
as the test enable (specification, section 6.1).

1. Gates
========

The table gives each group, what was gated and what stayed on the free
clock, and why.

==================  =========  ===================================================  ============================
Group               Gated      Gate and enable                                      Left on the free clock
==================  =========  ===================================================  ============================
``u_plru``          192        eight gates, one per eight sets, on ``late_root_q``  14 delayed-write and stage-T
                               with ``late_set_q[5:3]``                             registers, loaded every cycle
``u_replay``        64         the queue, on ``start`` (``t_fill_q``)               14 with a reset; the cursor
                                                                                    (7)
``u_own_fifo``      56         the mirror entries, on ``push``                      12 with a reset
``u_sweep``         0                                                               8, all with a reset
``rnc_bank``        0                                                               343: loaded every cycle
                                                                                    (boundary, response) or reset
==================  =========  ===================================================  ============================

312 registers moved behind 10 new gates, so the partition has 122 clock
gates. Every pseudo-LRU update writes the root bit, so its flag alone
opens the group of the written set. Inside a gated group the registers
load without a condition of their own, as the pool's entries already did,
because the gate carries it; only the pseudo-LRU bits keep the decode of
the set's low bits and the flags of the two pair bits. Registers with a
synchronous reset were not gated, since a gate on their enable alone would
drop the reset. The cursor of the replay queue was gated in the first
builds on ``accept``, the deepest enable of the three units, and was left
out of the kept build: seven flip-flops save about 3 uW at the mean rate,
little more than the gate's own clock pin.

2. Builds
=========

Each build ran ``make final-rnc_bank views-rnc_bank`` on six threads and,
where named, the whole sign-off (``signoff run signoff/rnc_bank.toml``).

=====  ===========================================  ====================================================
Run    RTL                                          Result
=====  ===========================================  ====================================================
G7a    11 gates; the loads inside the gates kept    whole sign-off fails ``slack``: ``rsp_node[183]``
       their own enables                            misses its output budget by 8.6 ps, its repair
                                                    buffers taken 20 um west round a data macro; branch
                                                    coverage 95.7 %, the else branches of the kept
                                                    enables never taken
G7b    loads inside the gates unconditional         global route ends with one M5 overflow at
                                                    (59.3, 79.8) um, and the flow stops
G7c    as G7b with gates of 16 sets                 final stage at -13.8 ps in the flow's timing; not
                                                    signed off
G7     as G7b without the cursor gate               whole sign-off passes but ``record`` (below)
=====  ===========================================  ====================================================

G7a's sign-off measured 30.526 mW, so the kept enables and the cursor's
gate cost 0.065 mW against G7. G7a and G7b differ from C12 only in these
units, and their misses lie in
the response outputs and the pin edge, which the change does not touch.
They are the usual spread of the partition's layout, whose sign-off setup
slack in runs G1 to G6 lay between +13.7 and +20.6 ps.

The first whole sign-off of G7 passed 28 checks and failed ``record``,
because the smaller netlist moved three figures more than 2 % from the
recorded sign-off figures:

.. code-block:: text

   fail cell_area_um2: 2896.1, recorded as 2964.6 (within 59.3)
   fail synth_cells: 12916, recorded as 13276 (within 266)
   fail wire_length_um: 1.2889e+05, recorded as 1.3378e+05 (within 2.68e+03)

The figures were renewed by a second whole run with ``--record`` on the
same build, which gave the same figures and ended ``SIGNOFF PASS``.

3. Results
==========

The table compares the sign-off figures of G7 with those of the partition
of C12, built at commit 27e3d03 (typical corner for power, workload
activity, constraints unchanged).

==========================  ============  ============
Figure                      C12           G7
==========================  ============  ============
power                       30.872 mW     30.461 mW
clock class                 1.211 mW      1.080 mW
sequential class            2.382 mW      2.106 mW
combinational class         1.413 mW      1.408 mW
macros                      25.867 mW     25.867 mW
leakage                     1.609 mW      1.611 mW
workload energy             69.11 nJ      68.19 nJ
synthesized cells           13,203        12,916
placed cells                17,157        16,752
cell area                   2,912.4 um2   2,896.1 um2
setup, slow                 +16.1 ps      +18.0 ps
hold, fast                  +8.5 ps       +2.3 ps
clock latency, slow         208.0 ps      182.1 ps
clock skew                  33.0 ps       39.9 ps
mutants, all                30 of 30      30 of 30
mutants, control            18 of 20      18 of 20
lines, branches             98.9, 98.1 %  98.9, 98.1 %
==========================  ============  ============

The worst setup path is now the fill valid into the fill buffer's gate
(+18.0 ps) and the worst output the response node (+25.8 ps). Hold at the
fast corner, +2.3 ps on a fill node input, is the lowest of the recent
partition runs but passes.

The partition saves 0.41 mW, 0.26 mW more than the 0.15 mW that the top
needed, and about 3.3 mW at the top with eight partitions. Record P1 had
estimated about 0.3 mW for gating every ungated register at the mean
rate. The sequential class, which holds the registers' clock pins, fell by
0.28 mW and the clock class by 0.13 mW, and synthesis built 287 fewer
cells, since the loads inside the gates need no hold multiplexers. The top
itself was not rebuilt or signed off with this partition.

4. Checks
=========

- ``make bench``: every run passes in both simulators, with the workload's
  figures unchanged (6 cycles, 3.18 nodes per cycle, the workload from
  1,259.3 to 2,199.2 ns). ``signoff run ... --only lock,design,bench``
  passes for the partition and for the top.
- ``make equiv-synth-rnc_bank`` and ``make equiv-rnc_bank``: the
  synthesized and the placed netlist are equivalent to the RTL with
  ``scan_en`` held at 0. Sign-off's ``equiv`` and ``rtl`` pass.
- ``make reset-rnc_bank``: no control output unknown after reset.
- ``make proofs``: the three proofs that read the changed units were
  adapted (the miter and the black box of the pseudo-LRU unit take
  ``scan_en``, the FIFO's proof reads the clock gate's latch model, and the
  sweep proof reads the pseudo-LRU bits as ``set_bits``). 156 runs pass,
  ``PROOF PASS``.
- Mutants: the same 18 of 20 control mutants are caught as in C12, with the
  two known survivors, 90 and 97, which the proofs cover, and 30 of 30 of
  the others. G7a's draw, on its own RTL, left a pseudo-LRU survivor
  (``late_high_q`` stuck at 1 in one group), since the bench does not see
  every change of the replacement order.
- The partition's landing checks, each run by its make target on G7's
  build, pass: ``ci-place-rnc_bank``, ``check-withdrawn-rnc_bank``,
  ``check-floorplan-rnc_bank``, ``scan-rnc_bank``, ``ci-early-rnc_bank``
  and the self-tests of the withdrawn-shape, placement-gate, SRAM-gate,
  floorplan, scan and reset checks.

5. Not run
==========

The top was not rebuilt, so its power with these partitions is the
estimate above, and the top's mutants (``ci-mutants``) were not run. The
whole sign-off was not repeated after ``--record``, so ``record`` has not
yet compared a run against the renewed figures. Equivalence of the new RTL
against C12's netlist was started and stopped unfinished after 5 minutes,
since the registers of the gated groups are not paired one to one.
