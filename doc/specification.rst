===============================
Klangor-RNC specification
===============================

1. Design
=========

Klangor-RNC is the remote tree-node cache of the tree-code accelerator. Each
chip of the cluster holds part of the octree, and each of its walker
clusters reads remote nodes through one instance of this block. Four walker
ports send a 36-bit node pointer and a 16-bit walk tag, and receive the
256-bit node with its tag. Eight cache banks hold remote nodes. A miss sends
a 64-bit request flit over the link to the node's home chip, and the fill
returns as five 64-bit flits.

The design is implemented on ASAP7 at 900 MHz at the slow corner (SS,
0.63 V, 100 C) with on-chip variation. It has two levels:

============  ==============================================================
Level         Content
============  ==============================================================
``rnc``       walker ports, request crossbar, response lanes, own-slot
              queues, link FIFOs, framer, fill assembler, miss-flit arbiter,
              configuration decoder, reset synchronizers
``rnc_bank``  one cache bank; hardened once and placed eight times as
              ``u_bank0`` to ``u_bank7``, mirrored where its pin edge must
              face the other way
============  ==============================================================

Ports, flit formats, registers and the outcome of every collision are
given in the interface manual (Klangor-RNC interface and register manual).
This document gives the plan behind them.

2. Function
===========

2.1 Addressing
--------------

A node pointer holds the home chip in bits 35:28 and the node index below.
The bank is ``ptr[2:0] ^ ptr[11:9]``, so the eight children of a node, which
differ in their low bits, go to eight different banks. The set index is
``ptr[8:3]`` and the tag is ``ptr[35:9]``. Within a bank, the tag and the set
give back the whole pointer.

2.2 Hits
--------

A request is accepted into its port's input queue, granted a slot in its
bank, and looked up in the four tag ways. On a hit the bank reads the node
from the hit way and returns it on the response lane of the request's port.
The top schedules every bank slot and every response slot at the grant, so
the response path has no arbitration, and a hit takes exactly six cycles
without contention.

2.3 Misses, fills and replays
-----------------------------

A miss allocates one of 16 miss-table entries, one pending-pool entry and a
victim way, and sends a request flit. A later miss to the same pointer
appends its walk to the entry's list in the pending pool. The fill is
assembled at the top and written into the reserved way in one of the
bank's own slots. The bank then replays the parked walks one per own slot,
each as a hit on the reserved line, and frees the entry with the last one.

A miss that finds no free entry, no free pool entry or four reserved ways
in its set is retried: the walk returns to its port, which reissues it
ahead of new requests. Retries never reach the walker.

2.4 Configuration
-----------------

Configuration flits from the link write the chip ID and epoch (register 0)
or start an invalidate (register 1). An invalidate closes the walker ports,
waits for every walk and miss to finish, sweeps every bank's tags, opens
the ports and sends an acknowledge flit.

3. Pipeline
===========

3.1 Hit stages
--------------

The hit pipeline is given below, with the edge numbers of the interface
manual. E0 is the edge at which the request is accepted, and the walker
first samples the response at E6.

=====  ==========  ====================================================  =====
Stage  Cycle       Work                                                  Level
=====  ==========  ====================================================  =====
X      E0 to E1    port queue head, per-bank grant, request broadcast    top
I      E1 to E2    tag macro address, miss-table match                   bank
T      E2 to E3    tag compare, way select, data address and enable;     bank
                   miss-table append or allocation
D      E3 to E4    data read, row-bank 2:1 mux, bank output register     bank
R      E4 to E5    response lanes, port response queue                   top
out    E5 to E6    response queue head at the walker port                top
=====  ==========  ====================================================  =====

3.2 The single-cycle loops
--------------------------

Three paths must close in one cycle, and the plan places them as follows.

- Tag read and way compare (stage T). The tag macros latch the set at E2.
  Their outputs are compared with the request's tag, the hit way selects
  the row bank and the address ``{way[0], set}``, and the data macros latch
  it at E3. Only the hit row bank's four macros are enabled.
- Pending merge (stage T). The pointer is matched against the 16 entries
  in stage I and registered, with a bypass of the entry that stage T
  changes in the same cycle. Stage T then gates the match with the tag
  result and appends the walk to the entry's list, or allocates an entry.
  The pool's next free index is kept in a register, so the append is one
  write to the tail's link and one to the entry.
