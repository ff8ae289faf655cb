==========================================
Klangor-RNC interface and register manual
==========================================

1. Overview
===========

Klangor-RNC caches remote octree nodes for one walker cluster. Four walker
ports send 36-bit node pointers with a 16-bit walk tag and receive the
256-bit node with its tag. Eight cache banks (``rnc_bank``, instances
``u_bank0`` to ``u_bank7``) hold remote nodes. A miss leaves on the link as a
64-bit request flit, and the fill returns as five 64-bit flits. The top
``rnc`` holds the walker ports, the request crossbar, the response lanes, the
per-bank own-slot queues, the link FIFOs, the fill assembler, the miss-flit
arbiter and the configuration decoder.

All signals are active high unless the name ends in ``_n``. Vectors indexed
by walker port are packed arrays with the port number as the outer index, so
``walker_req_ptr[p]`` is bits ``36*p+35:36*p`` of the flat vector.

2. Top-level ports
==================

2.1 Clocks, resets and test
---------------------------

The design has two clocks that are asynchronous to each other. Each clock
may run at any frequency up to its ``func`` frequency, in any ratio and
phase to the other.

========================  ====  =====  ==============================================
Port                      Dir   Width  Description
========================  ====  =====  ==============================================
``core_clk``              in    1      core clock, 900 MHz in ``func``
``core_rst_n``            in    1      core reset, asserted asynchronously
``link_clk``              in    1      link clock, 700 MHz in ``func``
``link_rst_n``            in    1      link reset, asserted asynchronously; also
                                       resets the router's end of the link
``scan_en``               in    1      scan shift enable; test enable of every clock gate
``test_mode``             in    1      bypasses the reset synchronizers
``scan_in``               in    8      scan chain inputs
``scan_out``              out   8      scan chain outputs
========================  ====  =====  ==============================================

2.2 Walker ports
----------------

Each of the four ports has a request channel and a response channel, both
valid/ready. A transfer takes place at a rising edge of ``core_clk`` where
valid and ready are both high. Valid must not depend on ready. A valid
output, once high, stays high with its data unchanged until the transfer,
except across a reset (section 7). A valid input may fall before its
transfer.

==========================  ====  ========  =======================================
Port                        Dir   Width     Description
==========================  ====  ========  =======================================
``walker_req_valid``        in    4 x 1     request valid
``walker_req_ready``        out   4 x 1     request ready, from a register, gated by reset
``walker_req_ptr``          in    4 x 36    node pointer, home chip in bits 35:28
``walker_req_tag``          in    4 x 16    walk tag, returned with the response
``walker_rsp_valid``        out   4 x 1     response valid, gated by reset
``walker_rsp_ready``        in    4 x 1     response ready
``walker_rsp_node``         out   4 x 256   node
``walker_rsp_tag``          out   4 x 16    walk tag of the request
==========================  ====  ========  =======================================

Each port returns exactly one response for every accepted request, on the
same port, with the request's tag and the node at the request's pointer.
Responses of one port may return in any order. A walker matches them by tag.
Retries are internal to the block and never appear at the walker port.

``walker_req_ready`` means that the port's input queue holds fewer than two
requests after the edge, that the ports are open, and that the core is not in
reset. A port accepts one request per cycle while its responses are taken.

Every walker port must eventually accept its responses, whatever the other
ports or its own requests are doing. A port whose ``walker_rsp_ready`` stays
low holds its own-slot replays, and through the in-order own-slot queues and
the single fill buffer of each bank it can stall the misses of every port
(section 7.8).

2.3 Link ports
--------------

The link ports run on ``link_clk`` and are valid/ready like the walker ports.

=====================  ====  =====  ==========================================
Port                   Dir   Width  Description
=====================  ====  =====  ==========================================
``link_out_valid``     out   1      outbound flit valid, from a ``link_clk`` register
``link_out_ready``     in    1      outbound flit ready
``link_out_flit``      out   64     request or acknowledge flit
``link_in_valid``      in    1      inbound flit valid
``link_in_ready``      out   1      inbound flit ready, from a ``link_clk`` register
``link_in_flit``       in    64     fill or configuration flit
=====================  ====  =====  ==========================================

3. Flit formats
===============

Bits 63:62 of every packet's first flit give its type. Data flits of a fill
carry no type.

