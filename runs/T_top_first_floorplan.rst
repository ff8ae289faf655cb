====================================================
First top wire plan: runs T0 to T20 and U1 to U5
====================================================

This record keeps the wire plan and the placement runs of the top's first
floorplan, which had the response lanes in four corridors (south strip,
channels 1 and 2, north strip) and counted every layer at 55% of its raw
tracks. Its trial global routes never came below 9.4% of the die over
capacity, and its detailed route (run U5) left 288,583 violations. The
floorplan document now describes the floorplan that replaced it (runs V1
on). Section numbers below are those the text had in the floorplan
document.

5. Wire plan
============

5.1 Tracks
----------

Signal tracks are counted at 55% of the raw tracks of each layer. The table
below gives the raw and usable tracks per micrometre of the layers that the
top uses for signals.

=====  =========  ==========  =========  ===============
Layer  Direction  Pitch um    Raw /um    At 55% /um
=====  =========  ==========  =========  ===============
M2     across     0.036       27.8       15.3
M3     up         0.036       27.8       15.3
M4     across     0.048       20.8       11.5
M5     up         0.048       20.8       11.5
M6     across     0.064       15.6       8.6
M7     up         0.064       15.6       8.6
=====  =========  ==========  =========  ===============

A strip or channel therefore carries 35.3 usable tracks per micrometre in
each direction (M2, M4 and M6 across; M3, M5 and M7 up). Over a partition
only M7 is free, 8.6 tracks per micrometre, or 1,084 tracks over a column
126.144 um wide. The M7 supply straps take 11% of the raw M7 tracks and lie
within the 45% that is not counted.

5.2 Buses and routes
--------------------

The table below gives the buses that cross the floorplan and their widths.

==========================  ======  ==================================================
Bus                         Wires   Route
==========================  ======  ==================================================
lane ``p``                  273     strip or channel of port ``p``, east to west
response of one bank        277     M7 over its own column to the lanes above and
                                    below; taps of one lane from several banks are
                                    merged before they cross a row
lanes 2 and 3 of banks 6,   546     west along the link hub, up the notch strip
7
fill                        299     link hub, down the leg channel, west in the south
                                    strip; M7 over the south row to the middle row;
                                    up the column channel to the north strip
fill valid and ready        2       with the fill, per bank
walker slot                 54      per bank, along the corridor that its pins face;
                                    channel 2 and the notch strip to banks 6 and 7
slot valid, own grant       2       with the slot, per bank
miss request and ready      45      per bank: south and middle rows along the south
                                    strip and over bank 6; north row east along the
                                    north strip and down the notch strip
own-slot push and control   12      per bank, along the corridor that its pins face
==========================  ======  ==================================================

5.3 M7 over the columns
-----------------------

The table below gives the vertical wires that cross each row of the west
leg, on M7 over each column and in the strips and channels that run north
to south. It is the M7 load that the design review's finding R7 asked for.
The notch strip is counted where it exists at the middle of a row, which
with the notch at 166.05 um leaves out the middle row.

======  ==========  ==========  ==============  ==========  ===========
Row     Walker hub  Column A    Column channel  Column B    Notch strip
======  ==========  ==========  ==============  ==========  ===========
south   216 (17%)   896 (83%)   303 (74%)       896 (83%)   none
middle  216 (17%)   823 (76%)   303 (74%)       823 (76%)   none
north   216 (17%)   550 (51%)   303 (74%)       550 (51%)   363 (32%)
======  ==========  ==========  ==============  ==========  ===========

The usable tracks are 1,282 in the walker strip, 1,084 over each column,
412 in the column channel and 1,126 in the notch strip. Lanes 2 and 3 of
banks 6 and 7, the misses of banks 4 and 5 and the slots of banks 6 and 7
share the notch strip between the link hub and channel 2 (748 wires, 66%).
Over the middle row, each column carries the lane 2 and 3 taps of the two
rows below (546) and the response of the north row (277). Over the south
row it carries the response of the south row (277), the lane 0 taps of the
rows above (273), and the fill and miss wires of the middle row (346). Lanes 2 and 3 of
banks 6 and 7 rise in the notch strip and not over column B, so M7 over
column B is no fuller than over column A. The crossbar's port candidates
are counted in the walker strip (216).

In the south leg, the leg channel carries the fill down to the south strip
(311 of 412 tracks, 75%), M7 over bank 6 carries its own lane 0 riser, the
slots and the misses of banks 0 to 3 (457 of 1,084, 42%), and M7 over bank 7
its lane 0 riser (277, 26%).

5.4 Horizontal cuts
-------------------

