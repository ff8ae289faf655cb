====================================
Klangor-RNC floorplan and wire plan
====================================

1. Design
=========

The top ``rnc`` is an L: a 2:1 rectangle with its northeast quarter cut out
for the chip's network router. The eight partitions ``u_bank0`` to
``u_bank7`` stand in three rows. Banks 0 to 5 fill two columns by three
rows in the west leg, and banks 6 and 7 stand in the south leg in line
with the south row. The walker hub lies along the west edge, where the
four walker ports enter, and the link hub lies under the notch, where the
link enters on the notch's two inner edges.

Each walker port has a lane, a 273-bit response bus (node, tag and retry)
that collects the responses of all eight banks for that port. All four
lanes run west in one south strip under the south row and climb the walker
strip to their ports, which stand one above the other from the south row's
edge. Over a partition the top can route only on M7, which is vertical, so
every horizontal wire runs in a strip or in channel 2. The south row faces
the south strip, so its responses enter the lanes at its pins. The middle
row faces channel 2 and the north row the north strip, and their responses
run on M7 straight down over the rows below them to landing buffers in the
south strip, which drive the lane gates. The fill, slots and misses of the
north row run in the north strip, those of the middle row in channel 2,
except the fill, which reaches the middle row from the north strip over the
north row.

The outline, the partition sites, the pins and the supply grid are built by
the scripts in ``flow/rnc`` from the settings in ``flow/rnc/config.mk`` and
the partition's abstract. The tables of sections 3 and 5 are printed by
``flow/rnc/wire_plan.py`` from the same settings, with the rounding that the
scripts apply (``make -f flow/rnc/rnc.mk rnc-wire-plan``). That target
checks every load and budget against its limit. With the partition's
budgets of section 6 the response lanes' top path of 710 ps keeps 105 ps
under its budget of 815 ps, and every other group more. The first floorplan, with a lane in each of four corridors, is
kept in the run record of runs T0 to T20 and U1 to U5.

2. Outlines
===========

2.1 Partition
-------------

The partition's routed abstract is 126.144 um by 83.430 um (2,336 sites by
309 rows), long edge horizontal, 1.51:1. All signal pins lie on M5 on its
north edge in its own frame: the node bits of the response and the fill
interleaved from 2.0 um to 90.5 um, and the clock, reset, slot, response
tag and valid, fill control, miss, configuration and scan pins from 92.9 um
to 123.6 um (final DEF of run C3).
Its supply pins are the M6 straps of its grid. The abstract obstructs M1 to
M6 over its whole outline, so the top owns M7 and above over it.

2.2 Top
-------

The outline is fixed at 664.200 um by 332.100 um with the notch from
(332.100, 166.050) to the northeast corner, 165,436 um2 of L. The die is
the L itself, a polygon of six corners, and the core is the same polygon.
Heights are whole rows of 0.27 um, and partition sites lie on a grid of
0.432 um, common to the 0.054 um sites and the 0.048 um M5 tracks of the
partitions' pins. The table below derives the height of the west leg, from
south to north.

===========  =========  ==================================================
Band         Height um  Reason
===========  =========  ==================================================
south strip  55.350     the four lanes with their landing buffers, and the
                        south row's fill, slots and misses (section 5.4)
south row    83.430     banks 0 and 1 (banks 6 and 7 in the south leg)
channel 1    2.160      crossed only, with no rows
middle row   83.430     banks 2 and 3
channel 2    6.480      the middle row's own buses, with 2.16 um of rows
                        for their repeaters and the north row's relays
north row    83.430     banks 4 and 5
north strip  17.820     the north row's fill, slots and misses, and the
                        middle row's fill taps
total        332.100    1,230 rows
===========  =========  ==================================================

Rows stop 2.16 um below and above a partition and 1.08 um beside it, so
channel 1 and the column channels hold no row and channel 2 holds 2.16 um
of rows. The table below derives the west leg's width from west to east.

==================  =========  ==============================================
Band                Width um   Reason
==================  =========  ==============================================
walker strip        60.048     what the leg leaves; ports, arbiter and
                               the lanes' climb
column A            126.144    banks 0, 2 and 4
column channel      2.160      crossed only; closed to M3 and M5
column B            126.144    banks 1, 3 and 5
notch strip         17.604     the fill up and the misses down between the
                               link hub and the north strip
