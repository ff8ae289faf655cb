=================================================================
N1 to N10: the walker strip's south end in the top's global route
=================================================================

Release run C11 routed the top with no gcell edge over the adjusted
capacity, but its global route named the south end of port 0's pins,
(12.5, 57.0) (14.8, 59.3) um, at 119 % of what detailed routing can fill,
and runs C8 and T21 had ended with 36 and 27 edges over there. Runs N1 to
N9 took the top of commit 0e98e3d from the floorplan to the end of the
routing stage's first step (the global route and the repair after it), on
C11's synthesized netlist and partition views, on four threads, with the
global placer's random seed set to 1 to 5 through the stock flow's
``GLOBAL_PLACEMENT_ARGS`` (seed 1 is the flow's own). N1 is C11's flow and
reproduced C11's ``5_1_grt.odb`` bit for bit, N2 to N4 are C11's flow on
other seeds, and N5 to N9 carry the change of section 2. N10 took N5 on
through detailed routing.

The router names only its tightest area, so the figure of C11's 119 % area
in the other runs is a reading taken here. A reading counts the wires on
each gcell edge of an area, from the route's own segments, against the
edge's tracks less the supply straps and less the flow's adjustments (half
of M2, a tenth of M3 to M7), as the floorplan's section 5.1 counts
capacity. The vertical reading takes the M3, M5 and M7 edges together. To
write the segments, each run's first global route was repeated on its
clock-tree database with the flow's settings, and named the same tightest
area as the run.

1. Cause
========

The 119 % area is full on the vertical layers and half full on the
horizontal ones. The table below gives C11's reading there.

=====  =============  =======
Layer  Wires, tracks  Reading
=====  =============  =======
M2     22 of 72       31 %
M3     148 of 165     90 %
M4     65 of 117      56 %
M5     119 of 120     99 %
M6     46 of 93       49 %
M7     95 of 96       99 %
=====  =============  =======

Most of the wires there belong to the walker ports' buffers, as the table
below shows by net group.

=================================================  ====  =====
Nets over the 119 % area, C11                      Nets  Edges
=================================================  ====  =====
output buffer to walker pin                        50    149
port 0's response queue to its output buffers      22    76
port 1's response queue to its output buffers      20    62
port 0's response queue, within                    30    78
lanes into the port queues                         39    113
clock                                              7     10
other                                              2     7
total                                              170   495
=================================================  ====  =====

The stock flow puts a buffer on every port after the placement hook has
made the regions, so the 1,170 output and 292 input buffers of the top
belong to no region. The four port regions filled the west 39 um of the
walker strip from port 0's first pin at 56.4 um to port 3's last at
184.5 um, and the arbiter's region the next 20 um level with ports 1 and
2. Placement counts a region as taken for every other cell, so the
buffers could stand only beyond the regions' ends: those of ports 0 and 1
at the south end, those of ports 2 and 3 at the north end. Port 1's node
buffers stood a median 33.9 um below their pins (255 of 256 more than
5 um off), and port 0's tag buffers 25 um below theirs. Each such buffer
has two wires along the strip, from its queue and back to its pin, and
all of them cross the corner where the lanes turn north. The pictures of
C11's placed cells and of the route's vertical reading, drawn from the
databases, show one block: output buffers packed along the south edge of
port 0's region, and vertical layers over 90 % in the strip's west 24 um
from the south strip up to about 80 um, where port 0's pins end.

The table below counts the cells in the corner and the vertical wires
that cross the strip 58.1 um above the south edge, in C11 and with the
change (N5, the same seed).

===============================================  ==============  ==============
Figure                                           C11 (N1)        N5
===============================================  ==============  ==============
cells in x 0 to 40, y 40 to 62 um                1,807           1,337
of them output and input buffers                 374 and 44      121 and 0
of them port 0's response queue                  902             912
cells in x 10 to 17, y 55 to 61 um (area used)   269 (99 %)      168 (94 %)
signal pins there per um2                        21.6            18.9
wires across y = 58.1 um, x 0 to 23.9 um         1,126 of 1,254  537 of 1,254
of them port buffer nets                         647             65
of them lanes                                    318             320
wires across y = 58.1 um, x 0 to 59.8 um         2,368 of 3,125  1,711 of 3,125
of them lanes, slots of the south row            1,092, 217      1,064, 223
===============================================  ==============  ==============

The lanes' turn itself takes a quarter of the west 23.9 um's tracks in
either run, and the clock and the hold buffers hardly any. N2 to N4 showed
the same corner on other seeds, tightest at 118 % with 636 to 656 port
buffer wires over the west 23.9 um, so the area did not rest on C11's
placement.

2. Change
=========

The port regions now start at 7.0 um, 3 um east of the pins' 4 um
keep-out, and end 3 um further east than before, and the arbiter's region
gives up those 3 um. Global placement puts the port buffers in the column
between the keep-out and the regions, level with their pins: in N5 the
median node buffer of every port stands within 2.1 um of its pin's height.
The port regions keep their area (port 0's 904.6 um2 of cells at 82.5 %,
as in C11), and the arbiter's use rises from 21.1 to 24.9 %. The lines
changed are these:

=========================  =====  ==================================================
File                       Lines  Change
=========================  =====  ==================================================
``flow/rnc/geometry.tcl``  11-13  ``plan::pin_escape`` (4.0 um) and
                                  ``plan::buffer_column`` (3.0 um)
``flow/rnc/pins.tcl``      136    keep-out width from ``plan::pin_escape``, still
                                  4.0 um
``flow/rnc/regions.tcl``   80-95  port regions from x = 7.0 to 41.97 um (were 0 to
                                  38.97 um), arbiter from 41.97 to 58.97 um
=========================  =====  ==================================================

The pins, their order and spacing, the lane segments and their layers are
as in C11. With the vertical layers all full at the corner, other layers
for the lanes' turn had nothing to gain, and the two earlier attempts, a
density-limited blockage and the removal of the output buffers (runs K2
and K3), had moved the area and cost setup.

3. Trials
=========

The table below gives the first global route of each run. Each area is 2.3
um square and is given by its lower-left corner, readings are vertical
ones, and edges over are those over the adjusted capacity at the end of
the first route.

===  ====  ======  ==============  ======  ========  =====  ==========  ===================
Run  Seed  Column  Tightest area   Figure  Die over  Edges  Reading at  Wires, west 23.9 um
                   (um)                    100 %     over   119 % area  (port buffer nets)
===  ====  ======  ==============  ======  ========  =====  ==========  ===================
N1   1     no      (12.5, 57.0)    119 %   0.3 %     0      95.0 %      1,126 (647)
N2   2     no      (11.4, 57.0)    118 %   0.3 %     11     92.9 %      1,060 (636)
N3   3     no      (17.1, 58.1)    118 %   0.3 %     46     92.1 %      1,116 (651)
N4   4     no      (11.4, 57.0)    118 %   0.3 %     13     93.2 %      1,118 (656)
N5   1     yes     (327.2, 165.3)  116 %   0.2 %     15     62.5 %      537 (65)
N6   2     yes     (315.8, 222.3)  115 %   0.1 %     249    73.0 %      643 (124)
N7   3     yes     (315.8, 222.3)  115 %   0.1 %     12     73.8 %      625 (88)
N8   4     yes     (315.8, 222.3)  115 %   0.1 %     10     60.6 %      560 (68)
N9   5     yes     (315.8, 222.3)  115 %   0.2 %     8      66.1 %      569 (71)
===  ====  ======  ==============  ======  ========  =====  ==========  ===================

With the column the router names the notch strip as its tightest area,
beside the east end of channel 2 in N6 to N9 and at the notch's inner
corner in N5, and no run has an edge over in the walker strip's west 40
um. Of the 120 lines of N6's congestion report, for its 249 edges, 107 lie
at the east end of channel 2, from 307 to 320 um, where N3 had 3. The
overflow table that the routing stage writes shows the move, in C11 and in
N10 (N5's route):

.. code-block:: text

   C11  Total  usage  24.00%  overflow 0
        Tightest area (12.5, 57.0) (14.8, 59.3) um: 119% of what detailed routing can fill; 0.3% of the die is above 100%.
   N10  Total  usage  23.36%  overflow 15
        Tightest area (327.2, 165.3) (329.5, 167.6) um: 116% of what detailed routing can fill; 0.2% of the die is above 100%.

The table below gives the timing of the same stage: setup at the slow
corner and hold at the fast corner, before the repair after global
routing and at the end of the stage, after the moved cells were legalized
and routed again, with the hold buffers that the stage and the tree before
it added.

===  ==============  =============  =========  =============  =============
Run  Setup before    Setup, TNS at  Hold at    Hold buffers,  Hold buffers,
     repair (ends)   stage end      stage end  stage          tree
===  ==============  =============  =========  =============  =============
N1   -235.4 (4,699)  -45.2, -0.05   +10.0      179            2,434
N2   -159.6 (2,384)  -66.0, -0.40   +9.5       228            2,436
N3   -194.3 (2,064)  -23.6, -0.05   +10.0      374            2,513
N4   -328.0 (6,494)  -16.7, -0.02   +10.0      310            2,154
N5   -323.5 (6,987)  -136.7, -59.9  +9.8       541            2,622
N6   -286.9 (5,742)  -8.2, -0.03    +10.0      380            2,086
N7   -233.6 (4,258)  -44.8, -0.24   +10.0      485            2,796
N8   -230.4 (2,938)  +37.1, 0       +10.0      261            2,754
N9   -228.7 (3,430)  +8.3, 0        +10.0      169            2,849
===  ==============  =============  =========  =============  =============

Setup is in ps and TNS in ns. In N1 and N5, whose paths were read, the
ends that miss are the lanes into the port queues. At the end of the stage
the change reads a median of -8.2 ps against -34.4 ps on C11's flow,
within the spread of the seeds, but N5, on the flow's own seed, is the
worst of the nine: its repair inserted 10,232 buffers, where no other run
inserted any, and the legalized and rerouted result missed by 136.7 ps on
1,665 ends. Before the repair the change reads 31 ps worse on average
(-260.6 against -229.3 ps), also within the seeds' spread. The tree added
2,621 hold buffers on average with the column against 2,384 without. With
the buffers beside their pins, some output paths now need hold padding: N5
put 215 hold buffers between output buffers and walker pins, N1 to N4
none.

4. Reading and the router's figure
==================================

At its tightest area the router's figure was 1.20 to 1.37 times the
reading there, as the table below shows.

====  ================  ===============  =======  =====
Run   Area (um)         Router's figure  Reading  Ratio
====  ================  ===============  =======  =====
N1    (12.5, 57.0)      119 %            95.0 %   1.25
N2    (11.4, 57.0)      118 %            93.7 %   1.26
N3    (17.1, 58.1)      118 %            91.7 %   1.29
N4    (11.4, 57.0)      118 %            93.7 %   1.26
N5    (327.2, 165.3)    116 %            85.0 %   1.36
N6    (315.8, 222.3)    115 %            95.6 %   1.20
N7    (315.8, 222.3)    115 %            95.8 %   1.20
N8    (315.8, 222.3)    115 %            93.6 %   1.23
N9    (315.8, 222.3)    115 %            95.3 %   1.21
====  ================  ===============  =======  =====

The router's figure for C11's area in N5 to N9 is not reported, since the
area is no longer its tightest, so it lies at or below 115 % or 116 %. By
the ratio that the router showed at that corner in N1 to N4, 1.25 to 1.29,
the readings of 60.6 to 73.8 % stand for 76 to 95 %.

5. Detailed route of N5 (N10)
=============================

N10 repeated N5 from the floorplan with the committed scripts, reproduced
its ``5_1_grt.odb`` bit for bit, and went on through detailed routing. The
router stopped after 7 rounds and 73 s (C11: 18 rounds, 113 s) with no net
open and only the markers at the notch left, where C11's first route had
left three wire-to-pin ties on walker pins besides:

.. code-block:: text

   N10  router markers 268: 268 between a link pin or a supply rail and the die's notch edge, 0 elsewhere
   C11  router markers 271: 268 between a link pin or a supply rail and the die's notch edge, 3 elsewhere

6. The strip's east entrance
============================

The lanes and the south row's slots enter the walker strip through its
east edge in the south strip. In N5 they take 82 to 95 % of the horizontal
tracks there between 23 and 55 um, the height of the lane segments, and 2
to 31 % below 18 um. At x = 59.3 um, from 43 to 55 um, 3 to 13 horizontal
edges ended 1 or 2 tracks over the adjusted capacity in N2 to N9, with the
column and without, and none in N1. The change does not touch this, and
the router named it in no run.

7. Not run
==========

None of N1 to N10 went through the ECO, the final stage, flat timing or
sign-off, N10's timing after detailed routing was not read, and the
partition was not built again. The reading's capacity is a count of tracks
and straps, not the router's own, and the router's prediction of
detailed-routing faults by area was not compared. The pictures were not
kept, and the floorplan document was not changed.
