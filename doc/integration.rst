==============================
Klangor-RNC integration notes
==============================

1. Design
=========

Klangor-RNC is the remote tree-node cache of one walker cluster. It is
delivered as the hardened top ``rnc``, an L-shaped block that holds eight
copies of the hardened cache bank ``rnc_bank`` (``u_bank0`` to
``u_bank7``). Four walker ports on the west edge serve the walker cluster,
and the link to the chip's network router enters on the two inner edges of
the notch, which the router occupies. The block runs on two asynchronous
clocks, ``core_clk`` at 900 MHz and ``link_clk`` at 700 MHz, and is timed
at the slow corner (SS, 0.63 V, 100 C) with on-chip variation.

Ports, flits and registers are given in the interface manual (Klangor-RNC
interface and register manual), and the floorplan in the floorplan
document (Klangor-RNC floorplan and wire plan). The outline, pins and
partition sites of sections 2 to 4 are measured in the final DEF of the
release run C2, which has the second floorplan that the floorplan document
describes. The outline, pins and partition sites are the same as in runs
W3 and C1, in the release run C6 of release 1.1 and in the release run C11
of release 1.2, whose layouts inside them differ from C2's. The drop and
power of section 5, the clock figures of section 6, the scan chains of
section 9 and the views of section 12 are those of C11.

2. Outline
==========

The die and the core are the same polygon, a 664.200 um by 332.100 um
rectangle whose northeast quarter is cut out. Its corners are listed below,
counter-clockwise from the origin, as the die area of run C2 gives them.

======  ==========  ==========
Corner  x um        y um
======  ==========  ==========
1       0.000       0.000
2       664.200     0.000
3       664.200     166.050
4       332.100     166.050
5       332.100     332.100
6       0.000       332.100
======  ==========  ==========

The L covers 165,436 um2. The notch, 332.100 um by 166.050 um from corner 4
to the die's northeast corner, is left to the network router on every
layer. It lies outside the die, and the router of the layout flow counts it
as an obstruction, so the block's wiring stays out of it. The final DEF of
run C2 holds no wire, via or cell in the notch, and the link pins end on
its edges without entering it (section 3.2). The abstract obstructs every
layer over the L and nothing over the notch. A LEF macro cannot have a
polygonal size, so its SIZE is the 664.200 um by 332.100 um box, and a
block placed in the notch overlaps that box.

The partition ``rnc_bank`` is a 126.144 um by 83.430 um rectangle with its
signal pins on M5 along its north edge, in its own frame. Its supply pins
are its M6 straps, and its abstract obstructs M1 to M6 over its whole
outline.

3. Pins
=======

Every signal pin is a rectangle 0.288 um long and 0.024 um wide, at right
angles to its edge and centred on a routing track. Pins on vertical edges
lie on M4 and pins on horizontal edges on M5. The pins of the west and
south edges are centred on the die edge, so half of each lies outside the
outline. The link pins stand wholly inside the die with one end on the
notch edge. The north edge and the east edge carry no signal pin.

The table below gives the pins of each edge in order, with bit 0 of a bus
first. Positions are pin centres along the edge, read from the PINS section
of the final DEF of run C2; the test ports, placed anew in release 1.3,
follow from the pin script's rule (every sixth M5 track from the middle of
the walker strip).

===========  =====  ===========  =====  ==========================================  =========  =========  ========
Edge         Layer  Edge at um   Pins   Pins, in order                              First um   Last um    Pitch um
===========  =====  ===========  =====  ==========================================  =========  =========  ========
west         M4     x 0.000      1,314  walker ports 0 and 1, ``core_clk``,         y 56.364   y 184.476  0.096
                                        ``core_rst_n``, walker ports 2 and 3,
                                        northwards (section 3.1)
notch south  M5     y 166.050    68     ``link_clk``, ``link_rst_n``,               x 352.092  x 361.740  0.144
                                        ``link_in_valid``, ``link_in_ready``,
                                        ``link_in_flit`` (64), eastwards