total               332.100
==================  =========  ==============================================

Banks 6 and 7 follow column B behind channels of 2.160 um, also closed to
M3 and M5. The link hub is the 27.27 um between their north edge and the
notch, and an east strip of 93.1 um lies beyond bank 7. The grid generator
draws no rail along the notch's south edge, so the row under that edge in
the south leg is removed before the taps are placed.

3. Partition sites
==================

The table below gives each partition's lower-left corner and orientation.

=======  =======  =======  ===========  ===========
Bank     x um     y um     Orientation  Pins face
=======  =======  =======  ===========  ===========
u_bank0  60.048   55.350   MX           south strip
u_bank1  188.352  55.350   MX           south strip
u_bank2  60.048   140.940  R0           channel 2
u_bank3  188.352  140.940  R0           channel 2
u_bank4  60.048   230.850  R0           north strip
u_bank5  188.352  230.850  R0           north strip
u_bank6  316.656  55.350   MX           south strip
u_bank7  444.960  55.350   MX           south strip
=======  =======  =======  ===========  ===========

4. Pins
=======

The table below gives the pin groups as the final DEF of run C3 places
them. Pins on the west edge and on the notch's west edge lie on M4, those
on horizontal edges on M5.

=========================================  ===============================  ==========
Pins                                       Place                            Span um
=========================================  ===============================  ==========
walker port ``p``: response, then request  west edge, every other M4        31.5 each
(328 pins)                                 track, port 0 from 56.35 um
``core_clk``, ``core_rst_n``               west edge, between ports 1 and   0.3
                                           2
``link_clk``, ``link_rst_n``,              notch's south edge, eastwards    9.8
``link_in_*``                              from 20 um off the inner corner
``link_out_*``                             notch's west edge, northwards    9.5
                                           from 20 um off the inner corner
``scan_en``, ``test_mode``, ``scan_in``,   south edge under the walker      2.6
``scan_out``                               strip
=========================================  ===============================  ==========

The ports stand from 56.35 um to 184.5 um above the south edge, port 0
lowest, so that the lanes turn north above the south strip's corner. From
the south strip's centre a lane climbs at most 141 um, to port 3. The core
reset gates the walker handshakes at once, so it enters beside them, and
its synchronizer is fixed beside the pin.
The link reset gates the link handshakes, so it enters with the link.

5. Wire plan
============

5.1 Capacity
------------

A band's capacity is counted once: the raw tracks of each signal layer,
less the tracks under the supply straps and beside them (M2 rails, M5 and
M6 straps in the strips, M7 straps everywhere), less half of M2 for the
cells' pin access, and less a tenth of M3 to M7 for the via stacks of the
wires that turn between layers. No other derate is applied. The router is
given the same figures, since it removes the straps itself and
``flow/rnc/fastroute.tcl`` sets the two adjustments for both the trial
route and the flow's global route. The plan keeps the load of channel 2 at
60% of its capacity or less, and that of every strip, hub and M7 over a
partition at 75% or less. The table below gives the signal tracks per
micrometre.

=====  =======  ===========
Layer  Raw /um  Counted /um
=====  =======  ===========
M2     27.8     10.2
M3     27.8     25.0
M4     20.8     18.8
M5     20.8     17.4
M6     15.6     12.1
M7     15.6     12.4
=====  =======  ===========

A strip therefore carries 41.0 tracks per micrometre across (M2, M4, M6)
and 54.8 up (M3, M5, M7); M7 over a partition carries 12.4 per
micrometre, 1,562 tracks over a column. Channel 1 and the channels between
columns are closed by routing obstructions to the layers that run along
them, since no bus follows them and a wire that took the short way along
one filled it in the trial routes of runs V1 to V3; their capacity along
them is zero.

5.2 Buses and routes
--------------------

Each bus has one named route, which the count of sections 5.3 and 5.4
follows and the trial route of run V5 confirmed.

==========================  ======  ==================================================
Bus                         Wires   Route
==========================  ======  ==================================================
lane ``p`` (R)              273     west in the south strip from the segments under
                                    banks 6 and 7, through those under columns B and
                                    A, then up the walker strip to port ``p``