- Data read (stage D). Each quarter's row-bank mux and output register
  stand in the channel between that quarter's two facing macros, so the
  mux adds one gate level and a short wire.

3.3 Scheduling
--------------

Each cycle, each bank takes at most one slot and each port at most one
grant. A bank's own-slot queue head (replay, fill write or tag sweep) goes
before walker requests. A replay also takes its port's response slot, so
the walker request of that port waits. The interface manual (section 6.3)
gives the full rule.

3.4 Derived queue sizes
-----------------------

The sizes below follow from the loops that each queue covers.

==========================  ====  ===========================================================
Queue                       Size  Derivation
==========================  ====  ===========================================================
port input queue            2     the registered ready lags one cycle, so one entry more than
                                  the one in the port register sustains one request per cycle
response queue              6     a credit taken at E0 returns when the walker takes the
                                  response at E6: six cycles of credit loop at one grant per
                                  cycle
retry queue                 6     matches the response credits, so retries never stall a
                                  port that has response credits
own-slot queue, per bank    4     push, top register, grant and the bank's grant register
                                  make a three-cycle credit loop; four credits sustain one
                                  replay per cycle
link FIFOs                  8     two-stage pointer synchronizers on each side make a round
                                  trip of about six cycles of the slower clock
pending pool                80    sizing parameter, 32 to 80 (section 5)
miss table                  16    fixed by the 4-bit index field of the request flit
==========================  ====  ===========================================================

3.5 Throughput
--------------

With every port busy, uniformly spread pointers and round-robin grants, the
head of each port's input queue blocks the port when its bank is taken.
The plan's estimate is about 3.3 nodes per cycle against a target of 3.0.
The workload run of the testbench measures it, at 3.18 nodes per cycle in
the release run C3.

3.6 Response lanes
------------------

Each port has a response lane, which carries its slot's response from the
banks to the port's response and retry queues in stage R. A bank drives one
valid for each port and a retry flag, node and tag shared by the ports, all
from its output register and all zero outside a response. The lane is built
of segments that stand beside the banks they read, and the segments are
chained towards the port. A segment ORs its banks' valids for the port with
the valid of the segments before it, and gives the retry flag of a bank only
with that bank's valid. Node and tag are taken through AND-OR gates from the
bank that the slot is scheduled on.

The gates of each bank's node and tag are selected by a register in the
segment, one for each bank that the segment reads. The top schedules every
response at the grant (section 3.3), so the port's slot tracker holds at E4
the bank of the slot that is due at E5. Each select register is loaded from
it at E4, and the banks' port valids then drive only the valid OR and the
retry gates. The select registers drive the 272 node and tag gates of their
bank from beside the segment, in place of a valid that arrives from the bank
pins. A replay's slot is on the bank whose own-slot queue won the port, and
the arbiter gives that bank to the tracker with the grant.

The segments and the banks that they read are given below. Lanes 0, 2 and
3 run in their own corridors, and lane 1 in channel 1.

=================  ======  =============  =======
Segment            Lane 0  Lanes 2 and 3  Lane 1
=================  ======  =============  =======
``u_lane_leg``     6, 7    6, 7           6, 7
``u_lane_hub_b``   3, 5    1, 3           none
``u_lane_hub_a``   2, 4    0, 2           none
``u_lane_near_b``  1       5              1, 3, 5
``u_lane_near_a``  0       4              0, 2, 4
=================  ======  =============  =======

Every lane thus holds eight select registers, one for each bank, and the
top holds 32. They are given below.

==============================  =========  =======================================  =============
Register                        Loaded at  Value                                    Reset
==============================  =========  =======================================  =============
``select_q``, one bit for each  E4         the bank of the port's slot due at E5,   zero, with the
bank that the segment reads                one-hot, or zero when no slot is due     core logic reset
==============================  =========  =======================================  =============

A bank asserts a port's valid only in a slot that the top scheduled on that
bank for that port. A walker request's slot is on the granted bank, and a
replay's on the bank whose own-slot queue won the port. Fill writes and tag
sweeps take no response slot, and a merged miss returns nothing in its
slot. In a slot without a response the lane carries the scheduled bank's
node and tag, which are zero, so the lane's data are those that gating by
the valid would give. Assertions of the segments and of the top check, in
the testbench's four-state runs, that a bank's valid always finds its select
bit set and that at most one select bit of a lane is set.