The table below gives the horizontal wires that cross three vertical cuts
through the west leg, in each strip and channel.

===========  =========  ======  ============  ==============  ============
Corridor     Height um  Tracks  At column A   At column       At column B
                                              channel
===========  =========  ======  ============  ==============  ============
south strip  24.03      849     341 (40%)     742 (87%)       674 (79%)
channel 1    11.88      420     365 (87%)     365 (87%)       297 (71%)
channel 2    11.88      420     385 (92%)     385 (92%)       385 (92%)
north strip  34.02      1,202   357 (30%)     705 (59%)       318 (26%)
all          81.81      2,891   1,448 (50%)   2,197 (76%)     1,674 (58%)
===========  =========  ======  ============  ==============  ============

The cut at the column channel is the fullest. It carries all four lanes
(1,092), the fill westward to column A (311), the slot buses of six banks
and both buses of banks 6 and 7, the misses of the north row and of
column A, and the own-slot and control wires. Each bank has a slot bus of
its own (56 wires with valid and grant). The design review's count of
1,650 wires for this cut left out the fill, slot and miss buses. With
them the cut holds 2,197 wires, which need 62 um of strips and channels
at 100% of the usable tracks and 69 um at 90%. With the partition's
routed outline, the plan's height of about 325 um would leave 74.7 um.
The strips and channels first took 69.93 um, for a die of 640.440 um by
320.220 um, and now take 81.81 um with the wider north strip. Every strip,
channel and column stays at 88% of its usable tracks or below in this
count. The routes of this section are those that the trial global route
of run T9 measured (section 8.3), with two held by buffers: the slots of
banks 6 and 7 along channel 2, and the fill and misses of the middle row
over the south row. The router splits the north row's fill between the
column channel and the notch strip, which this count does not.

5.5 Outline at the planned partition size
-----------------------------------------

With the planned partition of 136.080 um by 90.180 um and the strips and
channels of the first outline (north strip 22.14 um, notch strip 20 um), the
die is 680.400 um by 340.200 um. The horizontal cuts do
not change, M7 over the south row of each column is at 81% of its 1,169
tracks and over the middle row at 70%, and the notch strip at 88%.

8. Placement
============

8.1 Placement of the top
------------------------

Each response lane is an OR chain of segments, each kept as a module
through synthesis (``rnc_rsp_lane``) so that placement can find its cells
by name. A segment takes a few banks and the partial lane from the east.
The table below gives the segments of each lane.

====  =============  ==========================  ============================
Lane  Corridor       Hub segments, channel 1     Near segments, own corridor
====  =============  ==========================  ============================
0     south strip    banks 2 and 4, 3 and 5      bank 0, bank 1
1     channel 1      none                        banks 0, 2, 4 and 1, 3, 5
2     channel 2      banks 0 and 2, 1 and 3      bank 4, bank 5
3     north strip    banks 0 and 2, 1 and 3      bank 4, bank 5
====  =============  ==========================  ============================

Every lane also has a segment of banks 6 and 7 along their pins, which
feeds the near segment of column B. The port queues, slot trackers,
own-slot queues and arbiter are kept as modules as well.

Before global placement, ``flow/rnc/regions.tcl`` puts these modules in
placement regions, which the table below gives (um).

============  ==================================  ===================================
Region        Box                                 Contents
============  ==================================  ===================================
port0 to 3    walker strip, 60 high, centred on   queues and slot tracker of the port
              the port's corridor
arbiter       walker strip, 30 high, between      arbiter and own-slot queues
              ports 1 and 2
channel1_a/b  channel 1 over column A or B        lane 1 near and lane 0, 2, 3 hub
                                                  segments of that column
south, north  5 um bands along the pins of the    lane 0 or lane 3 near segments
              south and north rows
channel2_a/b  channel 2 over column A or B        lane 2 near segments
leg           5 um band above banks 6 and 7       segments of banks 6 and 7
link          south strip under the west of bank  fill assembler and miss arbiter
              6
============  ==================================  ===================================

Placement counts a region as taken for all other cells, so the bands are
no larger than their segments need. Repairs put the buffers of a net into
its driver's region, which keeps the repeaters of every net that leaves a
region inside it. ``flow/rnc/regions_release.tcl`` therefore removes the
regions once global placement has run, and the cells stay where it put
them. The core reset synchronizer, its bypass gate and the inverter
between its stages are fixed beside ``core_rst_n`` before placement
(``flow/rnc/reset_cells.tcl``). After the stock flow's design repair and
legalization, ``flow/rnc/repair_placed.tcl`` repairs setup on estimated
wires and legalizes again. The trial global route of
``flow/rnc/report_place.tcl`` keeps 55% of each layer's tracks, as the
wire plan does.

