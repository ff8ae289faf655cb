=============================================================
K2 and K3: routing at the walker strip's corner and the notch
=============================================================

This record covers three items of the top's routing: the global route's
overflow where port 0's pins begin, the router's markers at the notch, and
the repair buffers on the held responses. Runs K2 and K3 took the top
through the whole flow (``make rnc-final`` on six threads, from the
floorplan and from global placement) on the partition of run C3, each
with the flow of run K1 and one change. C3's figures come from its own logs.

1. Global route at port 0's corner
==================================

The first global route of C3 (``5_1_grt.log``, before the repair after
global routing) ends with 15 gcell edges over the adjusted capacity::

  M2      1446629   432833   29.92%   1 / 0 / 11
  M4      2383081   718464   30.15%   1 / 0 /  2
  M6      1646389   460860   27.99%   1 / 0 /  2
  Total                      23.78%   3 / 0 / 15
  [INFO GRT-9011] Tightest area (8.0, 57.0) (10.3, 59.3) um: 118% of what detailed routing can fill

Two edges are short of tracks; on the others the router still reports
free tracks. The tightest area lies 4 um east of the soft keep-out along
the west edge, at the south end of port 0's pins, where the four lanes
turn north into the walker strip. In the 20 um by 16 um beside those pins
C3's placed top holds 1,300 cells: port 0's response queue, its 294 output
port buffers and 43 input port buffers, and hold buffers. The rows there
are full, and the M2 overflow is the pin access of those cells.

Attempt 1 (K2): a placement blockage with a density limit of 60 % over
x 4 to 16 um and y 53.3 to 67.3 um, the corner itself. The global route
then ended with 10 edges over (8 on M2 and 2 on M6), and its tightest area
moved just north of the blockage, to (6.8, 68.4) um. The cells that left
the corner lengthened the walker strip's paths: after the repair on the
global route, setup was -259.4 ps (C3: -54.9 ps), worst from port 1's
retry queue to bank 7's ``req_tag[8]``, and the routed ECO ended at
-108.5 ps (C3: +52.7 ps), with 43.3 % of the top's cells on SLVT. The
blockage was taken out again.

Attempt 2 (K3): the walker ports' output buffers taken out after global
placement (1,096 of them), so that the response queues' registers drive
the pins straight. Port 0's corner cleared (M2 ended with one edge over),
but the global route still ended with 10 edges over the adjusted capacity
(1 on M2, 3 on M4, 6 on M6), now tightest at (315.8, 222.3) um in the
notch strip. The repair after global routing left 4,700 hold buffers on
paths within 150 ps of setup, of which the routed ECO took 3,369 out, and
the ECO ended at +36.3 ps, 20 ps short of K1's +56.6 ps on the same
partition. The buffers were kept.

=====================  ================  ==================  ==================
Figure                 C3                K2 (attempt 1)      K3 (attempt 2)
=====================  ================  ==================  ==================
overflow, first route  15 edges          10 edges            10 edges
tightest area          (8.0, 57.0) um    (6.8, 68.4) um      (315.8, 222.3) um
setup after repair     -54.9 ps          -259.4 ps           -33.4 ps
routed ECO, after      +52.7 ps          -108.5 ps           +36.3 ps
=====================  ================  ==================  ==================

Each attempt moved the tightest area rather than clearing it, and cost
setup. No third attempt was run. The item stays in ``signoff/pending``
with the release's figure, 15 edges; the best figure of an attempt is 10.

2. The router's markers at the notch
====================================

The router's report of C3 (``5_route_drc.rpt``) keeps 268 markers, and the
router names them itself::

  [WARNING DRT-9950] 268 violations lie between ports or fixed metal and a notch of the die,
  which counts as an obstruction (first: link_clk). No wire mends them.

Each of the 134 link pins stands wholly inside the die with its outer end
on the notch edge, where the network router's wires are to join it. The
router counts the notch as an obstruction, so every pin has an end-of-line
spacing marker and a short of zero area against it. The GDS holds no shape
in the notch, so sign-off's DRC finds nothing there, and its routing check
passes. A pin moved in from the edge would leave the chip's wires to reach
into the block, so the pins stay.

``flow/rnc/route_markers.py`` now reads the router's report and the final
DEF in the final stage, and fails on any marker that is not between a link
pin and the notch edge. On C3::

  router markers 268: 268 between a link pin and the die's notch edge, 0 elsewhere
     66  Lef58SpacingEndOfLine on M4
     68  Lef58SpacingEndOfLine on M5
     66  Short on M4
     68  Short on M5

A copy of C3's report with one marker moved 0.2 um off the edge failed it
(``1 elsewhere``, exit 1), and so did a missing report. K2's route gave the
same 268, all at the notch.

3. Repair buffers on the held responses
=======================================

``row_crossings_check.tcl`` used to take out, after each repair and in up
to 32 passes, the buffers that setup repair put on the 1,092 held
responses of the upper rows (4,711 in run V5). Since the landing buffers
(run W17), ``row_crossings.tcl`` marks every such net and each relay's
output dont_touch at placement, and repair leaves them. C3's logs show it::

  3_4_place_resized.log  Row crossings: 1092 response nets kept from repair, 546 relays in channel 2, 1092 landing buffers in the south strip
  3_5_place_dp.log       Row crossings: 0 buffers taken off the upper rows' responses
  4_1_cts.log            Row crossings: 0 buffers taken off the upper rows' responses   (twice)
  5_1_grt.log            Row crossings: 0 buffers taken off the upper rows' responses

The script is now a check: it stops the flow where one of the 1,638 held
nets (responses and relay outputs) is not held, or carries a buffer other
than its relay and landing buffer. K2 passed it after every repair. On C3's
``4_cts.odb`` with a buffer put on bank 3's ``rsp_node[8]`` it stopped::

  [ERROR FLW-0864] upper rows' responses: 1 of 1638 nets not held (first probe_net37565), 1 repair buffers on them (first probe_buffer39212)

The routed ECO still frees these nets on purpose, so that its design
repair can put repeaters where the router took them round (run W6).

4. What was not run
===================

K2 was not signed off, since its routed ECO missed setup, and K3 was not
signed off either. A third attempt on the overflow was not run.
