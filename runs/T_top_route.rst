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