8.2 Runs
--------

Each run below is ``make -f flow/rnc/rnc.mk rnc-report rnc-picture`` with
six threads (eight from run T9), on the partition's routed abstract and its slow and fast
views from the partition's own flow. The SRAM views behind those views are
typical only, so the figures are estimates. Run T0 is the run on the RTL,
constraints and scripts of commit d7faf5b, with four threads. Each later run adds the change in its row to
the run before it, except where the row says otherwise. Slacks are at the
slow corner with ideal clocks, OCV and uncertainty, on placement wires and
then on the trial global route; cells exclude taps, endcaps and the
partitions.

===  ======================================  =========  ==========  =========  ==========  ======  ======  ======  =====
Run  Change                                  Placed     Placed TNS  Routed     Die over    Cells   Area    SLVT    Width
                                             WNS ps     ns          WNS ps     100%                um2             um
===  ======================================  =========  ==========  =========  ==========  ======  ======  ======  =====
T0   starting point                          -1,205.5   -2,345.9    -1,650.2   11.2%       n/c     n/c     n/c     640
T1   setup repair after legalization,        -86.0      -19.4       -465.5     18.0%       n/c     n/c     n/c     640
     synchronizer fixed beside its pin
T2   lane segments in regions over the       -742.7     -1,167.5    -1,433.2   32.4%       74,355  8,832   13.8%   640
     whole corridor width; row channels
     not blocked
T3   strip and leg regions cut to 5 um       -1,032.6   -2,226.1    -1,510.4   21.4%       68,787  8,401   10.1%   640
     bands
T4   port queues and arbiter kept and        -671.8     -1,395.4    -1,220.2   19.6%       71,149  8,557   10.4%   640
     held in walker strip regions
T5   regions released after global           +33.2      0.0         -374.4     13.6%       55,409  8,214   21.5%   640
     placement
T6   fill assembler and miss arbiter at      +65.3      0.0         -317.3     10.5%       56,339  7,920   23.9%   664
     the leg channel's foot; north strip
     34 um, notch strip 31.9 um
T7   T6 with banks 6 and 7 facing the south  -61.9      -0.1        -334.3     10.6%       57,369  7,740   17.8%   676
     strip and a 30 um south strip
T8   T6 again, on the committed scripts      +65.3      0.0         -317.3     10.5%       56,339  7,920   23.9%   664
T9   buffers that hold the slots of banks    +62.4      0.0         -269.0     9.8%        57,932  8,045   10.1%   664
     6 and 7 to channel 2 and the fill and
     misses of the middle row over the
     south row
T10  T9 with the fill of banks 6 and 7 and   +56.8      0.0         -206.4     10.3%       59,858  8,211   10.9%   664
     their lane 0 held over their own
     partitions
T11  T9 with lane 0's hub segments in the    +51.4      0.0         -302.6     11.8%       61,644  8,334   11.0%   664
     south strip
T12  T9 again, on the committed scripts      +62.4      0.0         -269.0     9.8%        57,932  8,045   10.1%   664
T13  T12 with the lane segments locked       +62.8      0.0         -303.5     9.9%        58,009  7,961   11.8%   664
     through design repair
T14  T12 with vertical wires estimated as    +10.6      0.0         -295.0     9.9%        61,142  8,556   7.3%    664
     M7 and horizontal ones as M4 and M6
T15  T12 with the fill of the north row and  +48.3      0.0         -335.4     14.7%       62,212  8,416   12.4%   664
     of banks 6 and 7 held on M7 from the
     south strip
T16  T12 with the column and leg channels    failed     n/a         n/a        n/a         n/a     n/a     n/a     664
     closed to repeaters
T17  T12 with the free sites of those        +51.4      0.0         -287.8     9.6%        60,000  8,324   10.8%   664
     channels blocked row by row
T18  T17 with lane 0 of banks 6 and 7 held   +54.3      0.0         -280.8     9.9%        60,393  8,330   10.9%   664
     over them to the south strip
T19  T17 again, on the committed scripts     +51.4      0.0         -287.8     9.6%        60,000  8,324   10.8%   664
T20  T19 with the fill assembler and miss    +55.7      0.0         -339.7     9.4%        60,374  8,339   9.1%    664
     arbiter under the west of bank 6
===  ======================================  =========  ==========  =========  ==========  ======  ======  ======  =====