=========  ==================  =========
Type code  Packet              Direction
=========  ==================  =========
``2'b00``  reserved            none
``2'b01``  miss request        outbound
``2'b10``  fill (five flits)   inbound
``2'b11``  configuration       both
=========  ==================  =========

3.1 Request flit
----------------

The request flit is sent once for each miss-table allocation and again for
each waiting entry after a link reset or a register-0 write that changes
the chip ID or the epoch.

=======  ========  ===================================================
Bits     Field     Content
=======  ========  ===================================================
63:62    type      ``2'b01``
61:54    source    local chip ID (configuration register 0, bits 7:0)
53:50    epoch     configuration register 0, bits 11:8
49:47    bank      bank number, ``ptr[2:0] ^ ptr[11:9]``
46:43    index     miss-table entry
42:40    gen       generation of the entry (section 6.4)
39:36    zero      reserved, sent as zero
35:0     pointer   node pointer
=======  ========  ===================================================

3.2 Fill packet
---------------

A fill is a header flit followed by four data flits. The header returns the
epoch, bank, index, generation and pointer of the request unchanged. Data
flit ``k`` (``k`` = 0 to 3) carries node bits ``64k+63:64k``.

=======  ========  ===================================================
Bits     Field     Content
=======  ========  ===================================================
63:62    type      ``2'b10``
61:54    source    ignored
53:50    epoch     epoch of the request
49:47    bank      bank of the request
46:43    index     miss-table entry of the request
42:40    gen       generation of the request
39:36    zero      ignored
35:0     pointer   node pointer of the request
=======  ========  ===================================================

3.3 Configuration flit
----------------------

A configuration packet is one flit. Inbound it writes one register. Outbound
it acknowledges a finished invalidate.

=======  ========  ===================================================
Bits     Field     Content
=======  ========  ===================================================
63:62    type      ``2'b11``
61:58    register  register number (section 4)
57:16    zero      reserved; ignored inbound, zero outbound
15:0     data      register data; outbound, bits 15:8 carry the token of the
                   latest invalidate write and bits 7:0 the chip ID
=======  ========  ===================================================

An inbound packet of type ``2'b00`` or ``2'b01`` is one flit long and is
dropped. A configuration flit with an unknown register number is dropped.
The fill assembler takes a marked first flit that arrives while data flits
are still due as the start of a new packet, and drops the partial fill.

4. Registers
============

The registers are written only by inbound configuration flits.

========  ===========  =====  ===========  ==================================================
Register  Name         Bits   Reset value  Function
========  ===========  =====  ===========  ==================================================
0         chip ID      7:0    0            source field of every request flit
0         epoch        11:8   0            epoch field of every request flit; a fill whose
                                           epoch differs is dropped; data bits 15:12 are
                                           ignored
1         invalidate   15:8   0            a write starts an invalidate (section 6.6);
                                           the token is returned in the acknowledge
========  ===========  =====  ===========  ==================================================

Writing register 0 also sets the configured flag. The flag is cleared by a
core reset, and the walker ports stay closed while it is clear. The chip ID
and the epoch must be written again after every core reset, with an epoch
that differs from the one in use before the reset. Fills requested before
a core reset are dropped, because the reset keeps every miss-table entry's
generation (section 6.4).

After a core reset the host writes register 0 and then register 1, and the
walkers start once the acknowledge has returned. The host makes the token
of register 1 new for every invalidate it starts, and a repeat of an
invalidate reuses its token. If a link reset comes before the
acknowledge, the host repeats both writes.

Register 0 may be written while misses are outstanding, as happens when a
core reset leaves the host's earlier writes at the router. A write that
changes the chip ID or the epoch makes every waiting miss-table entry send
its request again with the next generation and the new values, as at the
end of a link reset (section 7.3). The fills of the earlier requests are
then dropped, and each walk is answered by its entry's new request. A fill
that the bank checks before the resend still matches the earlier
generation and is kept. A write with unchanged values starts no resend.

5. Partition ports
==================

``rnc_bank`` is timed against the top's wire plan (specification, section
on timing budgets). Every output comes straight from a register, and every
input is registered at the bank's boundary before any logic, except
``fill_valid`` and ``miss_ready``, which are decoded by a small amount of
logic, and ``core_rst_n``, the synchronous reset of every register.

