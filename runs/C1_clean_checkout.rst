=========================================
C1: make signoff from a clean checkout
=========================================

Run C1 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 172d89d, whose build folder was an empty link to a folder under
/var/cache. It builds both levels from the RTL (synthesis, the partition's
flow and views, its whole sign-off run, its own checks, then the top's
flow, the withdrawn-shape check and the top's whole sign-off run). The
clone stood beside the project's lock, so both lock checks ran.

A first clone (commit ded2366's parent) stopped at the partition's global
route with one M6 edge over capacity; its cause and fix are in run record
Y, section 5. A second clone outside the lock's folder was stopped by hand
after the partition's sign-off, so that the lock check would apply. C1 is
the third.

1. Partition
============

The partition's flow reproduced B11 (and B12) with no global-route
overflow, and its whole sign-off run passed every check::

    PASS  lock         2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rnc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup slack +82.9 ps, hold +8.7 ps, drop 0.332 % on VDD and
0.411 % on VSS (limit 0.5 %), 49.96 mW on the workload, 13,185 cells from
synthesis. The withdrawn-shape check passed its final netlist (32,448
identifiers), DEF (42,401 components of 100 masters) and GDS (123 cells).
Its own checks passed: the scan shift through both chains, and no control
output unknown after reset; each failed on its faulty copy, as it must.

2. Top
======

The top's flow reproduced W15: the routed ECO took setup from -1.6 ps to
+11.9 ps with +8.8 ps of hold and the same instance counts (309,991
before, 310,338 after), the global route ended with 14 gcell edges of
overflow, and the detailed route with the 268 notch markers. The
withdrawn-shape check passed the final netlist (64,849 identifiers), DEF
(310,338 components of 192 masters) and GDS (231 cells). The whole
sign-off run failed on electrical alone::

    PASS  lock         2 of 2 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 50 pins over; worst load_slew33974/A 0.4461 ns (at most 0.32), load_slew34123/A 0.43 ns (at most 0.32)
            fail slew/func/TT: 27 pins over; worst load_slew34123/A 0.4224 ns (at most 0.32), u_bank1/fill_ptr[9] 0.4129 ns (at most 0.3198)
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    10 of 10 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed, 2849 s
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF FAIL rnc (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup slack +0.4 ps (``scan_in[5]`` to ``u_bank5/scan_in[0]``
in the functional mode at the slow corner) and hold +8.8 ps, drop 1.41 % on
VDD at ``u_bank5`` and 1.84 % on VSS at ``u_bank7`` (limit 2 %), 420.2 mW
on the workload, of which 399.7 mW in the partitions, 0 DRC markers
outside the stock classes on 456 of 2,278 windows, and 0 open nets.

The slew misses, read from the sign-off timer's report: the lane gates of
banks 2 and 3's responses (up to 368 ps) and of the north row's relay
outputs (344 ps), the fill pins of banks 2 and 4 from the north strip's
taps (up to 365 ps), and the inputs of two repair buffers on long nets
(446 ps and 430 ps). W14, whose flow differs from C1's only by the reset
port's constraint, had none of them (worst 299 ps): the same wires are
within a few tens of ps of the limit, and the route decides. The routed
ECO aims at 205 ps and finds such nets, but its repeaters do not route:
in C1's first round the router left 1,523 violations after 10 passes, and
798 of the changed cells were put back. The item stands in
signoff/pending with the attempts made on it.

A fifth attempt after C1, run W16, routed the middle row's responses on
M7 at 0.16 um, the next width of the layer's width table (five times less
resistance). Its global route overflowed 2,645 gcell edges, mostly on M2,
M4 and M6 at the middle row's pins, where each wide wire takes 3.6 tracks
and its climbs, and it was stopped there; the change was not kept.

3. Own checks
=============

The recipe of ``make signoff`` after the top's sign-off run (the top's
views, its own checks and flat timing) was stopped by a mistaken kill
command aimed at another build, so ``make signoff`` ended with status 2
before them. The three targets were then run by hand in the same clone,
on the same build, as the recipe runs them (``make views-rnc``,
``make checks-rnc``, ``make flat``). The table below gives their results.

==================================  ==========================================================
Check                               Result in C1
==================================  ==========================================================
views of the top                    all nine written (GDS, LEF, netlist, Liberty and SPEF at
                                    the slow and fast corners, SDC of each mode)
scan shift, top                     pass, 8 chains through the banks; the faulty copies
                                    lockup-bypass and lockup-phase fail as they must;
                                    so does first-stage-last
reset, top                          pass, no control output unknown after release
SLVT share                          partition 1.2 %, top 23.3 %, whole design 7.1 %: pass
channels                            6.480 um at most: pass
routing layers                      partition M1 to M6, top M1 to M7: pass
drop share                          VDD 1.746 %, VSS 2.251 % against 2.5 %: pass
flat timing                         pass in all four sessions (table below)
failure cases of the flat checks    FAIL: the channel check passed its bad input
==================================  ==========================================================

Flat timing, with both levels' final netlists and SPEF (``make flat``)::

    session      setup ps   hold ps  top s/h         partition s/h     crossing s/h
    func_slow        11.9      26.5  31.6 / 27.4     113.7 / 26.5      11.9 / 119.1
    func_fast       176.7       8.8  176.7 / 8.8     545.8 / 9.1       278.3 / 58.2
    shift_slow     4627.8      26.5  4627.8 / 27.4   9002.7 / 26.5     5399.7 / 111.0
    shift_fast     4742.3       8.8  4742.3 / 8.8    9434.8 / 9.1      5617.2 / 58.2
    FLAT TIMING PASS

The channel check's bad input moved bank 1 1 um east, which on the first
floorplan took a channel of 11.88 um over the limit; on the second, whose
channels are 2.16 um and 6.48 um, the widened channel was 3.16 um and the
check passed it, so ``make flat`` failed its self-test. The case now moves
bank 7 12 um east (commit 90109e1, after C1); on C1's DEF the check then
fails it with a channel of 14.160 um, as it must. The flat self-test was
not run again through make on C1's build.

4. What C1 leaves open
======================

The top is not signed off: electrical fails on 50 slew pins (signoff/pending
row ``rnc:electrical``), and the global route ends with 14 edges of
overflow (row ``rnc_global_route``). Because the top does not pass,
``signoff run --release`` was not run on either level and no release was
made. The slack of the top at sign-off is +0.4 ps of setup, on a scan input
into bank 5 in the functional mode, which leaves no margin.
