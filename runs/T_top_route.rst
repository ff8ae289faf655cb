==========================================
T9 to T20: the top's global-route overflow
==========================================

Runs T9 to T20 worked on the top's trial global route, which overflowed on
10.5% of the die after run T8, with placed timing held near its target.
Each run reached placement and the trial global route (55% of the tracks
usable), at the slow corner with ideal clocks. Placed TNS was 0 in every
run. T12 and T19 repeated T9 and T17 on the committed scripts and gave the
same figures; T21 repeated T20.

====  ===============================================  =======  =======  =======  ========================
Run   Change                                           Placed   Route    Over     Decision
                                                       WNS      WNS      cap.
====  ===============================================  =======  =======  =======  ========================
T9    1,026 buffers at fixed points send the slot      +62.4    -269.0   9.8%     kept
      buses of banks 6 and 7 along channel 2 and the
      notch strip, and the middle row's fill and
      misses over the south row on M7
T10   T9, and the fill and lane 0 of banks 6 and 7     +56.8    -206.4   10.3%    undone: the leg channel
      held over those banks                                                       filled instead
T11   T9, and the lane 0 hub segments in the south     +51.4    -302.6   11.8%    undone
      strip
T13   lane segments locked through design repair       +62.8    -303.5   9.9%     undone: the cells in the
                                                                                  column channel are repair
                                                                                  buffers, not moved gates
T14   vertical wires priced as M7                      +10.6    -295.0   9.9%     undone: repair put the
                                                                                  repeaters back
T15   north-row and bank 6 and 7 fill held on M7       +48.3    -335.4   14.7%    undone: south strip full
      from the south strip
T16   column and leg channels as hard blockages        failed   n/a      n/a      legalization stopped on
                                                                                  3,120 fixed endcaps and
                                                                                  taps under them
T17   free sites of those channels blocked row by      +51.4    -287.8   9.6%     kept
      row (1,632 blockages)
T18   T17, and lane 0 of banks 6 and 7 held over them  +54.3    -280.8   9.9%     undone
T20   fill assembler and miss arbiter under the west   +55.7    -339.7   9.4%     kept as the best
      of bank 6                                                                   placement
====  ===============================================  =======  =======  =======  ========================

Nets crossing each corridor against its usable tracks, T8 and T20:

=============  ======  ================  ================
Corridor       Tracks  Under column A    Under column B
=============  ======  ================  ================
south strip    849     596, then 617     680, then 785
channel 1      420     599, then 428     601, then 406
channel 2      420     279, then 389     284, then 387
north strip    1,202   577, then 584     567, then 644
=============  ======  ================  ================

Channel 1 fell from 143% to about 100% of its tracks. The overflow moved to
the leg channel beside the south row, which carries 629 nets on 412 tracks
(lane 0 of banks 6 and 7 coming down, 211 nets, and the fill rising, 183),
to the column channel beside the south row and to the south strip under
column B. M7 over bank 6 carries 370 nets and M7 over bank 7 none, so the
router keeps row crossings in the channels while M7 over the columns has
room. Why it does so is not found yet.

The last four runs each moved the overflow by 0.2 to 0.3 points, about as
much as any small placement change moves it, so the series was stopped. The
target of a global route without overflow (the design review's R7) is
missed after three series of attempts (T0, T1 to T8, T9 to T20) and stays
open with its best figure, 9.4% of the die over capacity in run T20. The
clock tree, routing and sign-off of the top wait for it.

The top's scan stitching is not built yet. It has 9,810 ``core_clk`` flops,
624 ``link_clk`` flops and 20 synchronizer first stages, so the shared stitch
script needs two additions before the top can use it: a lock-up latch
(``DLLx1_ASAP7_75t_L``) where a chain passes from the ``link_clk`` flops to
the ``core_clk`` flops, and chains that end on a partition's ``scan_in``
pin rather than on a port, with no chain ending on a synchronizer's first
stage.

Cause of the overflow
=====================

A fourth look read the router's own capacity and usage rather than moving
cells. The router's gcell grid (0.57 um) was rebuilt with the supply grid
and the partitions' outlines as obstructions; it matched the capacities of
the router's congestion report on 85% of the 20,000 listed edges and came
within one track on the rest. All runs below are global routes only, on
copies of the T20 database with four threads; the base run repeats T20.

Two findings explain most of the figure. First, 87% of the gcells over
raw capacity (31,568 of 36,469) are horizontal M2, M4 and M6 wires laid over
partitions, where the abstract leaves no track. They fill wedges beside the
walker strip, the column channel and channel 1 (picture below, red). The
same 2,741 nets routed alone cover only 829 such gcells, so they lie there
because the corridors beside them are full. Second, the corridors are full
at the plan's own loads. The trial route kept 39% to 48% of each layer's
raw tracks instead of the planned 55%, because the router takes the straps
out first and rounds every gcell down, and several cuts carry more nets than
even 55% allows:

====================================  ======  ======  ======  ===========
Cut                                   Plan    55%     Raw     T20 usage
                                      load    tracks  tracks
====================================  ======  ======  ======  ===========
channel 1 under column A              365     420     656     423
channel 2 under column A              385     420     668     393
south strip at the column channel     742     849     1,257   824
column channel beside the south row   303     412     695     476
leg channel beside the south row      311     412     685     636
====================================  ======  ======  ======  ===========

The nets that cross the column and leg channels are driven by repair
buffers (100% and 98% of them). The channels hold no cells since T17, so
the repeaters stand at their ends, 544 of them in the south strip at the
foot of the column channel. The lane segments' gates gather within about
40 um of the column edges, which leaves M7 over the middle of each column
unused. The ends of channel 1 carry more nets than raw tracks (716 nets on
587 tracks at x = 38 um).

====================================================  ===========  =======  ==========
Global route only, on T20                             Overflow     Die      Routed
                                                      tracks       over     WNS ps
                                                                   100%
====================================================  ===========  =======  ==========
base (T20 repeated)                                   548,151      9.4%     -309.7
M7 supply straps removed                              515,228      8.3%     -294.5
55% of raw tracks kept on every layer                 262,543      10.1%    -375.5
repair buffers removed (a bound, not a design)        320,661      7.6%     -5,993
lane gates moved to their bank pins' x, no repair     524,906      8.3%     -1,248.9
====================================================  ===========  =======  ==========

Neither the abstract (it obstructs M1 to M6 only), the M7 straps (6% of the
overflow), the partitions' pin edges (about 1%), timing-driven routing nor
track snapping is the cause. The overflow is a property of the wire plan:
channels 1 and 2 would need about 80 to 100 fewer wires each, and the leg
channel's shortest-path demand alone is 91% of its raw tracks. The
candidates for a later floorplan are the slot buses of banks 2, 3, 6 and 7
moved onto M7 by via-point buffers, as ``bus_routes.tcl`` does for banks 6
and 7, and repeaters of row-crossing nets kept out of the corridors' ends.
Neither was tried here.

The trial route of ``report_place.tcl`` now keeps 55% of each layer's raw
tracks, as the floorplan document says it does, with adjustments of 0.305
(M2), 0.375 (M3 and M4), 0.36 (M5) and 0.33 (M6 and M7). That halves the
router's overflow tracks but not the share of the die over raw capacity,
which does not depend on the adjustment.

.. image:: ../doc/images/rnc_congestion_t20.png

Global route of T20 against raw capacity: red gcells carry more horizontal
wires than raw tracks, blue more vertical ones, magenta both, and light grey
gcells are over the router's allowance only. Partitions are outlined in
green; the notch is dark.