=====================  ====  =====  ===============================================
Port                   Dir   Width  Description
=====================  ====  =====  ===============================================
``core_clk``           in    1      core clock
``core_rst_n``         in    1      core reset, asserted with the top's synchronizer
                                    and released one edge after it from a register at
                                    the top; synchronous, active low
``req_valid``          in    1      walker request slot
``req_port``           in    2      walker port of the request
``req_ptr``            in    36     pointer
``req_tag``            in    16     walk tag
``own_req_valid``      out   1      push of one own-slot request into the top's queue
``own_req_kind``       out   2      ``0`` replay, ``1`` fill write, ``2`` tag sweep
``own_req_port``       out   2      walker port of a replay, else zero
``own_grant``          in    1      grant of the oldest pushed own-slot request
``rsp_valid``          out   4      response, one-hot by walker port
``rsp_retry``          out   1      the response is a retry
``rsp_node``           out   256    node, or on a retry the pointer in bits 35:0
                                    and zero above; zero when ``rsp_valid`` is zero
``rsp_tag``            out   16     walk tag; zero when ``rsp_valid`` is zero
``fill_valid``         in    1      an assembled fill for this bank
``fill_ready``         out   1      the fill buffer is empty
``fill_index``         in    4      miss-table entry
``fill_gen``           in    3      generation
``fill_ptr``           in    36     pointer
``fill_node``          in    256    node
``miss_valid``         out   1      a miss-table entry needs a request flit
``miss_ready``         in    1      the top takes the request
``miss_index``         out   4      miss-table entry
``miss_gen``           out   3      generation of the entry
``miss_ptr``           out   36     pointer
``cfg_invalidate``     in    1      one-cycle pulse: sweep every set
``cfg_resend``         in    1      one-cycle pulse after a link reset or a new
                                    chip ID or epoch: every waiting entry sends its
                                    request again; while ``core_rst_n`` is low, high
                                    keeps every entry's generation and low restarts
                                    it (section 7.5)
``status_idle``        out   1      no miss-table entry in use, fill buffer empty,
                                    no own-slot request pending, no slot in the pipeline
``status_sweeping``    out   1      high from a core reset and from two cycles
                                    after a ``cfg_invalidate`` pulse, also while the
                                    sweep waits for miss-table entries, until one
                                    edge after its last set is written
``scan_en``            in    1      scan shift enable
``test_mode``          in    1      test mode
``scan_in``            in    2      scan chain inputs
``scan_out``           out   2      scan chain outputs
=====================  ====  =====  ===============================================

5.1 Slot timing
---------------

The top decides every bank slot in stage X. At the edge that ends stage X
(E1) the bank registers either a walker request (``req_valid`` high) or a
grant of its own oldest request (``own_grant`` high), never both.
``req_valid`` is never high while ``status_sweeping`` is high. The bank's
response to the slot, if any, is registered on ``rsp_`` at E4 and is valid
from E4 to E5, three cycles after the slot entered the bank.

=============  ==============================================================
Slot           Response at E4
=============  ==============================================================
hit            ``rsp_valid[port]``, node, tag
retry          ``rsp_valid[port]``, ``rsp_retry``, pointer in node bits 35:0, tag
miss, merged   none; the walk is parked in the pending pool
replay         ``rsp_valid[port]`` of the replay's port, node, tag
fill write     none
tag sweep      none
=============  ==============================================================

5.2 Own-slot queue
------------------

The bank holds four credits for its own-slot queue at the top. A push
(``own_req_valid`` high for one cycle) takes a credit, and each
``own_grant`` returns one. A push may be granted from the next edge on.
The top grants the entries of one bank in the order they were pushed, and
the bank executes its grants in the same order.
Every push is granted eventually, so the bank never withdraws one.

5.3 Fill and miss handshakes
----------------------------

``fill_valid`` and ``fill_ready`` transfer at a rising edge where both are
high. The bank accepts every fill offered while its buffer is empty. A fill
is kept only if its entry is waiting for exactly that pointer and generation
(section 6.4); otherwise it is dropped two cycles after its transfer, and
``fill_ready`` stays low until then. ``miss_valid`` and ``miss_ready``
transfer alike. ``miss_valid``, once high, stays high with its fields
unchanged until the transfer, except across a core reset. The fields of
``own_req_`` and ``miss_`` are undefined while their valid is low.