4. Bank organization
====================

The bank holds the structures below.

================  ==================================================================
Structure         Organization
================  ==================================================================
Tags              four ``fakeram7_64x28``, one per way; bit 27 valid, bits 26:0 tag
Data              eight ``fakeram7_128x64`` in two row banks; row bank r holds ways
                  2r and 2r+1, macro q holds node bits 64q+63:64q, address
                  ``{way[0], set}``
Miss table        16 entries in flip-flops: state, pointer, list head and tail, set,
                  reserved way, 3-bit generation, resend flag
Pending pool      ``POOL_ENTRIES`` entries in flip-flops (walk tag, port, next index),
                  a free list, one linked list per miss-table entry
Own-slot FIFO     four entries, the bank's copy of its queue at the top
Fill buffer       one assembled fill
Replacement       tree pseudo-LRU, three bits per set in flip-flops
================  ==================================================================

4.1 Replacement and way reservation
-----------------------------------

The victim way is chosen when a miss-table entry is allocated. The tree
pseudo-LRU is descended from the root, and at each node the pseudo-LRU
direction is taken unless every way under it is reserved. A way reserved by
an entry that is waiting, filling or replaying is never chosen. The
pseudo-LRU is updated on every walker hit and every fill write, and not by
replays. A miss whose set has four reserved ways is retried.

4.2 Generations and epochs
--------------------------

A fill is matched to its request by bank, entry, pointer, generation and
epoch. Each entry's 3-bit generation is incremented at every allocation and
at every resend, so a fill of an earlier request of the same entry is
dropped. A waiting entry resends at the end of a link reset and after a
register-0 write that changes the chip ID or the epoch, because the fill of
its earlier request may be lost or would carry the old values.

A core reset frees every entry but leaves its generation unchanged, so the
count of allocations and resends runs on across core resets. Only a reset
of both, in which the link reset reaches the core side while the
partitions are still in core reset (interface manual, section 7.5),
restarts every generation, and the next allocation then sends generation 1.
After a core reset alone, an entry's next allocation takes the generation
one past the one it held at the reset. Its request flit is therefore one
past the entry's last flit on the link, plus one for every allocation or
resend whose flit a reset or a later resend overtook before it left the
block. Generations on the link can skip values in this way, but no request
flit of an entry carries the generation of a flit that the entry sent
within its last seven allocations or resends, whatever core resets alone
came between them.

Fills requested before a core reset are therefore dropped. A stale fill is
accepted only if it arrives after eight further allocations or resends of
its entry, counted across core resets alone, and only if its epoch is also
the one in use. The link must deliver or drop every fill within that time,
which the home chip's bounded service time ensures, and no fill for the
block may be in the network at a reset of both (integration notes,
sections 11.2 and 11.3).

The 4-bit epoch is written by the host with the chip ID after every core
reset and is carried by every request. The fill assembler drops a fill
whose epoch differs from register 0's.

5. Size
=======

The statement of work estimates about 26,000 cells per partition and 18,000
at the top, and the plan expected the top near 25,000. Trial synthesis at
the slow corner, with registers kept for the equivalence check and every
flip-flop of a kind that has a scan twin, gives the counts below. The
pending pool moves the partition's size most, so it is set to 80 entries,
the largest accepted size and the one nearest the estimate.

==========================  ============  ============  ==============
Level                       Pool entries  Cells         Flip-flops
==========================  ============  ============  ==============
``rnc_bank``                32            9,483         2,860
``rnc_bank``                64            11,661        3,732
``rnc_bank``                80            13,181        4,252
``rnc`` (own logic)         none          32,142        10,428
==========================  ============  ============  ==============

The 80-entry partition counts 13,181 cells after synthesis (run P1) and
14,455 after placement with scan flops, repair buffers and port buffers,
without its 1,678 tap cells. The planned sizes are therefore corrected to
about 14,500 cells per partition and 32,000 at the top after synthesis,
about 148,000 in all. Placement adds repair buffers: the top held 56,339
cells after placement in run T8, most of them repeaters on the lanes and
buses between the hubs and the banks, for 7,920 um2. The partition's cells
are simple: about a third of its logic is the pool and the miss table in
flip-flops, and the SRAMs hold the cache itself. The counts at 32 and 64
entries come from trial synthesis of the partition alone.