response of the middle and  277     M7 straight down over the rows below to a landing
north rows                          buffer in the south strip, then to the lane gates
fill (F-N)                  299     from the assembler at the notch's inner corner up
                                    the notch strip and west in the north strip; the
                                    middle row's copy from one tap over each column,
                                    down M7 over the north row to channel 2
fill (F-S)                  299     down M7 over bank 6, west and east in the south
                                    strip to the south row
fill valid and ready        2       per bank, with the fill; the middle row's along
                                    channel 2
walker slot (S)             56      per bank from the arbiter east of ports 1 and 2:
                                    up the walker strip and east along channel 2 to
                                    the middle row, on up and east in the north strip
                                    to the north row, down and east in the south strip
                                    to the south row
miss request and ready (M)  45      the south row's east in the south strip and up
                                    over bank 6 (bank 7 over itself); the middle
                                    row's east along channel 2, the north row's along
                                    the north strip, both down the notch strip
own-slot push and control   12      per bank, along the strip or channel that its
(C)                                 pins face, to the walker hub
==========================  ======  ==================================================

5.3 Vertical wires
------------------

The table below gives the vertical wires that cross horizontal cuts through
the west leg: in the walker strip at the height of ports 1 and 3 and at
the middle of each row, on M7 over each column, in the column channel and
in the notch strip. It is the M7 count over each row that the design
review asked for.

===========  =====  ============  =========  ==============  =========  ===========
Cut          y um   walker strip  column A   column channel  column B   notch strip
===========  =====  ============  =========  ==============  =========  ===========
port 1 pins  103.6  1038 (32%)    554 (35%)  0               554 (35%)  none
port 3 pins  168.8  276 (8%)      554 (35%)  0               554 (35%)  487 (50%)
south row    97.1   1311 (40%)    554 (35%)  0               554 (35%)  none
middle row   182.7  276 (8%)      554 (35%)  0               554 (35%)  487 (50%)
north row    272.6  140 (4%)      576 (37%)  0               576 (37%)  487 (50%)
===========  =====  ============  =========  ==============  =========  ===========

M7 over each row carries the responses of the two rows above the south
row's (554), and over the north row the middle row's fill from its taps
with the north row's own responses (576). The table below gives the south
leg, where the fill descends over bank 6 and the south row's misses climb
over it.

===========  ======  =====  =========
Region       Tracks  Limit  Wires
===========  ======  =====  =========
leg channel  27      60%    0
bank 6       1562    75%    442 (28%)
bank 7       1562    75%    45 (3%)
===========  ======  =====  =========

5.4 Horizontal cuts
-------------------

The table below gives the horizontal wires that cross vertical cuts at
each column, channel and bank of the south row.

===========  =========  ======  =====  ===========  =================  ===========  ==============  ==========  =========
Band         Height um  Tracks  Limit  At column A  At column channel  At column B  At leg channel  At bank 6   At bank 7
===========  =========  ======  =====  ===========  =================  ===========  ==============  ==========  =========
south strip  55.35      2269    75%    1300 (57%)   1652 (73%)         1584 (70%)   1629 (72%)      1471 (65%)  0        
channel 1    2.16       0       60%    0            0                  0            0               none        none     
channel 2    6.48       266     60%    72 (27%)     121 (46%)          49 (18%)     94 (35%)        none        none     
north strip  17.82      731     75%    72 (10%)     420 (57%)          348 (48%)    393 (54%)       none        none     
link hub     27.27      1118    75%    none         none               none         0               45 (4%)     0        
===========  =========  ======  =====  ===========  =================  ===========  ==============  ==========  =========

The south strip is the fullest band: at the column channel it carries the
four lanes (1,092), the fill with the valid and ready of the south row
(307), the slots of banks 1, 6 and 7 (168), the miss of bank 0 (45), the
own-slot and control wires of three banks (36) and the shared control (4),
1,652 wires at 73% of its capacity.

5.5 Steering
------------

The floorplan puts each bus where the plan says by pin sides, partition
orientation, hub placement, placement regions and routing obstructions.
Two groups need more, and each has its reason.

