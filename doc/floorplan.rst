====================================
Klangor-RNC floorplan and wire plan
====================================

1. Design
=========

The top ``rnc`` is an L: a 2:1 rectangle with its northeast quarter cut out
for the chip's network router. The eight partitions ``u_bank0`` to
``u_bank7`` stand in the two legs of the L. Banks 0 to 5 fill two columns
by three rows in the west leg, and banks 6 and 7 stand in the south leg in
line with the west leg's south row. The walker hub lies along the west
edge, where the four walker ports enter, and the link hub lies under the
notch, where the link enters on the notch's two inner edges.

Each walker port has a lane, a 273-bit response bus (node, tag and retry)
that collects the responses of all eight banks for that port. Lane ``p``
runs in the strip or channel level with port ``p``'s pins, port 0 in the
south. Over a partition the top can route only on M7, which is vertical, so
every horizontal top wire runs in a strip or a channel, and each bank's
response reaches the lanes above and below it on M7 over its own column.
The floorplan is sized so that these wires fit at 55% of the raw tracks.

The outline, the partition sites, the pins and the supply grid are built by
the scripts in ``flow/rnc`` from the settings in ``flow/rnc/config.mk`` and
the partition's abstract. The tables of sections 3, 5 and 6 are printed by
``flow/rnc/wire_plan.py`` from the same settings, with the rounding that the
scripts apply, and the sizes of section 2 follow from them.

2. Outlines
===========

2.1 Partition
-------------

The partition's routed abstract is 126.144 um by 83.430 um (2,336 sites by
309 rows), long edge horizontal, 1.51:1, for a netlist of about 14,500 cells
at 52% start. All signal pins lie on M5 on its north edge in its own frame,
node bits of the response and the fill interleaved over the data macros in
the west two thirds of the edge and the control pins over the east third.
Its supply pins are the M6 straps of its grid. The abstract obstructs M1 to
M6 over its whole outline, so the top owns M7 and above over the partition.
The inside of the partition is described in the cache-bank partition
floorplan notes.

The plan had estimated 136.080 um by 90.180 um for 26,000 cells. The
scripts read the partition's size from its LEF, so the top follows the
partition, and section 5.5 gives the top at the planned size.

2.2 Top
-------

The die is the L itself, a polygon of six corners, and the core is the same
polygon. Heights are whole rows of 0.27 um, the height is an even number of
rows so that the notch starts on a row edge, and partition sites lie on a
grid of 0.432 um, common to the 0.054 um sites and the 0.048 um M5 tracks of
the partitions' pins. The table below derives the height of the west leg,
from south to north.

==================  =========  ==============================================
Band                Height um  Reason
==================  =========  ==============================================
south strip         24.030     lane 0, fill, slots and misses; section 5.4
south row           83.430     partition
channel 1           11.880     lane 1; at most 12 um
middle row          83.430     partition
channel 2           11.880     lane 2; at most 12 um
north row           83.430     partition
north strip         22.140     lane 3, the north row's fill; section 5.4
total               320.220    1,186 rows
==================  =========  ==============================================

The west leg is as wide as the die is tall. The table below derives its
width from west to east.

==================  =========  ==============================================
Band                Width um   Reason
==================  =========  ==============================================
walker strip        35.856     what the leg leaves; walker hub
column A            126.144    banks 0, 2 and 4
column channel      11.664     at most 12 um, on the 0.432 um grid
column B            126.144    banks 1, 3 and 5
notch strip         20.412     lanes 2 and 3 of banks 6 and 7; 16 um or more
total               320.220
==================  =========  ==============================================

The die is therefore 640.440 um by 320.220 um with the notch from
(320.220, 160.110) to the northeast corner, 153,811 um2 of L. The north
strip gains one row so that the height is even. The south leg holds banks
6 and 7 behind channels of 11.664 um, the link hub of 52.7 um between their
north edge and the notch, and an east strip of 65.0 um beyond bank 7.

The floorplan, placement and global routing steps of the flow take a
polygon die, so the notch is no blockage but lies outside the die. One part needed a workaround: the grid
generator draws no rail along the notch's south edge, which left the cells
of the row under it in the south leg without ground. The row under that
edge is removed before the taps are placed.

3. Partition sites
==================