notch west   M4     x 332.100    66     ``link_out_valid``, ``link_out_ready``,     y 186.060  y 195.420  0.144
                                        ``link_out_flit`` (64), northwards
south        M5     y 0.000      18     ``scan_en``, ``test_mode``, ``scan_in``     x 30.012   x 34.908   0.288
                                        (8), ``scan_out`` (8), eastwards
===========  =====  ===========  =====  ==========================================  =========  =========  ========

3.1 Walker ports
----------------

All four response lanes run west in the south strip and climb the walker
strip, so the walker ports stand one above the other on the west edge,
port 0 lowest. Port 0 begins 1.014 um above the south row's lower edge
(y 55.350 um). Each port has 328 pins on every other M4 track, its
response below its request, and spans 31.392 um from its first pin centre
to its last. ``core_clk`` and ``core_rst_n`` enter between ports 1 and 2,
three tracks apart, with 1.104 um to the ports on either side. The table
below gives the pins of port ``p`` northwards, as offsets from the port's
first pin, with the bits of the flattened port vectors.

====================  ==========================  ========  =======
Pins                  Bits                        First um  Last um
====================  ==========================  ========  =======
``walker_rsp_node``   ``256p`` to ``256p+255``    0.000     24.480
``walker_rsp_tag``    ``16p`` to ``16p+15``       24.576    26.016
``walker_rsp_valid``  ``p``                       26.112    26.112
``walker_rsp_ready``  ``p``                       26.208    26.208
``walker_req_valid``  ``p``                       26.304    26.304
``walker_req_ready``  ``p``                       26.400    26.400
``walker_req_ptr``    ``36p`` to ``36p+35``       26.496    29.856
``walker_req_tag``    ``16p`` to ``16p+15``       29.952    31.392
====================  ==========================  ========  =======

The table below gives the first and last pin centre of each port and of
the core clock and reset.

==============================  ==========  ==========
Pins                            First y um  Last y um
==============================  ==========  ==========
port 0                          56.364      87.756
port 1                          87.852      119.244
``core_clk``, ``core_rst_n``    120.348     120.492
port 2                          121.596     152.988
port 3                          153.084     184.476
==============================  ==========  ==========

3.2 Link ports
--------------

The link enters on the two inner edges of the notch, both runs starting
about 20 um from its inner corner (corner 4). The inbound pins lie on the
notch's south edge, the first 19.992 um east of the corner, and the
outbound pins on its west edge, the first 20.010 um north of it. The table
below gives the extent of each run's pin shapes.

========  =====  =====  =======================  ======================
Run       Pins   Layer  Along the edge um        Across the edge um
========  =====  =====  =======================  ======================
inbound   68     M5     x 352.080 to 361.752     y 165.762 to 166.050
outbound  66     M4     y 186.048 to 195.432     x 331.812 to 332.100
========  =====  =====  =======================  ======================

Each link pin ends on the notch edge. The inbound pins' north ends lie on
y 166.050 um and the outbound pins' east ends on x 332.100 um, and no part
of a pin lies in the notch. The block's wiring reaches the pins from inside
the L. The chip's wiring must reach each link pin from the notch side, on
the pin's layer and track, and join it at the end that lies on the edge.

3.3 Test ports
--------------

The test ports lie on the south edge under the middle of the walker strip,
from x 30.012 um to 34.908 um, on every sixth M5 track, as the first table
of this section gives. Release 1.2 placed them from x 1.980 um to 4.428 um.

4. Partition sites
==================

The table below gives each partition's lower-left corner in the top's frame
and its orientation, from the COMPONENTS section of the final DEF of run
C2, where every partition is FIXED. MX is written FS in the DEF, and R0 is
written N. Each partition's pins lie along one long edge. The last two
columns give what that edge faces and what the opposite long edge faces.

========  ========  ========  ===========  ===========  =============
Instance  x um      y um      Orientation  Pin edge     Opposite edge
                                           faces        faces