In the release run C3 synthesis gives 13,185 cells for the partition and
31,189 for the top's own logic. The routed design holds 18,116 cells in
each partition and 56,229 at the top, 201,157 in all, without fill and
taps.

The sign-off limits keep twice the first estimates as their size bounds
(52,000 cells for the partition and 36,000 for the top), so both levels lie
within them.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clocks are given below.

==============  ==========  =================  =====================================
Clock           Period      Uncertainty        Domain
                            (setup, hold)
==============  ==========  =================  =====================================
``core_clk``    1.111 ns    35 ps, 8 ps        everything but the link side of the
                                               FIFOs and the framer
``link_clk``    1.428 ns    40 ps, 8 ps        link ports, framer, link side of the
                                               two FIFOs
both, shift     10 ns       as in ``func``     scan shift
==============  ==========  =================  =====================================

The clocks meet only in the two asynchronous FIFOs, whose Gray pointers
cross through two-stage synchronizers, and in the reset synchronizers.
Clock gates are the kit's ICG cells behind a wrapper, with the test enable
on ``scan_en``.

Each SRAM has a clock gate of its own in its wrapper, placed beside the
macro. The SRAM views charge their clock pins on every edge, whether the
macro is enabled or not, so a macro's clock runs only in the cycles of its
group given below. The enables come from registers, so that the gates add
no load or logic to the tag compare or to the data read, two of the
single-cycle paths of section 3.2. A request therefore clocks both row
banks, and a fill write all four tag macros.

==============  ===============================================  ====================================
SRAM group      Gets the clock edge that ends a cycle in which   Enable
==============  ===============================================  ====================================
tags, 4 macros  stage I holds a request, a fill write or a        ``req_valid_q``, or the own-slot
                sweep                                             grant with a fill or sweep head
row bank r,     stage T holds a request, or a replay or fill      ``t_request_q``, or ``t_replay_q``
4 macros        write of a way in row bank r                      or ``t_fill_q`` with way bit 1 = r
==============  ===============================================  ====================================

A gate's enable covers every cycle in which its macros' chip enable can be
high, so the macros store and return the same data as with a free clock. A
replay or fill clocks only its own row bank. In ``shift``, ``scan_en`` opens
every gate, so the SRAMs see every shift edge as they did before the gates.
In capture (``test_mode`` = 1, ``scan_en`` = 0), each gate follows its
enable as in ``func``.

The pseudo-LRU bits, the replay queue and the own-slot FIFO's entries load
only under an enable, and each group is clocked through a gate on exactly
that enable, so it holds the same values as on the free clock. Their
pointers, counters and flags have a synchronous reset or load in every
cycle, and stay on the free clock, as does the replay cursor, whose seven
flip-flops would not pay for a gate. The gates are given below. Like the
SRAM gates, they open on ``scan_en`` in ``shift``.

==============================  ===============================  ==================================
Gate                            Registers                        Enable
==============================  ===============================  ==================================
``u_plru.g_group[g].u_gate``,   pseudo-LRU bits of sets 8g to    ``late_root_q`` with
g = 0 to 7                      8g + 7, 24 each                  ``late_set_q[5:3]`` = g
``u_replay.u_queue_gate``       replay queue, 64                 ``start`` (``t_fill_q``)
``u_own_fifo.u_gate``           mirror entries, 56               ``push``
==============================  ===============================  ==================================

Every pseudo-LRU update writes the root bit, so its flag opens the group's
gate. The FIFO push is decoded in the same cycle, a few gates deep, from
the grant register and the registers of the FIFO and its push sources.

6.2 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own domain, which ``test_mode`` bypasses. Every other
flip-flop is a scan flip-flop with synchronous reset. Each bank receives the
core reset as the AND of the synchronizer's output and a register of its
own at the top, so it enters reset at once and leaves it one edge after the
synchronizer.

Every port's ready or valid output toward the walkers is gated by the
asynchronously asserted core reset, so no walker handshake completes in the
cycle in which a reset starts. The walker cluster is reset with the block.
The link ports are different, because the router samples them up to 715 ps
after they leave the block. ``link_in_ready`` and ``link_out_valid`` come
from ``link_clk`` registers. The link reset, which also resets the router's
end, gates them at once. The core reset reaches them through a
``link_clk`` synchronizer, closes them at one edge and resets the FIFOs'
link sides at the next, so that both ends always agree on every transfer
and the framer stays aligned.