The table below gives each partition's lower-left corner and orientation.
The south and middle rows are mirrored (MX) so that the south row's pins
face the south strip and the middle row's pins face channel 1 alone. The
north row faces the north strip, and banks 6 and 7 face the link hub.

========  ========  ========  ===========  ==============
Instance  x um      y um      Orientation  Pins face
========  ========  ========  ===========  ==============
u_bank0   35.856    24.030    MX           south strip
u_bank1   173.664   24.030    MX           south strip
u_bank2   35.856    119.340   MX           channel 1
u_bank3   173.664   119.340   MX           channel 1
u_bank4   35.856    214.650   R0           north strip
u_bank5   173.664   214.650   R0           north strip
u_bank6   311.472   24.030    R0           link hub
u_bank7   449.280   24.030    R0           link hub
========  ========  ========  ===========  ==============

Every channel between two partitions is 11.880 um (rows) or 11.664 um
(columns and the south leg). The channels carry wires and repeaters.
Global placement is kept out of them by soft blockages, and legalization
may still place repeaters there. Rows stop 1.08 um from each partition.

4. Pins
=======

The table below gives the pin groups. Pins on the west edge and on the
notch's west edge lie on M4, those on horizontal edges on M5, three tracks
(0.144 um) apart.

=========================================  ===============================  ==========
Pins                                       Place                            Span um
=========================================  ===============================  ==========
walker port ``p``: request, then response  west edge, centred on lane       47.2 each
(328 pins)                                 ``p``'s strip or channel
``core_clk``, ``core_rst_n``               west edge, between ports 1 and   0.3
                                           2
``link_clk``, ``link_rst_n``,              notch's south edge, eastwards    9.8
``link_in_*``                              from 2 um off the inner corner
``link_out_*``                             notch's west edge, northwards    9.5
                                           from 2 um off the inner corner
``scan_en``, ``test_mode``, ``scan_in``,   south edge under the walker      2.6
``scan_out``                               strip
=========================================  ===============================  ==========

Port 0 lies from 1.0 um to 48.2 um above the south edge, port 1 is
centred at 113.4 um, port 2 at 208.7 um, and port 3 ends 1.0 um below the
north edge. The core reset gates the walker handshakes at once, so it
enters beside them. The link reset gates the link handshakes, so it enters
with the link.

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
walker slot                 54      south strip, M7 over the south row to the middle
                                    row; north strip; channel 1 to banks 6 and 7
slot valid, own grant       2       with the slot, per bank
miss request and ready      45      per bank: south and middle rows along the south
                                    strip and over bank 6; north row down to channel
                                    2, along it and down the notch strip
own-slot push and control   12      per bank, along the corridor that its pins face
==========================  ======  ==================================================

5.3 M7 over the columns
-----------------------

The table below gives the vertical wires that cross each row of the west
leg, on M7 over each column and in the strips and channels that run north
to south. It is the M7 load that the design review's finding R7 asked for.

======  ==========  ==========  ==============  ==========  ===========
Row     Walker hub  Column A    Column channel  Column B    Notch strip
======  ==========  ==========  ==============  ==========  ===========
south   216 (17%)   952 (88%)   303 (74%)       952 (88%)   none
middle  216 (17%)   823 (76%)   303 (74%)       823 (76%)   636 (88%)
north   216 (17%)   595 (55%)   303 (74%)       595 (55%)   273 (38%)
======  ==========  ==========  ==============  ==========  ===========

The usable tracks are 1,267 in the walker strip, 1,084 over each column,
412 in the column channel and 721 in the notch strip. Over the middle row,
each column carries the lane 2 and 3 taps of the two rows below (546) and
the response of the north row (277). Over the south row it carries the
response of the south row (277), the lane 0 taps of the rows above (273),
and the fill, slot and miss wires of the middle row (402). Lanes 2 and 3 of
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
south strip  24.03      849     347 (41%)     748 (88%)       674 (79%)
channel 1    11.88      420     367 (87%)     367 (87%)       355 (85%)
channel 2    11.88      420     273 (65%)     318 (76%)       318 (76%)
north strip  22.14      782     359 (46%)     662 (85%)       273 (35%)
all          69.93      2,471   1,346 (54%)   2,095 (85%)     1,620 (66%)
===========  =========  ======  ============  ==============  ============