In T0 the worst path was stage R from ``u_bank6/rsp_valid[0]``, 273
loads, through 600 ps of small slew buffers to port 0's response head
(-1,205.5 ps), and the next was ``core_rst_n`` through the synchronizer's
bypass to ``walker_req_ready[2]`` (-950.9 ps against the reset's bound of
1,000 ps). The synchronizer stood at the notch corner, 300 um from its
pin. Synthesis had merged the responses of banks at opposite ends of the
die into single gates (banks 4, 7 and 5 in one AO332 of lane 0), and port
0's response store stood 300 um east of its pins. Setup repair alone
(T1) closed most of the placed timing, but the lane gates still gathered
near the walker hub, and 18% of the die was over capacity.

The lane segments of T2 to T4 kept their place, but the regions cost the
rest of the design its room and kept every repeater of a net that leaves
a region inside it: in T4 the setup repair ended worse than it began and
was taken back. Releasing the regions after global placement (T5) let the
repair take out 18,583 slew buffers, and the placed timing met. The trial
global route of T5 still crowded channel 1, the column channel and the
notch strip, where the fill and the hub segments' partial lanes rose.
Moving the fill source to the south strip and widening the north and
notch strips (T6) took the fill out of channel 1 and the overflow down to
10.5%. Facing banks 6 and 7 south (T7) took their slots out of channel 1,
but sent the partial lanes of banks 6 and 7 through the leg channel and
crowded the south strip under bank 6 instead, so it was undone.

The trial route of T8 showed that the router takes every bus the shortest
way, whatever the wire plan assumes. Channel 1 carried lane 1 (250 nets
under column A), the slot buses of banks 2, 3, 6 and 7 (224), the fill of
the middle row (76) and, under column B, the misses of the middle row on
their way to the leg channel (45). From T9 on, ``flow/rnc/bus_routes.tcl``
inserts buffers at fixed points before design repair, so that repair
buffers the legs between them and the router follows: three on each slot
wire of banks 6 and 7 (walker strip at channel 2, notch strip at channel
2, link hub above bank 6), and one on each fill and miss wire of banks 2
and 3, in the south strip under the same pin of banks 0 and 1, from where
the wire rises straight over the south row on M7. That is 1,026 buffers,
held from removal and resizing. Channel 1 fell from 599 to 428 nets under
column A and from 605 to 393 under column B, and the routed slack rose by
48 ps. The overflow moved to the leg channel beside the south row, the
south strip under column B and channel 2, and the share of the die over
capacity fell only from 10.5% to 9.8%. The SLVT share fell from 23.9% to
10.1%, because the setup repair after legalization had less to do.

T10 held the fill of banks 6 and 7 and their lane 0 over their own
partitions, where M7 carried 370 and 0 nets. The leg channel did not
empty: the fill in it rose from 178 to 262 nets, because the router also
takes the north row's fill up the leg channel and the notch strip. The
routed slack rose by 63 ps, but the share over capacity rose to 10.3%, so
the change was undone. T11 took lane 0's hub segments out of channel 1 on
the guess that they crowded its rows. Channel 1's regions held only 1,103
cells, so the guess was wrong, the share over capacity rose to 11.8%, and
the change was undone.

After T12 the column channel beside the middle row held 739 cells named
in the hub segments, none of which stood there after global placement.
T13 locked the segments through design repair, and the cells were still
there: they are repeaters that repair adds inside the segments' modules on
the partial lanes that climb to lanes 2 and 3, and the column channel has
the only rows beside that climb. T14 priced vertical wires at M7's
12.5 ohm/um in place of the platform's mean of 32 ohm/um, so that a row
crossing needs no repeater. Design repair then inserted 9,168 buffers in
place of 23,019, but the setup repair after legalization added them back,
the placed slack fell to +10.6 ps and the overflow did not change. Both
changes were undone. The router keeps the climbs in the channels with or
without repeaters there, while M7 over the columns stays half empty.

T15 sent the whole fill of the north row and of banks 6 and 7 from under
the south row's pins straight up on M7 (2,226 held buffers). The fill
then ran along the south strip to every one of those points, the south
strip under column B and the column channel beside the south row filled
up, and the share over capacity rose to 14.7%, so the change was undone.

The climbs that T12 keeps in the column channel end on repeaters that
stand halfway up it (nets from channel 1 at 114 um to cells at 162 um to
182 um). T16 turned the channels' soft blockages into hard ones before
design repair, so that the repeaters would stand at the ends of the
climbs. Legalization stopped, because the channels' endcaps and taps are
fixed under the blockages (3,120 cells), so the run gave no route. T17
blocks only the free sites between those cells, row by row (1,632
blockages). The column channel beside the middle row fell from 585 nets
in T8 to 439 and from 25,714 to 6,344 tracks of overflow, but the
repeaters went to channels 1 and 2, which gained overflow, and the routed
slack fell by 19 ps. The share over capacity fell from 9.8% to 9.6%, so
the change was kept. The leg channel beside the south row did not change
(651 nets): it carries lane 0 of banks 6 and 7 down to the south strip
(201) and the fill up from the assembler (191), with no repeaters in it.
T18 held lane 0 of banks 6 and 7 over them to the south strip, as T10
had. The leg channel fell to 41,441 tracks of overflow, but the south
strip under column B rose to 41,821 and the share to 9.9%, so the change
was undone.