6. Operation
============

6.1 Bank hash and sets
----------------------

The bank is ``ptr[2:0] ^ ptr[11:9]``, the set index is ``ptr[8:3]`` and the
tag is ``ptr[35:9]``. Each bank is 4-way set-associative over 64 sets. A tag
macro entry holds the valid bit in bit 27 and the tag in bits 26:0. Row bank
``r`` of the data array holds ways ``2r`` and ``2r+1``. Its macro ``q`` holds
node bits ``64q+63:64q``, at address ``{way[0], set}``.

6.2 Hit pipeline
----------------

A hit takes six core cycles from the edge at which the walker request is
accepted (E0) to the edge at which the walker first samples the response
(E6).

=====  ==========  ====================================================
Stage  Cycle       Work
=====  ==========  ====================================================
X      E0 to E1    port register and bank hash, per-bank round-robin
                   grant, request broadcast, bank input register
I      E1 to E2    tag macro address, miss-table match
T      E2 to E3    tag compare, way select, data macro address and enable;
                   miss-table append or allocation
D      E3 to E4    data read, row-bank 2:1 mux, bank output register
R      E4 to E5    response lanes, port response queue
out    E5 to E6    response queue head on ``walker_rsp_*``
=====  ==========  ====================================================

6.3 Scheduling at the top
-------------------------

Each port presents one candidate per cycle: the head of its retry queue if
that queue is not empty, else the head of its input queue. A candidate from
the input queue is eligible when its port holds a response credit and a
retry credit, and one from the retry queue when its port holds a response
credit. Each bank takes at most one slot per cycle, and each port at most
one grant.

For each bank, in priority order:

1. the oldest entry of the bank's own-slot queue. A replay is granted only if
   its port holds a response credit and no other bank's replay takes that
   port in the same cycle. Among banks whose replays want one port, a 3-bit
   counter that steps every cycle picks the first requesting bank at or
   above it. A replay that cannot be granted stays at the head of its queue
   and blocks the entries behind it, but the bank's slot in that cycle goes
   to walker requests;
2. an eligible candidate whose bank hash is this bank, picked round-robin
   over the ports starting after the last port granted, and only from a
   port that no replay takes in the cycle.

Each port has six response credits and six retry credits. The grant of a
candidate from the retry queue takes no retry credit, because it pops the
walk's retry entry, which already holds one. At E5 the slot gives back the
credit it does not use: a hit keeps the response credit until the walker
takes the response, a retry keeps the retry credit until it is granted
again, and a merged miss gives back both. A credit given back at E5 can be
used from E6.

6.4 Misses
----------

A request that misses in the tags is handled in stage T:

==========  =====================================  =======================================
Tag         Miss table                             Action
==========  =====================================  =======================================
hit         any                                    response
miss        matching entry waiting or filling      append the walk to the entry's list
miss        matching entry waiting or filling,     retry
            no free pool entry
miss        matching entry replaying               retry
miss        no match, entry, pool entry and an     allocate the entry, a pool entry and
            unreserved way free                    the victim way; send a request flit
miss        no free entry, no free pool entry,     retry
            or all four ways of the set reserved
==========  =====================================  =======================================