The cut at the column channel is the fullest. It carries all four lanes
(1,092), the fill westward to column A (311), both slot buses, the misses
of column A and the own-slot and control wires. The design review's count
of 1,650 wires for this cut left out the fill, slot and miss buses. With
them the cut holds 2,095 wires, which need 59 um of strips and channels
at 100% of the usable tracks and 66 um at 90%. With the partition's
routed outline, the plan's height of about 325 um would leave 74.7 um; the
strips and channels take 69.93 um, and the die is 640.440 um by 320.220 um.
Every strip, channel and column stays at 88% of its usable tracks or
below.

5.5 Outline at the planned partition size
-----------------------------------------

With the planned partition of 136.080 um by 90.180 um and the same strips
and channels, the die is 680.400 um by 340.200 um. The horizontal cuts do
not change, M7 over the south row of each column is at 81% of its 1,169
tracks and over the middle row at 70%, and the notch strip at 88%.

6. Partition port budgets
=========================

The partition's ports are timed against the mean arrival of ``core_clk``
at its registers. Each budget is the delay that the SDC gives outside the
partition. It lies midway between the top's longest path to or from the
partition and the period less the setup uncertainty and the partition's own
path behind the pin (1,076 ps less that path), so both sides keep the same
margin. The top's path is a logic allowance (clock to output, gates and
setup) plus the longest planned route at 0.55 ps/um of repeated wire. The
partition's path is 150 ps for an input registered at the pin, 250 ps for
``fill_valid`` and ``miss_ready``, which pass through a little logic, 300
ps for the reset, which fans out to every register, and 200 ps for an
output from a register. The table below gives the derivation.

===================  ======================  =====  ========  =========  ======  ========
Ports                Longest route           um     Top path  Partition  Budget  Routed
                                                    ps        path ps    ps      size ps
===================  ======================  =====  ========  =========  ======  ========
req_*, own_grant     port 3 to bank 7        738    696       150        810     800
fill_* inputs        link hub to bank 4      684    496       250        660     650
cfg_*                hub to bank 7           580    409       150        670     660
miss_ready           miss arbiter to bank 4  402    371       250        600     590
core_rst_n           reset register beside   50     118       300        450     450
                     the partition
rsp_*                bank 7 to port 3        744    549       200        710     700
miss_* outputs       bank 4 to miss arbiter  402    371       200        620     620
fill_ready           bank 4 to fill          684    526       200        700     690
                     assembler
own_req_*, status_*  bank 7 to hub           580    409       200        640     630
===================  ======================  =====  ========  =========  ======  ========

The budgets were set at the planned partition size, and the SDC keeps
them. At the routed size the routes are 40 um to 50 um shorter and the
midpoints fall by 10 ps or less (last column), which leaves the top that
much more margin.

