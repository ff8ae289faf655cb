============================================
C2 and C3: make signoff from clean checkouts
============================================

Runs C2 and C3 are ``make signoff SIGNOFF_FLAGS=--record`` in fresh clones
whose build folders were empty links to folders under /var/cache. C2 was
cloned at commit a6a86c9 (the landing buffers of run record Z), C3 at
commit 057e490, which adds the SLVT recovery of the top's ECO. Each clone
stood beside the project's lock, so both lock checks ran. Each builds both
levels from the RTL and runs, in order, the partition's flow, views,
sign-off run and own checks, then the top's flow, its withdrawn-shape
check, its sign-off run, views and own checks, and flat timing.

1. C2
=====

The partition reproduced C1 (its final DEF is the same byte for byte), and
the top reproduced W18: the routed ECO took setup from +14.9 ps to +52.7 ps
with +8.6 ps of hold and the same instance counts (307,855 before, 308,214
after), and the global route ended with 15 gcell edges over the adjusted
capacity. Both whole sign-off runs passed::

    SIGNOFF PASS rnc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  electrical   13 of 13 items passed, 225 s
    PASS  slack        42 of 42 items passed, 295 s
    PASS  ir           2 of 2 items passed, 896 s
    PASS  routing      6 of 6 items passed, 1105 s
    PASS  drc          3 of 3 items passed, 1903 s
    SIGNOFF PASS rnc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures: setup +37.5 ps (bank 3's rsp_valid[0] to port 0's
response queue, functional mode, slow corner), hold +8.4 ps, worst slew
270.8 ps against 320 ps, drop 1.414 % on VDD and 1.840 % on VSS, 421.6 mW
on the workload.

One of the project's own checks failed: the top's SLVT share was 33.0 %
against the specification's 32 % (C1: 23.3 %), so ``make signoff`` ended
with a failure. The cells were counted stage by stage in the main build,
which reproduces C2: 6.1 % after placement, 3.4 % after the clock tree and
33.0 % after the repair that follows global routing, which took 16,700
cells to SLVT. The routed ECO swapped only 6. Commit 057e490 adds an SLVT
recovery to the ECO: cells with at least 30 ps over its setup margin go
back to their LVT twins, most slack first, while setup and hold stay
within the margins, until the share is at most 25 %. On the main build
(run W19) it took 4,800 of the 18,201 candidates back, to 24.4 %, with the
same sign-off slack (+37.5 ps, +8.4 ps) and no slew miss.

The other own checks of C2 passed. The table below gives them.

==================================  ==========================================================
Check                               Result in C2
==================================  ==========================================================
scan shift, partition               pass, 2 chains; the cut chain fails as it must
reset, partition                    pass; the tied-off reset fails as it must
scan shift, top                     pass, 8 chains through the banks; lockup-bypass,
                                    lockup-phase and first-stage-last fail as they must
reset, top                          pass, no control output unknown after release
SLVT share                          FAIL: top 33.0 % (partition 1.2 %, whole design 10.1 %)
channels                            6.480 um at most: pass
routing layers                      partition M1 to M6, top M1 to M7: pass
drop share                          VDD 1.746 %, VSS 2.251 % against 2.5 %: pass
failure cases of the flat checks    each fails its bad input, as it must
flat timing                         pass in all four sessions (below)
==================================  ==========================================================

Flat timing, with both levels' final netlists and SPEF (``make flat``)::

    session      stage    setup ps   hold ps  setup TNS ns  endpoints            top s/h      partition s/h       crossing s/h
    func_slow    routed       58.6      25.6           0.0        0/0        82.0 / 25.6       113.7 / 26.5        58.6 / 90.5
    func_fast    routed      176.9       8.5           0.0        0/0        176.9 / 8.5        545.8 / 9.1       320.3 / 30.8
    shift_slow   routed     4619.0      25.6           0.0        0/0      4619.0 / 25.6      9002.7 / 26.5      5494.6 / 90.5
    shift_fast   routed     4734.5       6.4           0.0        0/0       4734.5 / 6.4       9434.8 / 9.1      5658.3 / 30.8
    FLAT TIMING PASS