6.3 Minimum reset length
------------------------

The minimum length covers the longest chain that a reset must clear, with
both clocks running:

====================================================  ================
Chain                                                 Cycles
====================================================  ================
core synchronizer, bank reset register, pipeline      2 + 1 + 5 core
core reset into the link domain, close, FIFO reset    2 + 1 + 1 link
link reset into the core domain, FIFO core side       2 + 1 core
====================================================  ================

The core chain takes 8 core cycles (8.9 ns) and the link chain 4 link
cycles (5.7 ns). Each reset must therefore stay low for at least 8 cycles of
``link_clk`` and 8 of ``core_clk``, 11.5 ns in ``func``, which covers both
with margin.

6.4 Modes
---------

====================  ============================================================
Mode                  Setting
====================  ============================================================
``func``              ``scan_en`` = 0, ``test_mode`` = 0, clocks as section 6.1
``shift``             ``test_mode`` = 1, ``scan_en`` from the tester, both clocks at 100 MHz
====================  ============================================================

Scan is full. ASAP7 has no scan flip-flop with asynchronous reset, so only
the reset synchronizers have one, and ``test_mode`` bypasses them. The top
has eight chains, and chain ``b`` passes through bank ``b``'s two chains. A
chain never mixes clock domains without a lock-up latch, and never ends on a
synchronizer's first stage.

6.5 Clock trunk of the top
--------------------------