* The responses of the middle and north rows (1,092 nets) are kept from
  repair (``flow/rnc/row_crossings.tcl``). No row lies between their ends,
  so a repeater on the way was legalized into the walker or notch strip,
  60 um to the side, and pulled the wire along a channel (run V2). The
  partition's output drives the middle row's 190 um of M7 and its landing
  buffer (below) well within its capacitance limit, 368.6 fF at least in
  the slow timing view of run C3. Each of these nets is held
  (dont_touch) from placement on, so repair leaves it as it is, and
  ``flow/rnc/row_crossings_check.tcl`` stops the flow after any repair
  that finds one not held or carrying a buffer. Run V5, before the nets
  were held, had 4,711 repair buffers taken off them; run C3 had none.
* The north row's responses (546 nets) run about 290 um, and M7 is
  resistive: sign-off read 7.0 kOhm and 74 fF on one of them and a slew of
  up to 604 ps at the lane gates, against the limit of 320 ps, on 748 pins
  (run W12). A wire's own slew grows with the square of its length, and no
  driver changes it. Each of these responses therefore gets one held relay
  (BUFx6f) in channel 2, the only rows between its ends, straight under
  its pin (``flow/rnc/row_crossings.tcl``), which leaves about 90 um above
  the relay and 200 um below it, as long as a middle-row response.
* Below the south row, each of these 1,092 responses fanned out on M2 to
  M6 to its four lane gates, up to 50 um to the side of its M7 wire, with a
  via at every turn: sign-off read 5.0 kOhm on bank 3's rsp_node[192], 2.8
  kOhm of it in the south strip, and slews up to 368 ps at the lane gates
  of the middle row and of the north row's relays (run C1). Each response
  therefore ends in a held landing buffer (BUFx4f) in the south strip, at
  the x of its M7 wire and the mean height of its lane gates
  (``flow/rnc/row_crossings.tcl``). The wire over the rows then carries one
  input pin, and the landing buffer's output, all in the south strip, is
  left to repair (run W17).
* The middle row's fill is fed by one held tap over each column in the
  north strip (598 BUFx4f, ``flow/rnc/fill_taps.tcl``). Left to repair,
  each fill bit's buffer tree joined the two middle-row pins along channel
  2, which cannot take the fill beside the middle row's own buses (run
  V3). The north row's pin stands straight above the middle row's, so each
  tap's net is one vertical wire of 93 um from the tap to the middle row's
  pin. Global placement draws each tap along its band towards the fill's
  source (203 of the 598 taps stood over 10 um from their pins in run C1,
  up to 64 um, and the held net ran the rest on M2), so
  ``flow/rnc/regions_release.tcl`` puts each tap back over its pins before
  legalization (run W17).

The responses' tag, valid and retry pins of two rows (42 wires) share a
window of 3.3 um of each column that an M7 strap pair crosses, 28 counted
tracks over column A and 37 over column B. Those wires jog in the north
strip and channel 2 to M7 tracks beside the window; the jogs are not in
the count.

6. Partition port budgets
=========================

The partition's ports are timed against the mean arrival of ``core_clk``
at its registers. Each budget is the delay that the SDC gives outside the
partition, and it is derived from flat timing of the routed top of run C7,
the first run of release 1.2, at the slow corner (``make port-budgets``). The top's side of an input is the time from the mean
arrival to the first cell inside the partition, and the top's side of an
output is the time from the first cell outside it to the end of the cycle,
uncertainty aside. A group's budget is the longest top's side on any of
its pins in any of the eight copies, plus half of the group's worst slack
in flat timing, rounded to the nearest 5 ps. The top then keeps at least
half of that slack on every pin, and the partition, closed alone against
the budget, keeps the other half.

The valid bits of the fills and of the responses are budgeted apart from
their data, because no budget shared by a valid and its data would leave
both sides a margin. The table below gives the derivation in ps, with the
pin that gives each group's longest top's side.

===============  ==========================================================  ========  ==========  ======
Group            Ports                                                       Top side  Flat slack  Budget
===============  ==========================================================  ========  ==========  ======
slots            ``req_*``, ``own_grant``                                    894.0     +38.3       915
fill valid       ``fill_valid``                                              792.3     +58.6       820
fill data        ``fill_index``, ``fill_gen``, ``fill_ptr``, ``fill_node``   844.6     +91.1       890
configuration    ``cfg_*``                                                   574.6     +346.2      750
miss handshake   ``miss_ready``                                              636.6     +198.3      735
reset            ``core_rst_n``                                              378.5     +251.9      505
response valids  ``rsp_valid``                                               804.9     +126.3      870
response data    ``rsp_node``, ``rsp_tag``, ``rsp_retry``                    731.6     +166.8      815
miss requests    ``miss_valid``, ``miss_index``, ``miss_gen``, ``miss_ptr``  738.4     +166.6      820
fill handshake   ``fill_ready``                                              680.4     +212.8      785
hub outputs      ``own_req_*``, ``status_*``                                 696.0     +221.9      805
===============  ==========================================================  ========  ==========  ======

