=========================================
C4 to C6: clean checkouts for release 1.1
=========================================

Runs C4 to C6 are ``make signoff SIGNOFF_FLAGS=--record`` in fresh clones
of the repository, each with an empty build folder on six threads: C4 at
commit 1bd4ee7, with the hold-buffer recovery (K1), the correlation's slew
aim (Q1), the scan enable timed in shift mode (E1 to E3) and the
partition's new port budgets (B16); C5 at commit 61bb635, which adds the
rerouting of detoured nets after the routed ECO (below) and the
partition's sign-off entries for the new budgets; C6 at commit f71247a,
which adds the ECO's check of the whole routed top (section 5).

1. C4
=====

The partition built as in B16 and signed off::

  SIGNOFF PASS rnc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... setup_slack_ns=0.032593 hold_slack_ns=0.008337 timed_endpoints=23678 ...

Its scan-shift and reset simulations passed, each after its faulty copy
failed. The top's first global route ended with 16 gcell edges over the
adjusted capacity (12 on M2, tightest at (12.5, 57.0) um), and its routed
ECO reported::

  before  setup     38.8 ps, tns        0.0 ps; hold     7.9 ps
  hold buffers within 150 ps of setup 900, 454 taken out, 211 nets routed again
  recover setup     38.0 ps, tns        0.0 ps; hold     7.9 ps
  after   setup     36.7 ps, tns        0.0 ps; hold     7.9 ps
  SLVT share 26.1 % before, 24.6 % after, 800 of 13997 candidates back to LVT
  router markers 268: 268 between a link pin and the die's notch edge, 0 elsewhere

Every check of the top's sign-off that had ended passed (slack 42 of 42,
with +30.6 ps of setup on ``core_clk`` and +7.8 ps of hold; crossings 15 of
15 with scan_en free in shift mode; LVS, routing, power, drop, clocks,
mutants), except the electrical check, on one pin at every corner::

  FAIL  electrical   7 of 13 items passed, 375 s
        fail slew/func/SS: 1 pins over; worst rebuffer19096/A 0.3245 ns (at most 0.32)
        fail slew/func/FF: 1 pins over; worst rebuffer19096/A 0.3214 ns (at most 0.32)

The run was stopped by hand during the top's DRC, so its DRC, views, own
checks and flat timing did not run.

2. Cause
========

The pin's net runs from ``load_slew249714`` (a BUFx24 that the ECO's design
repair put in the south strip at (299.5, 52.1) um) to ``rebuffer19096`` in
the notch strip at (318.9, 142.3) um: 306 um of wire for a span of 109 um.
The flow itself read 307.2 ps at the pin, over its aim of 200 ps. The ECO's
repair had ended short of its aim (``Round 5 undone ... pins at or over
limits 5``), and the five pins were all on such nets: four more ran from
the link hub (x 315 to 378 um, y 142 to 166 um) to repeaters at x 291 to
303 um in the south strip, 280 to 312 um each for spans of 106 to 120 um.
The route went round the leg channel between banks 1 and 6 instead of down
it.

Routed again on their own after the ECO, in a scratch session on C4's
final database, the five nets took 108 to 134 um. All 169 signal nets of
over 100 um that ran more than twice their span plus 20 um went from
24,063 um to 10,969 um together, and no pin was left over 200 ps in the
flow.

3. Fix and run K4
=================

The routed ECO now routes every such net again after its repair
(``flow/rnc/eco.tcl``, commit 72aa0b3). Run K4 ran the new ECO on C4's
routed database (``6_0_pre_eco.odb``), with its output kept apart from C4's
build::

  recover setup     38.0 ps, tns        0.0 ps; hold     7.9 ps
  nets routed round 169, routed again: 24063 um of wire before, 10837 um after
  reroute setup     52.4 ps, tns        0.0 ps; hold     7.9 ps
  after   setup     51.7 ps, tns        0.0 ps; hold     7.9 ps

K4 was not signed off. Its slews were read instead as the correlation's
run Q2 reads them: the open extractor on K4's DEF with the platform's via
resistances, and OpenSTA with the functional constraints at the slow
corner. The same reading of C4's final DEF gives sign-off's failing pin
exactly (``rebuffer19096/A 324.5 ps``); on K4 no pin is over 290 ps.

=====================================  ==============  ==============
Figure                                 C4              K4
=====================================  ==============  ==============
flow setup after the ECO               +36.7 ps        +51.7 ps
flow hold after the ECO                +7.9 ps         +7.9 ps
nets over 2 x span + 20 um             169             rerouted
worst slew, open extractor, slow       324.5 ps        under 290 ps
=====================================  ==============  ==============

4. C5
=====

C5 built the partition exactly as C4 did (the same figures) and the top
with the rerouting of detoured nets; its routed ECO reported what K4 had.
The top's sign-off passed 28 of its 29 checks, among them electrical (13 of
13, no pin over its slew limit), slack (42 of 42: +32.1 ps of setup,
+7.8 ps of hold), DRC, LVS and the static drop. It failed the routing
check on one cut::

  FAIL  routing      5 of 6 items passed, 1198 s
        fail rules/Lef58CutSpacingTable/V6: 1 in .../routing/violations.txt: net16761 at 316.400 135.824 um
  SIGNOFF FAIL rnc (not signed off): 28 passed; failed: routing