A miss-table entry is in one of four states: free, waiting (its request is
queued or sent), filling (its fill is in the bank's fill buffer) and
replaying (the fill is written and its walks are being replayed). The victim
way is the pseudo-LRU choice among the ways of the set that no entry
reserves. The victim's old line stays valid, and hits, until the fill write
replaces it. Each entry holds a 3-bit generation, which is incremented at
every allocation and at every resend. A core reset leaves it unchanged, and
only a reset of both restarts it (section 7.5), so the next allocation after
a core reset takes the generation one past the one the entry held at the
reset. A fill is kept only if its entry is waiting and its pointer and
generation equal the entry's.

A walk that merges onto an entry is parked in the pending pool, 80 entries
(specification, section 3.4) in one linked list per miss-table entry, in
arrival order.

6.5 Fills and replays
---------------------

The fill assembler takes a fill header and its four data flits from the
inbound FIFO and offers the node to the bank in the header. A fill whose
epoch differs from register 0's is dropped. The bank accepts it into its
fill buffer, moves the entry from waiting to filling and pushes a fill-write
request. In the granted slot the tag is written at E2, the same edge at which
a request's tag read is latched, and the four data macros of the reserved way
at E3, the edge of a data read. A request that enters one cycle ahead of the
fill write has already merged, and one that enters behind it hits.

The entry then replays: the bank pushes one replay per parked walk, in list
order, and each granted replay reads the reserved way and returns the node to
the walk's port. Entries replay one after another, in the order of their
fill writes, each through its whole list. The entry and its way reservation
are freed in the slot of its last replay.

6.6 Invalidate
--------------

A write of register 1 closes the walker ports in the cycle after its
decode, which is within six ``core_clk`` cycles of its flit's transfer on
``link_in`` when no earlier flit waits in the inbound FIFO. The ports stay
closed until the sweep of the write's own invalidate is done. Walks already
accepted complete normally. When every input queue, retry queue, slot
tracker and own-slot queue is empty and every bank reports ``status_idle``,
for eight cycles in a row, the top pulses ``cfg_invalidate``. Each bank
then writes invalid tags into its 64 sets, one set per own slot, once no
miss-table entry is in use. The order in which a bank sweeps its sets is
free, and so is the number of cycles from the decode to the acknowledge
beyond the bounds above. The top waits eight cycles before it reads
``status_sweeping``, and when no bank reports it, the ports open again and
the top sends an acknowledge flit (register 1, token in bits 15:8, chip ID
in bits 7:0) on ``link_out``. Walkers must start the new tree step only
after the acknowledge. A register 1 write during an invalidate is merged
into one further invalidate, which starts after the pending acknowledge has
been sent. The ports stay closed from the merged write until the further
invalidate's sweep is done, so they do not open with the earlier
acknowledge. A link reset cancels a pending acknowledge, so a host that
sees a link reset before the acknowledge repeats the invalidate. A link
reset cancels the acknowledge of an invalidate in progress, and the
invalidate still runs to its end. An invalidate before register 0 is
written still runs, and acknowledges with chip ID 0.

A ``cfg_invalidate`` pulse that arrives while a bank is sweeping is ignored
by that bank. The pseudo-LRU bits of a set are cleared by its sweep.

6.7 Order where requests meet
-----------------------------

The outcome where two requests meet on one address or resource is given
below. Where the order is free, the table says so.

=============================================  =======================================================
Case                                           Outcome
=============================================  =======================================================
two walks to one missing pointer               the first allocates, the second merges; both are replayed,
                                               in arrival order at stage T
two ports, one bank, one cycle                 round-robin grant; the loser stays at its port's head
a miss and a fill to one set                   the miss never takes a reserved way; if all four are
                                               reserved it retries
a fill write and a request to its line         the request one slot ahead merges, the request one slot
                                               behind hits
a replay and a hit on one port                 the replay's own slot takes the port; the hit waits at
                                               the port's head for a later cycle
a retry and a new request on one port          the retry is reissued first
responses of one port                          order free; each is matched by its tag
invalidate with misses outstanding             the sweep waits until every entry is free
fill for an entry that is not waiting          dropped at the bank
two fills for one entry (resend)               the one with the entry's generation is kept
request flits of different banks               order free
=============================================  =======================================================

7. Resets
=========

7.1 Reset structure
-------------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own domain. ``test_mode`` bypasses the synchronizers.
All other registers are scan flip-flops with synchronous reset. Each
partition receives the core reset as the AND of the synchronizer's output
and a register of its own at the top, so it enters reset together with the
top and leaves it one ``core_clk`` edge after the synchronizer.

7.2 Core reset alone
--------------------

``core_rst_n`` low clears every core register but the miss-table entries'
generations: the walker queues, the own-slot queues, every bank's miss
table, pool, replay queue and fill buffer, the fill assembler, the
configured flag, the chip ID and the epoch. Each miss-table entry is freed
and keeps its generation (section 6.4), so a fill requested before the
reset is dropped. Only a reset of both restarts the generations (section
7.5).
``walker_req_ready`` and ``walker_rsp_valid`` fall at once, so no walker
handshake completes in the cycle in which the reset starts. The walker
cluster is reset with the block, so walks in flight are lost.

The core reset also clears both sides of both link FIFOs. On the link side it
arrives through a two-stage ``link_clk`` synchronizer. The synchronized reset
first closes ``link_in_ready`` and ``link_out_valid`` at a ``link_clk`` edge,
and only at the next edge resets the FIFOs' link sides, so a flit that the
router saw accepted is counted by the framer. The framer is not reset by the
core reset, so packet boundaries stay known. The fill assembler drops flits
until the next marked first flit.

After the reset each bank sweeps its 64 sets. The walker ports open when every
sweep is done, register 0 has been written and no register-1 write waits.
With the host's sequence of section 4, in which register 1 follows register
0, the ports therefore open when that invalidate's sweep is done, together
with its acknowledge.

7.3 Link reset alone
--------------------

``link_rst_n`` low clears the framer, the link sides of both FIFOs and the
router's end of the link. ``link_in_ready`` and ``link_out_valid`` fall at
once. In the core domain, the link reset arrives through a two-stage
synchronizer and clears the core sides of both FIFOs, the fill assembler
(including an assembled fill not yet taken by a bank) and the miss-flit
arbiter. The banks keep running. When the synchronized link reset ends, the
top pulses ``cfg_resend``, and every waiting entry increments its generation
and sends its request flit again. Each bank registers the pulse at its input
and acts on it in the next cycle. A request on ``miss_`` in that cycle, or
raised at its end, still leaves with the earlier generation, and the entry
then sends one with the new generation. An entry allocated in that cycle
does not send again. A fill transferred at or before the edge at which the
bank registers the pulse is checked against the earlier generation, and a
later one against the new generation, even while the new request flit has
not yet left. The top sends the same pulse in the cycle after the decode of
a register-0 write that changes the chip ID or the epoch (section 4), and
every request flit that the top queues from then on carries the new values.

7.4 Minimum length
------------------

Each reset must stay low for at least 8 cycles of ``link_clk`` and 8 cycles
of ``core_clk``, with both clocks running (11.5 ns in ``func``). This covers
the two-stage synchronizers in both domains, the partition's reset register,
the link-side close-then-reset sequence and the clearing of every pipeline
stage.

7.5 Both resets together
------------------------

Both resets together act as both alone and also restart every miss-table
entry's generation, so that the next allocation of an entry sends
generation 1. Everything is cleared, the banks sweep, and the ports open
after register 0 is written.

The resets count as a reset of both when they overlap in the core domain:
``link_rst_n`` falls before the third ``core_clk`` edge that samples
``core_rst_n`` high, and ``core_rst_n`` falls before the second
``core_clk`` edge that samples ``link_rst_n`` high. The first bound is the
core reset's two synchronizer stages and the partitions' reset register,
and the second is the link reset's synchronizer into the core domain.
Through a core reset the top holds the partitions' ``cfg_resend`` high only
while the core domain does not see the link reset, so in an overlap the
partitions restart the generations. A link reset that falls later acts as
a link reset alone: the generations are kept, and every waiting entry
resends at its end. Power-on is a reset of both. No fill for the block may
be in the network at a reset of both (integration notes, section 11.3).

7.6 Accesses right after reset
------------------------------

A walker request presented in the first cycle after a core reset ends is not
accepted until the sweeps are done, register 0 is written and no register-1
write waits (section 7.2). A flit
presented on ``link_in`` in the first cycle after a link reset ends is
accepted once ``link_in_ready`` rises, two to three ``link_clk`` cycles
later. After a core reset, ``link_in_ready`` rises about two ``core_clk``
and three ``link_clk`` edges after the release, when both sides of the
FIFOs have left reset.

7.7 Link backpressure
---------------------

``link_in_ready`` falls when the inbound FIFO is full, and the fill assembler
stops when the addressed bank's fill buffer is full. ``link_out_ready`` low
fills the outbound FIFO, after which the miss-flit arbiter stops taking
``miss_`` transfers and the banks hold their requests.

7.8 Liveness rule
-----------------

The own-slot queue of a bank is granted in order. A replay whose port has no
response credit waits, and so do the fill writes and replays behind it. The
block therefore relies on each walker port taking its responses within a
bounded time, whatever the other ports do.
