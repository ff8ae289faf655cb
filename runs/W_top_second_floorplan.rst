==========================================================
V1 to V6 and W2 to W3: the second top floorplan in the flow
==========================================================

The top's second floorplan puts all four response lanes in one south strip
and closes channel 1 and the column channels to the layers along them
(floorplan document, sections 1 to 5). Runs V1 to V5 and the placement of
W2 are trial placements with the trial global route of
``flow/rnc/report_place.tcl``; the floorplan document, section 8.2, gives
their table and what each changed. Runs V6, W2 and W3 are the flow from
that placement through scan, the clock tree, global and detailed routing
and the final stage (``make -f flow/rnc/rnc.mk rnc-final``, six threads),
on the partition's routed views, whose SRAM models are typical only, so
all slacks are estimates. No sign-off run was made on them.

1. Runs
=======

The table below gives each flow run. Slacks are the flow's own figures at
the slow corner (setup) and fast corner (hold) on the global route's
parasitics after its setup and hold repair, with OCV and uncertainty.
Overflow is the router's total over its gcell edges.

===  ===================================  ========  ========  ========  ====================  ==========
Run  Change                               Setup ps  Hold ps   Overflow  Detailed route        Extraction
===  ===================================  ========  ========  ========  ====================  ==========
V6   flow on the placement of V5          -597.8    -102.4    5         19,393 left after     fails,
                                                                        5 rounds, 0 open      6,950 faults
W2   lane band 30 um, arbiter east of     -258.9    +7.5      20        325 left after        fails,
     ports 1 and 2, link pins inset                                      14 rounds, 0 open     22 faults
W3   link pins 20 um from the corner,     -387.5    +9.7      19        0 after 7 rounds;     SPEF of
     soft keep-out for the walker pins,                                 the second pass put   73,833 nets
     second route pass with a new seed                                  268 back
===  ===================================  ========  ========  ========  ====================  ==========

2. Route
========

In V6 the router's violations lay in the 10 um band of the south strip
that held every lane segment (y 40 um to 50 um, 17,000 of 19,386 in its
last report), on M3 and M5, where the pins of 4,400 lane gates per column
met the via stacks of the responses coming down on M7. The global route
had no overflow there, so the cause was pin density, not the count. W2
spread the band to 30 um and left 325 violations in two spots: the link
pins 2 um from the notch's inner corner, where the fill rises and the
misses descend the notch strip, and the walker pins of port 0, on every
other M4 track, where the port queues stood against them. W3 moved the
link pins 20 um from the corner and kept global placement 4 um from the
west edge along the ports. Its detailed route fell to 0 violations in
seven rounds (15,463, 7,770, 5,705, 2,957, 2,173, 43, 0). The second pass
with another seed, added in W2 for the violations that the router leaves
when it rests, then ran on the clean route and put 268 back; it now runs
only when the first pass leaves violations. W3's final files hold the
route with those 268 violations. The route stage with that change was not
run again in this session.

3. Timing
=========

The trial global route of W2 reads -116.4 ps after setup repair with ideal
clocks; behind the clock tree the flow reads -258.9 ps (W2) and -387.5 ps
(W3). The clock tree of core_clk is 311 ps to 590 ps deep with 202 ps to
212 ps of skew, most of it on purpose, since the top's flops must lag the
partitions' clock pins by their 187 ps of insertion delay. On the global
route's parasitics its trunk stages grow to 140 ps to 150 ps each, because
the tree's branches were planned straight over the partitions, where the
top has no horizontal layer, and route round them in the strips. The
worst paths are the responses of the upper rows through their port
valid's fan-out to port 3's queues (design review finding F6), the slots
from the ports to the far banks, and the link FIFO words; scan_en, which
the flow leaves free, adds paths that sign-off holds constant.

Hold repair added 9,271 (V6), 9,290 (W2) and 9,702 (W3) buffers behind
the clock tree. A direct scan link has 15 ps of hold margin at the fast
corner (the scan input's hold time is about -4 ps, clock to output 29 ps,
less 8 ps of uncertainty and 10 ps of repair margin), and 5% OCV on the
unshared part of a 9- to 16-level tree takes more than that between most
neighbours of a chain. A stitch that keeps each chain's neighbours under
one leaf buffer would remove most of them; it was not built.

4. Not done
===========

No sign-off run was made on these runs, so the top's setup and hold with
extracted parasitics, its drop, DRC and LVS were not measured. The route
stage of W3 with the conditional second pass, the flat timing across the
levels and the hand-off views of the top wait for the next run.