The logic allowances are 290 ps for the slot (port register, bank hash
compare, round-robin grant and broadcast), 140 ps for the lane (AND-OR of
eight banks and the queue's setup), 120 ps for the fill register, 150 ps
for the miss arbiter and the fill assembler, and 90 ps for the own-slot
queues and configuration. Every input and output has a minimum delay of
zero. The scan pins get 445 ps in ``func`` and 4,000 ps in ``shift``.

7. Power grid
=============

The table below gives the top's supply grid. The partitions' M6 straps are
joined by the M7 straps that cross them.

=====  =============================================  ================  ===========================================
Layer  Shape                                          Where             Joined by
=====  =============================================  ================  ===========================================
M1     rails on every row, 0.018 um                   strips, channels  vias to M2
M2     rails on every row, 0.018 um                   strips, channels  vias to M5
M5     straps of 0.12 um in pairs every 5.4 um        strips, channels  vias to M6
M6     straps of 0.288 um every 5.4 um                strips, channels  vias to M7
M7     straps of 0.544 um, VDD and VSS every 10.8 um  whole die         vias to M8 and to the partitions' M6 straps
M8     mesh of 1.6 um, VDD and VSS every 21.6 um      whole die         vias to M9
M9     mesh of 1.6 um, VDD and VSS every 21.6 um      whole die         supply pins
=====  =============================================  ================  ===========================================

The kit's deck wants 45 nm between via cuts above M6, so the M6 to M7 and
M7 to M8 connections use a cut pitch of 0.078 um and the M8 to M9
connection 0.114 um. Static drop has not been analysed yet. M8 and M9 have
no resistance in the platform, so the drop analysis needs their values set
first.

8. Placement run
================

8.1 Run
-------

The run below is ``make -f flow/rnc/rnc.mk rnc-wire-plan rnc-picture`` on
the RTL, constraints and scripts of commit d7faf5b, with four threads, and
with the partition's routed abstract and its slow, typical and fast
Liberty views from the partition's own flow. The run synthesizes the top
with the partitions as black boxes, builds the floorplan, places with the
stock flow's global placement, design repair and legalization, and then
routes globally once, before any clock tree or timing repair, to see where
the wires crowd. The SRAM views behind the partition's views are typical
only, so its figures are estimates.

8.2 Results
-----------

The table below gives the results of the run.

=========================================  ========================================
Quantity                                   Value
=========================================  ========================================
top cells after synthesis                  29,821, of which 10,428 registers
taps and endcaps                           4,071 and 3,634
global placement overflow                  0.099
global placement wire length               1,756,853 um
design repair                              13,885 buffers on 5,428 nets,
                                           4,061 cells resized
worst setup slack, placement wires         -1,205.5 ps (slow corner, ideal clocks)
total negative slack, placement wires      -2,345.9 ns
worst setup slack after global route       -1,650.2 ps
area of the die over 100% at global route  11.2%, at most 1,010% near (173.3, 23.9) um
global route usage, M2 to M7               55.4, 47.4, 62.3, 44.4, 67.6, 36.9%
=========================================  ========================================

The worst paths are of two kinds. The first is stage R, from the response
of bank 6 along lane 0 into port 0's registered response head
(-1,205.5 ps). Design repair has strung that wire of about 600 um with
small buffers, which timing repair, run after the clock tree, would size
up. The second runs from ``core_rst_n`` through the walker reset gate to
``walker_req_ready[2]`` and into port 2's response queue (-950.9 ps against
the reset's bound of 1,000 ps). The global route holds back 45% of each
layer's tracks, as the wire plan does, so 100% there is the plan's 55%. Its
crowded cells lie mostly in the walker strip (wires up and down), in the
south strip and channel 1 (wires across) and in the leg channel, where the
walker hub's registers, the slot and fill buses and the middle row's pins
meet. The global route is therefore not yet free of overflow, which the
design review's finding R7 requires of the routed top.

8.3 Placement trials
--------------------

The floorplan was first worked out with provisional partition views of the
planned size (``flow/rnc/provisional_bank.py``, which obstruct M1 to M6
and leave the top exactly the budgets of section 6), on the netlist of
commit 9523188. The table below compares the placements tried then.

=======================================  ============  ===========  ============  ========
Trial, planned partition size            Worst slack,  Total slack  Die over      Worst
                                         placement     ns           100% at       crowding
                                                                    route
=======================================  ============  ===========  ============  ========
soft blockages in the channels (kept)    -898.0 ps     -2,160.5     8.6%          459%
cells free in the channels               -600.0 ps     -1,067.4     14.1%         541%
soft blockages, and each walker port's   -853.4 ps     -2,799.4     25.2%         4,467%
registers held in its quarter of the
walker strip
=======================================  ============  ===========  ============  ========

Cells free in the channels give 300 ps of slack back before timing repair,
but fill channel 1 and the column channel with gates and crowd 14% of the
die. The soft blockages keep those channels for the lanes and pins. Holding
each port's registers in its quarter of the walker strip crowds the strip's
east edge, where the lanes arrive, so the walker hub is left to placement.
The run of section 8.2 differs from the kept trial in the partition's
views, the smaller die and the netlist together. The smaller die is more
crowded (11.2% against 8.6%), and design repair added twice the buffers.

8.4 Not yet done
----------------

The following has not been run or checked:

* clock tree, timing repair, detailed routing and the top's scan chains;
* a global route of the top without overflow;
* static drop of the M7 to M9 grid;
* hold at the fast corner, and timing in ``shift`` mode;
* the sign-off checks after placement on the polygon die. The early
  sign-off run has read the placed DEF of section 8.2 and passed its
  constraint checks and the tap rule on all 66,017 cells.
