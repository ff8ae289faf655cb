=================================
Klangor-RNC release notes, 1.0
=================================

1. Release
==========

Release 1.0 of Klangor-RNC is the remote tree-node cache of one walker
cluster on ASAP7 at 900 MHz: the top ``rnc``, an L-shaped block of
664.200 um by 332.100 um with its northeast quarter cut out, holding eight
copies of the cache-bank partition ``rnc_bank`` (126.144 um by 83.430 um,
twelve SRAM macros each). It is signed off by run C3, ``make signoff`` from
a clean checkout of commit 057e490 with an empty build folder. The commits
after 057e490 change only documents and run records, so the design that C3
built is the design of this release.

2. Contents
===========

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

3. Sign-off results
===================

Both levels pass their whole sign-off runs in C3, and both pass again with
``signoff run --release`` (section 4). The table below gives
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

4. Release runs
===============

``signoff run --release`` was run on C3's build for both levels, one level
at a time, while C3's ``make signoff`` was still running (the partition's
release run ended at 04:09, the top's at 05:20, and ``make signoff`` at
06:42). Both passed, each with its record check comparing the figures of
C3's ``--record`` run::

    SIGNOFF PASS rnc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rnc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The global-route item of section 5 stayed listed in ``signoff/pending``
while both release runs passed.

5. Open items
=============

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