``net16761`` was one of the 169 nets that the ECO routed again. Its
detailed route ended with 269 markers, the 268 at the notch and this cut,
which the router kept through its rounds; the final stage's marker check
read only the report of the main route, so the flow did not stop. The
router's own check of the whole final database (``drt::check_drc``, 1.5 s)
lists the same cut, with the 268 notch markers and two M2 supply rails that
end on the notch edge. C5 was stopped by hand during its own checks, once
the fault was known; its scan-shift check of the top had passed.

5. Fix and run K5
=================

After its last route the ECO now runs the router's check over the whole
top, routes again on their own the signal nets of any marker other than
those at the notch edge, up to three times, and writes the last check for
the final stage, whose marker check now reads it too (commit f71247a).
Run K5, the ECO again on C5's routed database::

  route faults beside the notch markers: 1 nets before, 0 after 1 passes
  final   setup     51.7 ps, tns        0.0 ps; hold     7.9 ps

and the marker check on K5's report::

  router markers 270: 270 between a link pin or a supply rail and the die's notch edge, 0 elsewhere

The same check on C5's final database fails, as it must (``1 elsewhere:
Cut Spacing on V6 ... (net:net16761)``).

6. C6
=====

C6 built both levels as C5 did, and its routed ECO reported what K5 had::

  route faults beside the notch markers: 1 nets before, 0 after 1 passes
  nets routed round 169, routed again: 24063 um of wire before, 10831 um after
  final   setup     51.7 ps, tns        0.0 ps; hold     7.9 ps
  router markers 268: 268 between a link pin or a supply rail and the die's notch edge, 0 elsewhere
  router markers 270: 270 between a link pin or a supply rail and the die's notch edge, 0 elsewhere

Both levels signed off::

  SIGNOFF PASS rnc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rnc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table below gives the main figures of the two sign-off runs.

=======================================  ======================  ======================
Figure                                   ``rnc_bank``            ``rnc``
=======================================  ======================  ======================
setup slack, worst mode and corner       +32.6 ps                +32.1 ps (``scan_in[5]``
                                                                 into bank 5, func)
setup slack between registers            same                    +49.9 ps (bank 5's
                                                                 ``rsp_valid[1]`` to port
                                                                 1's response queue)
hold slack, worst mode and corner        +8.3 ps                 +7.8 ps
worst slew                               93.5 ps of 100 ps       247.6 ps of 320 ps
static drop, VDD and VSS                 0.332 %, 0.411 %        1.413 %, 1.839 %
routing check                            0 violations            0 violations, 0 of 57,472
                                                                 nets open
scan enable, shift, slow corner          timed                   +2,745.8 ps to bank 7
power, workload, typical corner          49.92 mW                420.5 mW
mutants, all and control logic           30 of 30, 18 of 20      28 of 30, 16 of 20
=======================================  ======================  ======================

``signoff run --release`` ran on C6's build for each level with a folder
of its own: the partition's between the partition's and the top's parts
of ``make signoff`` (11:55 to 12:05), the top's after the top's sign-off
run had ended and while ``make signoff`` wrote the views and ran the
project's own checks (12:31 to 13:05). Both passed, comparing C6's
recorded figures::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rnc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rnc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` ended with status 0 after 2 h 30 min (11:44 to 14:15). The project's own checks gave:

==================================  ==========================================================
Check                               Result in C6
==================================  ==========================================================
scan shift, partition               pass; the cut chain fails as it must
reset, partition                    pass; the tied-off reset fails as it must
scan shift, top                     pass; the three faulty copies fail as they must
reset, top                          pass, no control output unknown after release
SLVT share                          partition 2.9 %, top 24.6 %, whole design 8.8 %: pass
channels                            6.480 um at most: pass
routing layers                      partition M1 to M6, top M1 to M7: pass
drop share                          VDD 1.745 %, VSS 2.250 % against 2.5 %: pass
withdrawn shapes                    none in either level's final files: pass
failure cases of the flat checks    each fails its bad input, as it must
flat timing                         pass: +35.9 ps setup (func, slow), +6.3 ps hold (func, fast)
==================================  ==========================================================

Flat timing, with both levels' final netlists and SPEF (``make flat``)::

    session      stage    setup ps   hold ps  setup TNS ns  endpoints            top s/h      partition s/h       crossing s/h
    func_slow    routed       35.9      25.9           0.0        0/0        69.8 / 26.2        61.7 / 25.9        35.9 / 88.0
    func_fast    routed      165.2       6.3           0.0        0/0        165.2 / 6.3        515.6 / 8.1       276.4 / 37.5
    shift_slow   routed     2551.4      25.9           0.0        0/0      3048.0 / 26.2      8950.7 / 25.9      2551.4 / 88.0
    shift_fast   routed     3505.5       6.3           0.0        0/0       3863.2 / 6.3       9404.6 / 8.1      3505.5 / 37.5
    FLAT TIMING PASS

At the slow corner the top's side of ``fill_valid`` is 814.4 ps against
the new budget of 800 ps, derived from C3's top (768.8 ps): the routed
top of C6 is not C3's. The path keeps +58.8 ps of setup in flat timing,
and the other ten groups stay within their budgets. The budgets were not
derived again from C6.