At the slow corner the time that the top leaves outside the partition is
over the partition's port budget on five of its nine port groups (lane
outputs 862.4 ps against 710 ps), and every one of those paths still has
at least 58.6 ps of setup slack, since the partition's side of each is
shorter than its budget assumes. The partition's budgets were left as they are.

2. C3
=====

C3 reproduced C2 up to the routed ECO, which then took 4,800 of the 18,201
candidate cells from SLVT back to LVT and ended at 24.4 %::

    before  setup     14.9 ps, tns        0.0 ps; hold     8.6 ps
    after   setup     52.7 ps, tns        0.0 ps; hold     8.6 ps
    SLVT share 33.0 % before, 24.4 % after, 4800 of 18201 candidates back to LVT
    final   setup     52.7 ps, tns        0.0 ps; hold     8.6 ps

Its final DEF has the same components as C2's at the same places, and the
same wires; 4,800 cells differ, each an SLVT cell of C2 that is its LVT
twin in C3, and no clock cell is among them. The withdrawn-shape check
passed both levels' final netlists, DEFs and GDS. Both whole sign-off runs
passed::

    SIGNOFF PASS rnc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  electrical   13 of 13 items passed, 366 s
    PASS  slack        42 of 42 items passed, 368 s
    PASS  ir           2 of 2 items passed, 969 s
    PASS  routing      6 of 6 items passed, 1014 s
    PASS  drc          3 of 3 items passed, 2000 s
            note: the deck ran on 456 of the die's 2278 windows; --seed draws others
    SIGNOFF PASS rnc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures are C2's (setup +37.5 ps, hold +8.4 ps, worst slew
270.8 ps, drop 1.414 % and 1.840 %), with 421.3 mW on the workload, of
which 0.47 mW leakage (0.57 mW in C2).

``signoff run --release`` ran on C3's build for each level in turn, with a
folder of its own, while ``make signoff`` was still running: the
partition's release run ended at 04:09, during the top's part of
``make signoff``, and the top's at 05:20, before ``make signoff`` ended at
06:42 with the top's own checks. Both passed, the record check comparing
C3's recorded figures::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rnc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rnc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

C3's own checks all passed, and ``make signoff`` ended with status 0 after
2 h 55 min. The table below gives them.

==================================  ==========================================================
Check                               Result in C3
==================================  ==========================================================
scan shift, partition               pass, 2 chains; the cut chain fails as it must
reset, partition                    pass; the tied-off reset fails as it must
scan shift, top                     pass, 8 chains through the banks; lockup-bypass,
                                    lockup-phase and first-stage-last fail as they must
reset, top                          pass, no control output unknown after release
SLVT share                          partition 1.2 %, top 24.4 %, whole design 7.7 %: pass
channels                            6.480 um at most: pass
routing layers                      partition M1 to M6, top M1 to M7: pass
drop share                          VDD 1.746 %, VSS 2.251 % against 2.5 %: pass
failure cases of the flat checks    each fails its bad input, as it must
flat timing                         pass in all four sessions (below)
==================================  ==========================================================

Flat timing of C3 (``make flat``)::

    session      stage    setup ps   hold ps  setup TNS ns  endpoints            top s/h      partition s/h       crossing s/h
    func_slow    routed       58.6      25.4           0.0        0/0        82.0 / 25.4       113.7 / 26.5        58.6 / 90.5
    func_fast    routed      176.9       8.5           0.0        0/0        176.9 / 8.5        545.8 / 9.1       320.3 / 30.8
    shift_slow   routed     4619.0      25.4           0.0        0/0      4619.0 / 25.4      9002.7 / 26.5      5494.6 / 90.5
    shift_fast   routed     4734.5       6.4           0.0        0/0       4734.5 / 6.4       9434.8 / 9.1      5658.3 / 30.8
    FLAT TIMING PASS