========  ========  ========  ===========  ===========  =============
u_bank0   60.048    55.350    MX           south strip  channel 1
u_bank1   188.352   55.350    MX           south strip  channel 1
u_bank2   60.048    140.940   R0           channel 2    channel 1
u_bank3   188.352   140.940   R0           channel 2    channel 1
u_bank4   60.048    230.850   R0           north strip  channel 2
u_bank5   188.352   230.850   R0           north strip  channel 2
u_bank6   316.656   55.350    MX           south strip  link hub
u_bank7   444.960   55.350    MX           south strip  link hub
========  ========  ========  ===========  ===========  =============

Banks 0 to 5 fill two columns of three rows in the west leg, and banks 6
and 7 stand in the south leg in line with the south row. The partitions
are placed by the top and are part of its GDS, so the chip places only
``rnc``.

5. Supply
=========

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are
the M9 straps of its mesh, which the chip must join. The grid that the chip
sees is given below.

=====  ==========  ===========================================  ==============================
Layer  Direction   Straps                                       Joined to
=====  ==========  ===========================================  ==============================
M9     vertical    1.6 um, a VDD and a VSS strap every 10.8 um  the chip's grid (supply pins)
M8     horizontal  1.6 um, a VDD and a VSS strap every 10.8 um  M9 and M7
M7     vertical    0.544 um, VDD and VSS every 10.692 um        M8, the partitions' M6 straps
                                                                and the top's lower grid
=====  ==========  ===========================================  ==============================

The strap positions are those of the abstract's supply pins.

The static drop limit of 2.5% per rail, at full rate with 1.5 mW for each
``fakeram7_128x64`` and 0.6 mW for each ``fakeram7_64x28``, is shared
between the levels as below. Each level's drop is judged with its supply
pins held at the supply over their whole length, so the drop of the chip's
grid up to the M9 straps is not part of the 2.5% and must be budgeted by
the chip. The results are the worst drop on each rail from the ``ir``
check of each level's sign-off report of run C11, with its place in that
level's frame. They are estimates, because the SRAMs' power is the assumed
figure above, which stays at full rate while the SRAM clock gates save
the clock power of the SRAMs' views. On the testbench's workload at the
typical corner the partition draws 30.72 mW in run C11 (49.92 mW in
release 1.1), and the top 264.7 mW (420.5 mW) with each partition counted
at that figure.

============  ======  ====  ================  ===================================
Level         Budget  Rail  Worst drop        Place (um)
============  ======  ====  ================  ===================================
``rnc_bank``  0.5%    VDD   0.265%, 1.86 mV   cell ``_13695_`` (24.759, 79.38)
``rnc_bank``  0.5%    VSS   0.317%, 2.22 mV   cell ``rebuffer7657`` (24.678, 79.11)
``rnc``       2.0%    VDD   0.869%, 6.09 mV   in ``u_bank5`` (251.424, 272.517)
``rnc``       2.0%    VSS   1.132%, 7.92 mV   in ``u_bank7`` (508.032, 97.497)
============  ======  ====  ================  ===================================

6. Clocks
=========

The block's clocks are given below. They are asynchronous to each other in
functional mode, and the chip must not assume any phase between them.

=============  =========  =========  ===========
Clock          Period     Period     Uncertainty
               func       shift      setup, hold
=============  =========  =========  ===========
``core_clk``   1.111 ns   10 ns      35 ps, 8 ps
``link_clk``   1.428 ns   10 ns      40 ps, 8 ps
=============  =========  =========  ===========

The insertion delay and skew at the top's port registers are given below
for each corner, from the ``clocks`` check of the top's sign-off report of
run C15. The insertion delay is the mean clock arrival at the port
registers of that clock (1,661 for ``core_clk`` and 599 for ``link_clk``),
and the skew is the largest distance from that mean among them. In shift
mode, where ``scan_en`` is free, the ``clocks`` check counts more port
registers (9,843 for ``core_clk`` and 625 for ``link_clk``), and the skew
among them reaches 46.2 ps (``core_clk``, fast corner).