T20 moved the fill assembler and the miss arbiter from the foot of the
leg channel to the south strip under the west of bank 6 (x from 332 um to
384 um), so that the fill to banks 6 and 7 rises over bank 6. The leg
channel fell from 46,193 to 42,736 tracks of overflow and the share over
capacity to 9.4%, but channel 1 rose by 9,413 tracks, the routed slack
fell by 52 ps, and the fill now runs 30 um further to banks 0 to 5. The
change was kept for the overflow. The runs from T17 on move the share by
0.2 to 0.3 points, about what any small change of placement moves it, so
none of them is a step towards a route without overflow.

8.3 Final placement
-------------------

The final placement is T20. Its three worst setup endpoints are given
below.

=========================================  ==============  ========
Path                                       Group           Slack ps
=========================================  ==============  ========
``link_rst_n`` to ``link_out_valid``       reset bound     +55.7
``link_rst_n`` to ``link_in_ready``        reset bound     +58.5
``u_bank7`` to ``scan_out[7]``             ``core_clk``    +79.7
=========================================  ==============  ========

``scan_en`` to ``u_bank7`` has +83.8 ps. The SLVT share is 9.1%, within
the specification's 32%.

The trial global route overflows on 9.4% of the die and reads -339.7 ps
(TNS -284.9 ns) on its wires. The table below gives the nets that cross a
vertical cut through each corridor of the west leg, in T8 and in T20,
against the usable tracks.

===========  ======  ==============  ==============  ==============  ==============
Corridor     Tracks  T8, column A    T8, column B    T20, column A   T20, column B
===========  ======  ==============  ==============  ==============  ==============
south strip  849     596 (70%)       680 (80%)       617 (73%)       785 (92%)
channel 1    420     599 (143%)      601 (143%)      428 (102%)      406 (97%)
channel 2    420     279 (66%)       284 (68%)       389 (93%)       387 (92%)
north strip  1,202   577 (48%)       567 (47%)       584 (49%)       644 (54%)
===========  ======  ==============  ==============  ==============  ==============

The router's congestion report lists its first 20,000 edges over
capacity. The table below sums their overflow (tracks) by area, for the
areas that hold most of it.

==================================  ========  ========
Area                                T8        T20
==================================  ========  ========
channel 1 under column B            75,934    48,254
channel 1 under column A            71,338    42,740
column channel beside middle row    32,106    2,296
leg channel beside south row        31,977    42,736
south strip under column B          under     17,984
                                    400
column channel beside south row     1,847     20,805
channel 2 under column A            792       11,972
==================================  ========  ========

In T20 the leg channel beside the south row carries 629 nets on 412
tracks: lane 0 of banks 6 and 7 coming down (211), the fill rising to the
link hub and the north row (183), the misses of bank 3 (41), bank 1's
responses (32) and partial lanes of the hub segments (27). M7 over bank 6
carries 370 nets and over bank 7 none. The column channel beside the
south row carries the fill and partial lanes. The router takes these
climbs in the channels on M3 and M5, although in T12 M7 over the columns
carried 471 and 623 nets over the south row and 350 or fewer over the
middle and north rows, of 1,084 usable tracks.

``make -f flow/rnc/rnc.mk rnc-picture`` draws the placement to
``build/rnc/rnc_placed.png``.

8.4 Not yet done
----------------

The top has been taken through scan, its clock tree, routing and a merged
GDS (runs U1 to U5, in the run records), but its route does not close, so
the following is still open:

* a global route of the top without overflow, which the design review's
  finding R7 requires. The corridors carry more nets than their tracks at
  this wire plan's own loads (channels 1 and 2 need about 80 to 100 fewer
  wires each, and the leg channel's shortest-path demand is 91% of its raw
  tracks), and the row crossings are driven by repeaters at the channels'
  ends. The wiring of run U5 fills M7 over the west leg while the south
  leg's east half carries almost none, which a later wire plan can use;
* a detailed route without violations (288,583 and 224 open nets in U5),
  and with it the top's extraction, timing behind its clock tree, static
  drop of the M7 to M9 grid and the sign-off checks that need them.