The longest sides lie on bank 6's ``req_ptr[34]``, bank 0's ``fill_valid``
and ``fill_node[49]``, and bank 7's ``rsp_valid[3]`` and ``rsp_node[71]``.
C7's top took 894.0 ps on the slot inputs, over their earlier budget of
880 ps, and the earlier budgets (run C3's top) are given in the record of
runs B13 to B17.

The same budgets hold at the fast corner, where every top's side is
shorter. There each budget lies between the group's longest top's side and
that side plus the group's flat slack, so both sides keep a margin. The
table below gives the fast corner's figures in ps, from the same run, with
the value that the rule would give there.

===============  ========  ==========  ============  ======
Group            Top side  Flat slack  Rule's value  Budget
===============  ========  ==========  ============  ======
slots            574.6     +432.8      790           915
fill valid       547.1     +399.5      745           820
fill data        456.6     +532.1      725           890
configuration    318.6     +673.5      655           750
miss handshake   442.0     +506.8      695           735
reset            232.4     +588.5      525           505
response valids  537.6     +444.8      760           870
response data    485.3     +482.5      725           815
miss requests    445.0     +529.6      710           820
fill handshake   414.9     +571.3      700           785
hub outputs      436.3     +532.9      705           805
===============  ========  ==========  ============  ======

The rule gives less at the fast corner than at the slow one for every
group but the reset, whose budget of 505 ps still leaves 273 ps to the top
and 589 ps of flat slack, so the slow corner decides every budget.

The minimum delays stay at zero, which the fast corner of run C3 bore
out. There the top's earliest input reaches the partition 43.8 ps
after the mean arrival (``core_rst_n`` of bank 2). The top's latest hold
requirement at an output lies 11.0 ps after it (``rsp_node[58]`` of bank
0) before clock reconvergence, and the same path gets 17.8 ps of
reconvergence credit in flat timing, so the top needs no hold time from
the partition.

The first budgets came from the wire plan at the planned partition size.
Each lay midway between a planned top path and the period less the
partition's planned path behind the pin. The planned top path is a logic
allowance (clock to output, gates and setup) plus the longest planned
route at 0.55 ps/um of repeated wire and 50 ps of clock OCV, because the
walker hub's flops and a far bank's clock pin share only the root of a
tree about 520 ps deep on each side. The response's allowance holds the
fan-out of each bank's port valid to the 273 gates of its lane (three
buffer levels, 135 ps). The routed top took more than its first budget on
five groups, up to 862.4 ps on the response valids against 710 ps. Budgets
from run C3's top replaced them, and those above replace these in turn. The wire plan now holds the planned top paths
to these budgets, the tighter of valid and data where a group has two
(``make -f flow/rnc/rnc.mk rnc-wire-plan``). The table below gives the
longest routes of the present floorplan against them in ps, over every
bank on each group's own route and to the pin farthest along it.

===================  =====================  ===  ========  ======  ======
Ports                Longest route          um   Top path  Budget  Margin
===================  =====================  ===  ========  ======  ======
req_*, own_grant     port 0 to any bank     658  702       915     +213
fill_* inputs        assembler to any bank  551  473       820     +347
cfg_*                hub to any bank        609  475       750     +275
miss_ready           any bank to arbiter    329  381       735     +354
rsp_*                any bank to port 3     701  710       815     +105
miss_* outputs       any bank to arbiter    329  381       820     +439
fill_ready           assembler to any bank  551  503       785     +282
own_req_*, status_*  any bank to hub        590  464       805     +341
===================  =====================  ===  ========  ======  ======