=============  =======  ===============  =========
Clock          Corner   Insertion delay  Port skew
=============  =======  ===============  =========
``core_clk``   slow     420.9 ps         7.8 ps
``core_clk``   typical  312.4 ps         11.1 ps
``core_clk``   fast     250.6 ps         14.9 ps
``link_clk``   slow     226.3 ps         9.0 ps
``link_clk``   typical  170.5 ps         9.2 ps
``link_clk``   fast     140.3 ps         11.5 ps
=============  =======  ===============  =========

``core_clk`` is carried by a planned trunk from its pin (specification,
section 6.5). Its insertion delay fell by 171 ps at the slow corner from
release 1.2 (run C11: 592.1 ps), and lies below the specification's bound
of 450.0 ps, derived from the floorplan with release 1.2's partition, and
of 467.0 ps, derived with this release's partition.

Inside the top, each partition's ``core_clk`` pin is driven by a tap of
the trunk, and delay cells ahead of the nearer partitions' taps bring
every partition's flops to the latest one's time, and the top's register
groups to the partitions' mean. The partition's figures of run C15 are
given below. The first two columns come from the ``clocks`` check of its
sign-off report, where the insertion delay is the mean arrival at the 903
registers behind its ports and the port skew is the largest distance from
that mean among them. The last two come from the partition flow's timing
table of its final stage, over all 4,252 flops, where the skew is the
latest arrival less the earliest.

=======  ===============  =========  ===============  ==========
Corner   Insertion delay  Port skew  Mean arrival,    Skew, all
         at port                     all flops        flops
         registers
=======  ===============  =========  ===============  ==========
slow     201.2 ps         15.7 ps    202.9 ps         28.5 ps
typical  145.6 ps         10.5 ps    146.7 ps         19.3 ps
fast     114.2 ps         7.8 ps     114.9 ps         14.4 ps
=======  ===============  =========  ===============  ==========

The timing models carry each level's insertion delay as its clock tree
paths. The chip's tree must treat each clock pin of ``rnc`` as a sink with
that delay, so that the chip's registers on a port path are clocked with
the block's registers.

7. Port budgets
===============

Every walker and link port is registered at the boundary. Its external
delay is counted from the mean arrival of its clock at the top's registers,
and its minimum delay is zero. The budgets that the chip must meet are
given below.