``core_clk`` enters on the west edge, between ports 1 and 2, and must reach
eight partition clock pins spread over the south, middle and north rows and
two register groups of the top, the walker strip beside the pin and the link
hub at the notch. A partition clocks its flops 187.5 ps after its pin at the
slow corner (the partition's own tree, run C11), so the top's registers are
clocked that much after the partitions' pins. The trunk is therefore
planned from the farthest partition pin back, and every nearer sink is
delayed to match it.

The least insertion delay that the floorplan allows is derived below. The
trunk runs on M6 and M7 with double spacing, the rule of the tree builder's
own upper levels. Sign-off's extraction of run C11's routed top gives that
rule 14.9 ohm and 0.157 fF per micron, over ten clock nets of 40 um or more
with at least 85 % of their wire on one layer. A chain of evenly spaced
repeaters on such a wire was timed at the slow corner with the late derate
of 5 %. The fastest repeater whose output slew stays within the clock slew
limit of 60 ps at the typical corner is the SLVT ``BUFx12f`` at 120 um
(43.4 ps a stage, 0.361 ps per micron, 57.6 ps of slew). The ``BUFx16f``,
``BUFx24`` and ``BUFx10`` and every LVT repeater were slower.

==========================================================  ============
Term                                                        Value
==========================================================  ============
clock pin                                                   (0.0, 120.3) um
farthest partition clock pin (bank 7, south edge)           (537.9, 55.4) um
Manhattan distance                                          602.9 um
repeated wire, 602.9 um at 0.361 ps/um                      217.6 ps
port's driving cell into the first repeater                 4.0 ps
partition's own insertion delay                             187.5 ps
least insertion delay at the top's registers                409.1 ps
110 % of it                                                 450.0 ps
==========================================================  ============

The farthest register group, the link hub, lies 418 um from the pin, so a
partition pin binds. The target for the insertion delay at the top's port
registers, slow corner, is the lower of 110 % of the least and release
1.1's 477.7 ps, which with release 1.2's partition is 450.0 ps. Double
width was not measured and is not used.

The least holds the partition's own insertion delay, so it follows the
partition: 221.6 ps of trunk and port plus the mean over the partition's
flops in its final timing report. The register gates of run G7 deepen the
partition's tree to 202.9 ps (run C15), which gives a least of 424.5 ps and
a target of 467.0 ps. ``make clock-insertion`` reads the partition's figure
from its own build and holds the port registers to the target so derived.

The trunk is built by the clock stage's own script before the tree builder
runs. Its repeaters are SLVT ``BUFx12f``, spaced evenly and at most 110 um
apart along each run, and every trunk net has the double-spacing rule and
is routed on M6 and M7 alone, as are the trees' upper levels. A
root buffer just east of the walker pins' keep-out and their buffers'
column drives a stem, level with the pin, to the walker strip's east edge,
beside the arbiter, where the runs part.

==========  =====================================================  ==========
Run         Route                                                  Feeds
==========  =====================================================  ==========
south       down the walker strip's east edge to the south strip,  banks 0, 1,
            east under the south row's pins to bank 7              6 and 7,
                                                                   climb
rise        up the walker strip's east edge to channel 2           middle and
                                                                   north runs
middle      east along channel 2 under the middle row's pins       banks 2
                                                                   and 3
north       on up the walker strip's east edge to the north        banks 4
            strip, east under the north row's pins                 and 5
climb       from the south run over bank 6 on M7, with a repeater  hub tap
            in the link hub's first rows, to the hub's registers
==========  =====================================================  ==========

Each partition pin has a tap of its own beside it, an SLVT ``BUFx6f`` on the
run below, so that the pin sees a sharp edge and the pin's load stays off
the run. The top's registers and clock gates hang on taps of LVT
``BUFx12f``: one at the middle of the walker strip's registers, fed from
the stem, one at the middle of the link hub's registers, at the end of the
climb, and one for the south strip's registers under each partition of the
south row (the lanes' select registers and the banks' reset registers),
fed from the south run above them. The few registers elsewhere join the
nearest tap. The tree
builder builds first below every clock gate and then below the two taps,
so that each tap's tree counts the time behind its gates, and it leaves
the trunk as it is.

After the tree, and again on the global route's estimate, the late
arrivals at the slow corner are balanced with delay cells (LVT ``BUFx2``).
Each partition short of the latest one without delay cells gets them ahead
of its tap, and then each register group gets them ahead of its tap, to
come as near as the cells' step allows to the mean of the partitions'
flops. The last delay cell of each group is then sized among ``BUFx2``,
``BUFx3``, ``BUFx4`` and ``BUFx4f`` to come nearer still. The clock stage
reports the trunk (``clock_trunk.txt``) and the balance with its result
after repair (``clock_balance.txt``), and the global route stage its own
balance (``clock_balance_route.txt``). The delay cells shrink more than
the trunk's wire at the fast corner, where the walker strip's registers
come about 35 ps before the partitions' flops (trial D5); the balance
does not correct it, and flat timing at the fast corner carries it.

7. Floorplan
============

The floorplan and its wire plan are given in the floorplan document
(Klangor-RNC floorplan and wire plan). In short, the top is a 2:1 rectangle
of 664.2 um by 332.1 um with its northeast quarter notched out for the
chip's network router. Banks 0 to 5 stand in two columns by three rows in
the west leg, and banks 6 and 7 in the south leg's bottom row. The walker
hub is a strip on the west edge, and the link hub a strip under the
notch's south edge. Channels between partitions are 12 um wide at most.
Inside the bank, the data macros stand in four facing pairs and the tag
macros beside the compare and miss-table logic, with the pins on the long
edge that faces the lanes.

8. Timing budget
================

8.1 SRAM timing
---------------

The SRAM views are typical only, so the constraints derate them by 10%,
twice the 5% of the cells. Clock to output is 218 ps (240 ps derated), and
setup and hold 50 ps (55 ps derated).

8.2 Main paths
--------------

The main single-cycle paths at the slow corner are estimated below, with
35 ps of uncertainty and 5% OCV included, against 1,111 ps.

===============================================================  ========
Path                                                             Estimate
===============================================================  ========
Stage T: tag macro, compare, data macro address and enable       620 ps
Stage T: miss-table match and append, gated by tag hit           700 ps
Stage D: data macro, row-bank mux, output register               450 ps
Stage X: arbiter, grant from port 3 to bank 7 over about 760 um  770 ps
Stage R: bank 7 to port 3 over about 820 um                      750 ps
===============================================================  ========

Repeated wires cost about 0.55 ps/um at the slow corner. Walker ports have
445 ps of input and output delay and link ports 715 ps, so every port is
registered at the boundary.

On the routed design of the release run C11 the worst setup slack at the
slow corner is +13.7 ps in the partition (a port input) and +29.6 ps at
the top, and timing both levels flat gives +42.0 ps. The paths that touch
an SRAM rest on its typical view and are estimates.

8.3 Partition port budgets
--------------------------

The partition's ports are timed against the mean arrival of ``core_clk``
at its registers. Their budgets come from flat timing of the routed top,
and the floorplan document derives them (section 6).

9. Power
========

The power model takes 1.5 mW for each ``fakeram7_128x64`` and 0.6 mW for
each ``fakeram7_64x28`` at full rate, 14.4 mW per bank. The static drop
budget of 2.5% per rail is shared: 0.5% in the partition and 2.0% in the
top, because the drops of the two levels add. The partition's grid ends on
M6, where its supply pins lie. The top carries power on an M8 and M9 mesh
joined to the partitions' M6 pins through M7. At the top, each bank's power
is that of its own sign-off run on the workload, SRAMs included.

Each SRAM's clock runs only in the cycles of its group (section 6.1),
because the SRAMs' views charge the clock pin on every edge. The table
below gives what each class of the top's power can give against release
1.1, whose power was 420.5 mW on the workload, and what release 1.2 aims
at, to reach 315.4 mW or less.

=======================  ============  =============================================  ==============
Class, eight partitions  Release 1.1   What it can give                               Aim
and the top's cells
=======================  ============  =============================================  ==============
SRAM clock pins          232.4 mW      the share of cycles that access each group:    about 150 mW
                                       37 % for the tags, about 33 % for a row bank   less
SRAM figures above       115.2 mW      none, at full rate by the statement            none
register clock pins      17.1 mW       gating the 1,629 ungated registers of each     none
                                       partition, about 0.3 mW a partition
clock trees              12.0 mW       smaller leaves and fewer trunk stages, about   none
                                       1 to 1.6 mW in all
combinational, top       15.2 mW       set by the lanes' traffic                      none
leakage                  13.2 mW       12.4 mW is the SRAMs'; SLVT back to LVT        cells only
=======================  ============  =============================================  ==============

The table below gives the figures of the release run C15 on the workload
at the typical corner, beside release 1.2's run C11. The SRAMs count with
their abstract Liberty views and the figures above, so the figures are
estimates: a real SRAM's view may charge a disabled cycle less, so the
gates would save less on it. Release 1.3 gates the partition's pseudo-LRU
bits, replay queue and own-slot FIFO entries on their load enables (section
6.1), which takes 0.41 mW off each partition, and its planned clock trunk
adds 0.37 mW to the top's own tree; the top's power must stay at or under
release 1.2's.

=========================  ==============  ============  ============
Figure                     ``rnc_bank``    ``rnc``       ``rnc``, C11
=========================  ==============  ============  ============
power                      30.31 mW        261.6 mW      264.7 mW
static drop, VDD           0.222%          0.858%        0.869%
static drop, VSS           0.261%          1.116%        1.132%
=========================  ==============  ============  ============

The top's 261.6 mW is 91.4 pJ for each node that the workload returns, at
3.18 nodes per cycle (release 1.2: 264.7 mW, 92.5 pJ).

The top's power includes its eight partitions.

10. Verification
================

The plan is checked in this order: two Murphi models of the protocol
(Klangor-RNC protocol models), a Python reference model of the whole block,
and a self-checking top-level testbench, written from this specification
and the interface manual, that compares every response and every request
flit with the reference model. The partition is tested where it stands, in
the top's testbench. The testbench's workload run prints
``FIGURE hit_nodes_per_cycle`` and gives the activity for power. Every run
that measures uncontended hits prints ``FIGURE hit_latency_cycles`` as the
largest such latency it saw.

Flat timing across the hierarchy, the scan-shift simulation, the
four-state reset simulation, the Vt mix, the starting utilization, the
channel widths, the routing layers, the static drop of both levels
together and the withdrawn-shape check are the project's own scripts, as
are the formal proofs of the timing exceptions inside one clock and of the
surviving mutants. Every other check is the sign-off command's. The
release run C3 ran the sign-off command and every one of these scripts
except the starting utilization's floorplan check and the proofs, which
are landing checks, and all passed.

11. RTL freeze
==============

The RTL is frozen. The outlines of both levels are fixed with it, as given
below.

==============  ===================================================================
Level           Outline
==============  ===================================================================
``rnc_bank``    rectangle of 126.144 um by 83.430 um (2,336 sites by 309 rows),
                signal pins on M5 along one long edge
``rnc``         L of 664.200 um by 332.100 um with the notch from
                (332.100 um, 166.050 um) to the northeast corner, 165,436 um2
==============  ===================================================================

From the freeze on, an RTL change needs a reason from a report, a review or
a failing test, and the reason is written in its commit message. The
sign-off command's coverage check (90% of lines and of branches on both
levels) runs in CI.