The response of the north row to port 3 is the worst path of the routed
top (section 8.3). The remedy is to gate each lane from registers beside
its segments that hold the port of each bank's scheduled response, which
the top knows at the grant, so that the port valid leaves the path. That is a change of
the top's RTL after freeze and was not made, so the path closes through the
routed ECO's repair (section 8.3). The core reset reaches each partition
both from a register beside it and from the synchronizer beside its pin,
since ``bank_reset_n`` is the AND of the two. The path from the
synchronizer, up to 600 um, is a false path with a written reason and a
formal proof (Klangor-RNC design review, finding F9), and the reset port's
own path through the partitions' ``core_rst_n`` pins is bounded at two core
periods, which the minimum reset length of 8 cycles covers.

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
M7     straps of 0.544 um, VDD and VSS every 10.692   whole die         vias to M8 and to the partitions' M6 straps
       um from 4.692 um
M8     mesh of 1.6 um, VDD and VSS every 10.8 um      whole die         vias to M9
M9     mesh of 1.6 um, VDD and VSS every 10.8 um      whole die         supply pins
=====  =============================================  ================  ===========================================

The kit's deck wants 45 nm between via cuts above M6, so the M6 to M7 and
M7 to M8 connections use a cut pitch of 0.078 um and the M8 to M9
connection 0.114 um. The M7 straps are offset so that a VDD and a VSS strap
pass either side of each partition's middle, where the drop analysis draws
the partition's power. The platform gives M8 and M9 no resistance, so the
flow's final report takes their sheet resistance from the extraction rules
(``flow/rnc/pre_final_report.tcl``) before its drop analysis.

The top's share of the static drop budget is 2.0% per rail, and the
partition's 0.5% (Klangor-RNC specification, section 9). The table below
gives sign-off's static drop of run C3, in which each partition draws the
power of its own sign-off run on the workload. The drop of both levels
together is that of the drop-share check of the same run. The SRAMs' power
comes from their abstract Liberty views and the specification's figures at
full rate, so these drops are estimates.

====  ================  =================================  =========  ===========
Rail  Top               Worst place at the top (um)        Partition  Both levels
====  ================  =================================  =========  ===========
VDD   1.414% (9.9 mV)   in ``u_bank5`` at (251.4, 272.5)   0.332%     1.746%
VSS   1.840% (12.9 mV)  in ``u_bank7`` at (508.0, 97.5)    0.411%     2.251%
====  ================  =================================  =========  ===========

8. Placement
============

8.1 Placement of the top
------------------------

Each response lane is an OR chain of segments, each kept as a module
through synthesis (``rnc_rsp_lane``) so that placement can find its cells
by name. Before global placement, ``flow/rnc/regions.tcl`` puts these
modules in placement regions, which the table below gives, and
``flow/rnc/regions_release.tcl`` removes the regions once global placement
has run, so that repair may put repeaters along the nets that leave them.

============  ==================================  ===================================
Region        Box                                 Contents
============  ==================================  ===================================
port0 to 3    west 39 um of the walker strip,     queues and slot tracker of the port
              level with port ``p``'s pins
arbiter       east 20 um of the walker strip,     arbiter and own-slot queues
              level with ports 1 and 2
link          link hub, 60 um from bank 6's west  fill assembler and miss arbiter
              edge
south_a/b     30 um band of the south strip       every lane segment of that column
              under column A or B
leg           the same band under banks 6 and 7   segments of banks 6 and 7
taps_a/b      4 um band of the north strip over   the middle row's fill taps
              column A or B
============  ==================================  ===================================

The core reset synchronizer, its bypass gate and the inverter between its
stages are fixed beside ``core_rst_n`` before placement. Wires are priced
by ``flow/rnc/wire_rc.tcl`` in placement and its repairs: vertical wires
as M7, since every vertical wire that crosses a row runs on M7, and
horizontal ones at the platform's mean. After design repair and
legalization, ``flow/rnc/repair_placed.tcl`` repairs setup on estimated
wires and legalizes again. The trial global route of
``flow/rnc/report_place.tcl`` uses the capacity of section 5.1 and repairs
setup on its own parasitics, as the flow does after its global route.

8.2 Runs
--------

Each run below is ``make -f flow/rnc/rnc.mk rnc-report rnc-picture`` with
six threads on the partition's routed views, whose SRAM models are typical
only, so the figures are estimates. Slacks are at the slow corner with
ideal clocks, OCV and uncertainty; "routed" slack is on the trial global
route's parasitics after its setup repair (from V4 on; before it, without
repair). Overflow is the router's total over its gcell edges.