===========================  ===========  =====================================  ======
Ports                        Clock        Maximum external delay                 Load
===========================  ===========  =====================================  ======
``walker_*``                 core_clk     445 ps                                 4 fF
``link_in_*``,               link_clk     715 ps                                 8 fF
``link_out_*``
``scan_in``, ``scan_out``    core_clk     445 ps in func, 4,000 ps in shift      4 fF
``core_rst_n``               none         bound inside the block, 1,000 ps in    none
                                          func (2,222 ps through the
                                          partitions' ``core_rst_n`` pins) and
                                          9,000 ps in shift
``link_rst_n``               none         bound inside the block, 1,000 ps in    none
                                          func and 9,000 ps in shift
``scan_en``                  core_clk     held low in func, 4,000 ps in shift    none
                                          (section 9.1)
``test_mode``                none         none, held by case analysis            none
===========================  ===========  =====================================  ======

The constraints drive each input from a ``BUFx4_ASAP7_75t_L``. A reset is
bounded from its pin to every register that it reaches, with clock latency
ignored and no hold check, because each release passes a synchronizer. The
core reset's paths through the partitions' ``core_rst_n`` pins have two
core periods in func. Each partition's registered copy of the reset clears
its registers from the second edge of a reset in any case, so these paths
only bring the reset forward by one edge, and the minimum reset length of
section 8 covers the longer bound. The partition's own budgets are internal
to the top and are derived in the floorplan document, section 6.

8. Resets
=========

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in each domain that they reach. The table below
gives what each clears and its minimum length.

================  ====================================  =================================
Reset             Clears                                Minimum length
================  ====================================  =================================
``core_rst_n``    every core register but the           8 cycles of ``core_clk`` and 8 of
                  miss-table generations, both sides    ``link_clk``, both running
                  of both link FIFOs, the configured    (11.5 ns in func)
                  flag, chip ID and epoch
``link_rst_n``    framer, both link FIFOs, fill         as above
                  assembler and miss-flit arbiter;
                  waiting misses are sent again
both, when they   what each clears, and the             as above
overlap           miss-table generations (interface
                  manual, section 7.5)
================  ====================================  =================================

The walker cluster must be reset with ``core_rst_n``, because walks in
flight are lost and their responses never come. The router's end of the
link must be reset with ``link_rst_n``, because the block's framer restarts
on a packet boundary, and a router still inside a packet would have its
next data flit taken for a header. ``walker_req_ready`` and
``walker_rsp_valid`` fall as soon as ``core_rst_n`` is asserted, and
``link_in_ready`` and ``link_out_valid`` as soon as ``link_rst_n`` is.
In shift mode ``test_mode`` bypasses every synchronizer.

9. Scan
=======

Scan is full, and the modes are set by two pins as below.

=========  ===============================  =============  ===================================
Mode       ``scan_en``                      ``test_mode``  Clocks
=========  ===============================  =============  ===================================
func       0                                0              as section 6
shift      from the tester (section 9.1)    1              both at 100 MHz
=========  ===============================  =============  ===================================

There are eight chains, one for each partition. Chain ``p`` enters at
``scan_in[p]`` and runs through the two chains of ``u_bank<p>``, which are
joined by the top, then leaves the partition at
``u_bank<p>/scan_out[1]``. It goes on through a share of the top's 10,434
scan flops and leaves at ``scan_out[p]`` through a buffer at the pin. The
six flops of the reset synchronizers have no scan twin and stay off the
chains, since ``test_mode`` bypasses them.

The top's flops are strung by location after placement. Each joins the
chain of the nearest partition scan output that still has room, so the
shares are nearly equal. A share of one clock that holds only first stages
of synchronizers is moved to the chain with the most flops of that clock.
Within a chain the ``core_clk`` flops come first and the ``link_clk`` flops
follow behind a lock-up latch, and the flops are taken in order of
distance so that the chain ends beside its scan output. No chain, and no
run of one clock's flops, ends on the first stage of a synchronizer. The
order therefore follows placement and is rewritten by each layout run,
and so are the chains that hold the ``link_clk`` flops. The table below
gives the chains of run C11 in their order from ``scan_in[p]``. The
partition's two chains come first and the top's flops follow. The counts
are those of the chain report of the top's layout, and the scan-shift
check traced each chain through the final netlist from the scan input
port to the scan output port in the same order.

=====  ===========  ==========  ===================  =====  ========
Chain  Bank chains  Top flops   Lock-up latch        Total  Output
=====  ===========  ==========  ===================  =====  ========
0      4,252        1,304       none                 5,556  true
1      4,252        1,305       none                 5,557  inverted
2      4,252        1,304       none                 5,556  true
3      4,252        1,305       ``scan_lockup_3_0``  5,557  inverted
4      4,252        1,304       none                 5,556  true
5      4,252        1,304       none                 5,556  true
6      4,252        1,304       ``scan_lockup_6_0``  5,556  true
7      4,252        1,304       none                 5,556  true
=====  ===========  ==========  ===================  =====  ========

Each partition chain holds 2,126 flops. Every scan flop has only an
inverted output, the links that the top adds hold no inverter, and the
links inside the partition hold an even number, so a chain of odd length
returns its bits inverted. In run C11 chains 3 and 6 hold the ``link_clk``
flops, each behind its lock-up latch; the scan-shift check found one
change of clock domain in each, at its latch.

Each lock-up latch is a ``DLLx1_ASAP7_75t_L`` placed beside the last
``core_clk`` flop before it and clocked from that flop's clock gate,
through a leaf buffer of its own. It is transparent while ``core_clk`` is
low, so it holds each bit from the rising edge to the falling edge. The
shift constraints time both clocks in phase, and the tester may offset
``link_clk`` from ``core_clk`` by up to just under half a shift period
either way. The scan-shift check shifts every chain with ``link_clk``
2.5 ns behind ``core_clk``. In run C11 it read the top's final netlist
with the partition's placed netlist and passed. Every chain returned its
patterns with the length and polarity of the table above, in 27,849 shift
cycles, and 44,450 scan flops and both latches were found on the chains,
with the six reset-synchronizer flops exempt. The partition's final
netlist was not part of that simulation, but the partition's own
scan-shift check of the same run traced its two chains of 2,126 flops
each.

9.1 Scan enable
---------------

``scan_en`` selects the scan input of every scan flop and opens every clock
gate through its test enable. It must be held low in functional mode. In
shift mode the tester holds ``test_mode`` high and switches ``scan_en``
between shift and capture while both clocks run at the shift period, so
the shift constraints time ``scan_en`` as a tester input. Its budgets are
given below. Each delay counts from the mean clock arrival at the
registers of that level, as in section 7.

===================  ======================  ==========  ==========
Pin                  Clock                   Maximum     Minimum
                                             delay       delay
===================  ======================  ==========  ==========
``scan_en`` of       ``core_clk`` and        4,000 ps    0
``rnc``              ``link_clk``
``scan_en`` of       ``core_clk``            7,000 ps    0
``rnc_bank``
===================  ======================  ==========  ==========

The tester drives ``scan_en`` as it drives ``scan_in``, 40% of the shift
period after the clock edge. The partition's budget adds 30% of the period
for the top's enable tree, whose setup the flow does not time. In run C3
that tree brought the enable to the pin of ``u_bank3`` about 5,990 ps
after the partition's mean clock arrival (flat timing, slow corner). The
delay against ``link_clk`` times the top's ``link_clk`` flops and their
clock gates with both clocks in phase. While ``scan_en`` changes,
``link_clk`` must therefore stay within 3.9 ns of ``core_clk``, which the
offset of 2.5 ns in the scan-shift check meets.

The top times each partition's ``scan_en`` pin against the arcs of the
partition's timing model, and flat timing times the whole path from the
top's pin to every scan flop and clock gate inside the partitions. The
flow buffers the enable at both levels and repairs its hold in functional
mode, on the same clock tree. The figures below were read with these
constraints on the release layouts of run C3 (runs E1 to E3). The slew
limit is the library's 320 ps.

=======================  ==================  ==================  ==============
Figure                   ``rnc_bank``        ``rnc``             Flat, both
=======================  ==================  ==================  ==============
Enable endpoints         4,352               10,520              n/a
Tree                     105 buffers,        306 buffers,        n/a
                         13 levels           29 levels
Worst setup, slow        +2,112.8 ps         +2,255.1 ps         +2,078.5 ps
Worst hold, fast         +29.3 ps            +29.4 ps            n/a
Worst slew, slow         143.7 ps            203.8 ps            n/a
=======================  ==================  ==================  ==============

The partition's endpoints are its 4,252 scan flops and 100 clock gates, and
the top's are its 10,434 scan flops, 78 clock gates and the eight partition
pins. The worst setup of the top and of flat timing lies on the delay
against ``link_clk`` into ``u_bank3``, under the 9 ns bound between the
clocks. Against ``core_clk`` the same pin has +3,147.0 ps, and the clock
gate behind it +3,082.1 ps in flat timing. Flat timing reports no hold
slack of the enable alone, and its worst hold on any path through a
partition pin is +30.8 ps at the fast corner.

10. Configuration after a reset
===============================

The host configures the block with inbound configuration flits (interface
manual, section 4). The table below gives what it must do after each
reset.

==================  ===========================================  ============================================
Reset               Host                                         Block
==================  ===========================================  ============================================
``core_rst_n``      writes register 0 with the chip ID and an    sweeps the 64 sets of every bank, opens the
alone               epoch other than the one in use before the   walker ports once the sweeps are done,
                    reset, then register 1 with a new token,     register 0 is written and no register-1
                    and starts the walkers when the              write waits, acknowledges the invalidate,
                    acknowledge with that token arrives          and keeps every miss-table generation
both                as after ``core_rst_n`` alone                as after ``core_rst_n`` alone, but restarts
                                                                 every miss-table generation
``link_rst_n``      repeats, with its token, an invalidate       sends every waiting request again with a new
alone               whose acknowledge had not arrived            generation and keeps every line
==================  ===========================================  ============================================

A link reset during the sequence after a core reset makes the host repeat
both writes. Until register 0 is written the walker ports stay closed.
Writes that a core reset leaves at the router arrive after it and are
applied. A register-0 write that changes the chip ID or the epoch while
misses are outstanding makes every waiting request go out again under the
new values (interface manual, section 4), so no walk is lost. Fills
requested before a core reset are dropped, because the block keeps every
miss-table generation through it, within the lifetime bound of section
11.2. A reset of both restarts the generations, and section 11.3 gives its
condition. An invalidate that the core reset cleared is never
acknowledged, and a host that waits for it waits forever.

11. Conditions of use
=====================

11.1 Walker ports take their responses
--------------------------------------

Every walker port must take each response within a bounded time, whatever
the other ports do (interface manual, sections 2.2 and 7.8). The block
never drops or times out a response.

The rule is needed because each bank's own-slot queue is granted in order.
A replay whose port holds no response credit waits at the head, and the
fill writes and replays behind it wait too. In the case that deadlocks,
port 1 stops taking responses. Once all six of its response credits are
held by responses that it has not taken, a replay of one of its walks
reaches the head of a bank's queue and stays there.
The fill write of a line that port 0 waits on is queued behind it and never
runs, so port 0's walk never returns, although port 0 takes every response
(protocol model counterexample P2). The bank's single fill buffer stays
full, the fill assembler stops at the next fill for that bank, and the
inbound link backs up, so misses in every bank stall. Hits on lines
already present are still served.

The block recovers without loss once the port takes its responses again.
The testbench's stall run (case ``rsp_stall_release``) holds
``walker_rsp_ready`` of port 2 low for 2,000 cycles and of port 0 for 1,200
cycles under misses on every port, and every walk then completes. It passes
in the sign-off runs S3, S5 and C1. A port that never takes its responses
leaves the block deadlocked.

11.2 Fill lifetime
------------------

The network and the home chip must deliver or drop every fill before its
miss-table entry has been allocated or resent eight more times
(specification, section 4.2). The count is kept for each entry and runs on
across core resets alone, because a core reset alone keeps every entry's
generation.
The generation has 3 bits, so a fill that breaks the bound can carry the
generation of the entry's current request. If its epoch and pointer also
match, it is taken as the fill, and the walks parked on the entry receive
the node as the home chip held it when it answered the old request, which
can be from an earlier tree step.

No test covers a breach, because the bound belongs to the home chips'
service time. The protocol model shows the case (counterexample L5). The
directed case ``stale_fill`` of the sequence testbench returns to the
first epoch after two core resets, within the bound, and delivers the fill
of the request from before them first. The block drops it and answers the
walk with the new fill (run record V, section 7).

11.3 No fill in the network at a reset of both
----------------------------------------------

A reset of both restarts every miss-table generation (interface manual,
section 7.5), so a fill requested before it could carry the generation of
a request after it. When the two resets overlap, no request from the block
and no fill for it may be in the network or at the router.

The condition holds at power-on, when the block has sent nothing. At other
times the chip keeps the two resets apart, so that the block sees a core
reset and a link reset alone: ``link_rst_n`` rises more than three
``core_clk`` cycles before ``core_rst_n`` falls, or falls more than four
``core_clk`` cycles after ``core_rst_n`` rises. These margins cover the
synchronizers' edges of the interface manual, section 7.5, with one cycle
for a first stage that resolves late. A chip that must reset both at once
at another time does so only after every request that the block sent has
been answered and every answer has been delivered or dropped.

The link messages model holds the condition as an assumption, and fails
without it (Klangor-RNC protocol models, section 3).

12. Hand-off views
==================

Each level's views are written from its final database into
``build/views/rnc_bank`` and ``build/views/rnc``, one file for each view.
``make views-rnc_bank`` writes the partition's, ``make views-rnc`` the
top's, and ``make views`` both. ``make signoff`` writes them with each
level. The table below lists the views with the corner or mode that each
holds. ``LEVEL`` stands for ``rnc_bank`` or ``rnc``.

==================  ======================  ==================  ===============================================
View                File                    Corner or mode      Content
==================  ======================  ==================  ===============================================
GDS                 ``LEVEL.gds``           none                final layout, the top's with the partitions'
                                                                merged in
LEF abstract        ``LEVEL.lef``           none                pins and obstructions over the outline, the
                                                                top's cut to the L
Liberty, slow       ``LEVEL_slow.lib``      slow (SS)           timing model on the extracted wires
Liberty, fast       ``LEVEL_fast.lib``      fast (FF)           timing model on the extracted wires
netlist             ``LEVEL.v``             none                final netlist, without fill and tap cells
SPEF, slow          ``LEVEL_slow.spef``     slow                extraction of the final stage
SPEF, fast          ``LEVEL_fast.spef``     fast                the same extraction
SDC, functional     ``LEVEL_func.sdc``      func                the block's constraints with their reference
                                                                pins resolved
SDC, shift          ``LEVEL_shift.sdc``     shift               as above
==================  ======================  ==================  ===============================================

Each timing model is written in a session of its own, from the functional
constraints without driving cells and with the scan pins free, so that it
keeps the scan arcs for shift mode. The platform's extraction rules hold
one model, so the slow and fast SPEF are the same extraction under each
corner's name. The top's SPEF holds the top's own nets, and the
partition's SPEF is read once for each instance. The SDC of each mode holds
the constraints as sign-off reads them. The port budgets refer to the register clock pin nearest the mean
arrival, chosen on the slow SPEF, which the file names.

The partition's abstract and models are the ones that the top is built
with. The top's GDS, abstract and netlist are written from its final
database, and its SPEF, SDC and models need the extraction of its final
stage. The top's models leave out the path exceptions that name
``-through`` or ``-to`` points, so they can be tighter than the block.

The release run C11 of release 1.2 wrote both full sets, every file in the
table below. ``make signoff`` wrote the partition's set from its final
stage before the partition's sign-off, and the top's set after the top's
sign-off. Both sign-offs passed. The final stage of the top extracted the
whole route (a SPEF of 54,691 nets, against 19,107 in the partition's).
The table below lists the files with the corner or mode of each.

==============  ==============================  =========================
Corner or mode  ``build/views/rnc_bank``,       ``build/views/rnc``,
                ``make views-rnc_bank``         ``make views-rnc``
==============  ==============================  =========================
none            ``rnc_bank.gds``                ``rnc.gds``
none            ``rnc_bank.lef``                ``rnc.lef``
none            ``rnc_bank.v``                  ``rnc.v``
slow (SS)       ``rnc_bank_slow.lib``           ``rnc_slow.lib``
fast (FF)       ``rnc_bank_fast.lib``           ``rnc_fast.lib``
slow            ``rnc_bank_slow.spef``          ``rnc_slow.spef``
fast            ``rnc_bank_fast.spef``          ``rnc_fast.spef``
func            ``rnc_bank_func.sdc``           ``rnc_func.sdc``
shift           ``rnc_bank_shift.sdc``          ``rnc_shift.sdc``
==============  ==============================  =========================