===  ==========================================  ======  ========  ==========  =========
Run  Change                                      Placed  Routed    Overflow    Cells
                                                 WNS ps  WNS ps    (edges)
===  ==========================================  ======  ========  ==========  =========
V1   new floorplan: lanes in the south strip,    +88.2   -545.1    52,713      46,047
     ports stacked from the south corner
V2   channel capacity cut to a tenth along       +95.7   -517.1    143,128     46,925
     them; ports above the south strip;
     upper rows' responses kept from repair
V3   channel 2 widened to 6.48 um for the        +75.8   -460.4    14,436      46,895
     middle row's buses, fill taps; buffers
     taken off held responses
V4   channels closed by obstructions; design     +83.9   -740.7    14          46,969
     and setup repair on the trial route
V5   setup repair only on the trial route        +83.9   -153.5    14          46,969
W2   lane band 30 um; arbiter east of ports 1    +64.4   -116.4    1           50,132
     and 2; link pins inside the notch edges
===  ==========================================  ======  ========  ==========  =========

V1 moved the overflow from the corridors into channel 2 (17,600 over
column B), where the router took the middle row's fill from the notch
strip, and into the walker strip's south corner, where port 0's queues
stood among the lanes' turn. V2 raised the ports above the south strip and
cut the channels' capacity, but the fill, slots and misses of the middle
row still took channel 2 and overflowed it 3.5 times more: each bit's
buffer tree joined the two middle-row pins along the channel. Repeaters
on the upper rows' responses were legalized into the walker strip and
pulled the wires along channel 1. V3 widened channel 2 for the middle
row's own buses, fed the fill through taps over each column and removed
the repeaters that setup repair still put on the held responses. V4
closed channel 1 and the column channels to the layers along them, and
the overflow fell to 14 edges. On the trial route's parasitics, design
repair then broke the long buses into chains of 20 um, 40 buffers deep
(-740.7 ps), so V5 repairs setup only, as the flow now does after its
global route: -153.5 ps, with the worst path from bank 5's port valid
through its fan-out to the 273 lane gates and the two lane segments to
port 2's retry queue.

8.3 Routed top
--------------

The release run C3 took this floorplan through scan, the clock tree,
global and detailed routing, the routed ECO and the final stage. The table
below gives its figures. Sign-off figures are those of the sign-off
command, and the others come from the flow and the channel check of the
same run.

========================  ==================================================
Item                      Run C3
========================  ==================================================
global route              15 gcell edges over the adjusted capacity (11 on
                          M2, 2 on M4 and 2 on M6), all in the walker
                          strip's south end within 32 um of the west edge
                          and 56 um to 77 um above the south edge, where
                          port 0's pins begin, each with free tracks
M7 in the global route    24.6% of its capacity used, no edge over
detailed route            0 violations and 0 of 59,177 signal nets open in
                          sign-off's routing check, with 268 markers left
                          in the router's own report, each a link pin's end
                          against the die's notch edge (below)
routed ECO                setup +14.9 ps before and +52.7 ps after, hold
                          +8.6 ps
sign-off setup            +37.5 ps, from bank 3's ``rsp_valid[0]`` to port
                          0's response queue (``func``, slow corner)
sign-off hold             +8.4 ps (fast corner)
worst slew at sign-off    270.8 ps against 320 ps
widest channel            6.480 um (channel 2)
========================  ==================================================

The router counts the notch as an obstruction. Each of the 134 link pins
stands wholly inside the die with its outer end on the notch edge, where
the network router's wires join it, so the router reports an end-of-line
spacing and a short of zero area against the notch at every pin (268
markers, DRT-9950). The layout holds no shape in the notch, so sign-off's
DRC, which reads the GDS, finds nothing there. The routed ECO checks the
whole top again with the router's own check after its last route, which
also lists the two M2 supply rails that end on the notch edge, and routes
again the signal nets of any other marker. The final stage runs
``flow/rnc/route_markers.py`` on both reports and fails on any marker that
is not of these two kinds.

The global route's overflow stands in ``signoff/pending``. The trial
route's gate of -20 ps for detailed routing was not met (-116.4 ps in W2),
and no script holds the flow to it. The routed top closes setup instead
through the routed ECO, whose setup margin of 35 ps covers the 24 ps by
which the flow's extraction reads the long paths faster than sign-off's
(run W17).
