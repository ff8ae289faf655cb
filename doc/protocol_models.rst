===========================
Klangor-RNC protocol models
===========================

1. Models
=========

Two Murphi models check the miss, fill and reset protocol of the block at
the smallest sizes at which requests collide. They were written from the
Klangor-RNC interface and register manual (sections 3 to 7) and the
Klangor-RNC specification (sections 2 to 6), not from the RTL. Both run
under rumur with one thread, and ``make model`` runs them outside CI.

The link messages model (``model/murphi/rnc_link.m``) holds the flits of
the link as messages: the request flit, the fill header and its data
flits, the register 0 and register 1 writes and the outbound acknowledge.
It contains the router with its packet queue, the network between the
router and the home chips, the framer, both link FIFOs, the miss-flit
arbiter, the fill assembler, the configuration decoder with the invalidate
sequence, one bank's miss table with generations and epoch, the cache
lines and the walkers, and the host that writes the registers and starts
tree steps. Core reset and link reset are modelled phase by phase in both
clock domains, including the close-then-reset sequence of the core reset
on the link side. The two clocks are not modelled as edges. Every
transfer is one step, and any interleaving of the two domains is allowed.

Every waiting entry of the miss table takes a new generation and sends its
request again when the core side leaves a link reset and when a register 0
write changes the epoch. The model has no chip ID, so only the epoch
starts the resend. A fill that the bank has taken before the write is
kept, and one taken after it is dropped. A core reset frees every entry
and keeps its generation, and a link reset that reaches the core side
while the core reset lasts restarts the generations, as a reset of both
does in the design (interface manual section 7.5). With
``KEEP_GENERATION`` false every core reset restarts them, which shows
counterexample L7 (section 5). Walkers wait until the host runs, or, with
``WALK_BEFORE_ACK``, present requests from the end of a core reset, so
that the ports take them as soon as a register 0 write has taken effect,
before the acknowledge (interface manual section 7.6).

The bank pipeline model (``model/murphi/rnc_bank.m``) is cycle-accurate
from stage X to the walker. One rule is one ``core_clk`` edge. It contains
the walker ports with their input, retry and response queues and credits,
the top's grant rule with the per-bank own-slot queues of four credits,
stages I, T and D of each bank with the output register, the tag and data
arrays, the miss table, the pending pool as one linked list per entry,
the replay queue, the fill buffer and the way reservation, and the
response lanes at E5. Its only bypass is the stage-I miss-table match over
the stage-T update, and its only write alignment is the fill's tag write
at E2 and data write at E3. The pseudo-LRU is abstracted to a free choice
among the unreserved ways.

2. Checks
=========

The table below lists what each model checks. Every check is an invariant
or an assertion unless it is named as liveness.

======================  ========================================  ========================================
Property                Link messages model                       Bank pipeline model
======================  ========================================  ========================================
Ownership               a fill is accepted only by the entry,     no two entries reserve one way or hold
                        generation and core reset that            one pointer, no fill overwrites a way
                        requested it (ghost era and stale bits)   that another entry holds, and a replay
                                                                  executes on the port the top reserved
Data                    every hit and every accepted fill         every hit and replay returns the node
                        carries the current tree version, and     of its own pointer on its own port, and
                        no line of an earlier step survives an    a valid line holds the node of its tag
                        acknowledge
Order                   the framer marks exactly the first flit   one response per walk, at most one bank
                        of each packet, data flits arrive in      on a lane per cycle and only the bank
                        sequence for their own header, and no     whose slot the top reserved, own slots
                        walk that the host starts issues before   run in push order
                        its register 0 write has taken effect
Unexpected messages     data flit without a header, data flit     replay or fill write of an entry in the
                        marked first, unknown flit on             wrong state, stage T match on a free
                        ``link_out``                              entry
Credits                 none                                      own-slot, response and retry credits
                                                                  are conserved
Liveness                from every state the host can reach a     from every state every walk can return
                        state where it runs and no walk is
                        parked
======================  ========================================  ========================================

Liveness is checked as reachability: from every reachable state, some path
reaches the good state. This is the fairness assumption of both models.
Every walker port takes its responses eventually (liveness rule, interface
manual section 7.8), the network delivers every message, and the home chips
answer every request. Each model also holds cover properties for the
hazards it must reach, among them a core reset inside a fill, a core reset
that keeps a generation, a reset of both, a stale fill dropped after a link
reset, an entry reallocated after an invalidate while a fill of its earlier
generation is in flight, an invalidate lost at a link reset, a second
acknowledge for one step, a register 0 write that changes the epoch while a
miss is outstanding, a request one slot ahead of a fill write that merges
and one behind it that hits, a match through the bypass, a miss retried
because every way is reserved, and two banks holding replays for one port.
A cover that is never reached fails the run. A cover that needs a link
reset, or walks before the acknowledge, holds trivially at a size without
them.

3. Sizes and results
====================

The link messages model runs at three sizes and the bank pipeline model at
two. The table below gives the sizes against the design.

=======================  ==========  ============  ============  ============  ==========  ==========
Item                     Design      Link, one     Link, two     Link, walks   Bank, two   Bank, one
                                     core reset    core resets   before the    banks       bank
                                                                 acknowledge
=======================  ==========  ============  ============  ============  ==========  ==========
Banks                    8           1             1             1             2           1
Miss-table entries       16          1             1             1             2           3
Ways of the modelled     4           not modelled  not modelled  not modelled  1           2
set
Pending-pool entries     80          not modelled  not modelled  not modelled  2           2
Pointers                 any         2             2             2             3           3
Walks                    any         2             2             2             3           3
Data flits per fill      4           4             1             1             none        none
Inbound, outbound FIFO   not fixed   2, 2 flits    2, 2 flits    2, 2 flits    none        none
Router queue, network    none        2 packets, 2  2 packets, 2  2 packets, 2  none        none
Response, retry credits  6, 6        none          none          none          1, 1        1, 1
Own-slot credits         4           none          none          none          4           4
Tree steps               any         1             0             0             none        none
Core resets, link        any         1, 1          2, 1          2, 0          none        none
resets
Walks after core reset   any time    after the     after the     from the end  none        none
                                     acknowledge   acknowledge   of the reset
=======================  ==========  ============  ============  ============  ==========  ==========

The walks are two on port 0 and one on port 1 in the bank model. The
results below are from one run of ``make model`` with the models of commit
4f0fdb8 and rumur 2025.02.02, one thread per run. The time is the
verifier's own and leaves out generation and compilation. The machine was
shared with other jobs (load 9 to 18 on 15 cores). A run of the link
messages model alone gave the same state counts and took 298 s of its
300 s budget, generation and compilation included (about 10 s of
compilation for each size), so a run on a busier machine can end in a
time-out. The kept generation raised the link messages model's states from
2,679,783, 1,694,943 and 1,606,111 at the three sizes (commit e86c5d7,
230 s in all).

=======================================  ==========  ==========  =======
Run                                      States      Time (s)    Verdict
=======================================  ==========  ==========  =======
rnc_link, one core reset                 2,958,798   111         pass
rnc_link, two core resets                2,521,460   87          pass
rnc_link, walks before the acknowledge   1,879,767   71          pass
rnc_bank, two banks                      408,926     28          pass
rnc_bank, one bank                       1,909,532   104         pass
=======================================  ==========  ==========  =======

Both conditions of use on fills are needed. Counterexample L5 shows the
lifetime bound. For the reset of both, ``WALKS 1, POINTERS 1`` were added
to the constants of the size with walks before the acknowledge, with its
link reset left in (the size of counterexample L7). The model passes
there with 1,801,844 states, and a copy without the assumption on a reset
of both fails its liveness check at 1,842,775 states.

The models leave out the following:

* The link messages model handles a walk in the bank as one step, without
  the pipeline, the fill buffer or the replay order. It evicts a line only
  by an invalidate or a core reset.
* It starts configured, with the first tree step running, so the power-on
  configuration is checked only as the one after a core reset.
* It has no inbound packets of type ``2'b00`` or ``2'b01``, no unknown
  register numbers, no chip ID value and no backpressure beyond its queue
  sizes. The resend after a register 0 write takes effect in the step of
  the write, while in the design the pulse passes two registers before it
  reaches the miss table.
* ``make model`` checks walks before the acknowledge only with two core
  resets, no link reset and no tree step. With a link reset as well, the
  model had explored 17.5 million states when the 300 s budget ran out,
  so the link reset is checked there only with one walk and one pointer,
  in a run of its own (above). With one core reset, a tree step and a link
  reset, the model before the kept generation explored about 11.5 million
  states and had not finished its liveness check within 300 s.
* The bank pipeline model has one set per bank and no tag sweep,
  invalidate or reset. It has no link either. A fill can arrive for any
  waiting entry from the cycle after its allocation, and fills of earlier
  generations are left to the link messages model.
* Neither model has more than three walks, so a retry queue never holds
  more than one entry per port.

4. Decisions where the manuals are silent
=========================================

The models needed the behaviour below, which neither manual gave. Each
choice is the simplest consistent one, and the model is written with it.
The first two rows are now part of the interface manual (sections 3.3, 4
and 6.6), and the design returns the token in the acknowledge.

=============================================  =============================================
Case                                           Behaviour in the models
=============================================  =============================================
which invalidate an acknowledge answers        register 1 data carries a token that the host
                                               makes new for every invalidate it starts, and
                                               a repeat carries the same token. The
                                               acknowledge returns the token of the latest
                                               register 1 write, and the host ignores any
                                               other.
host after a core reset                        writes register 0 with a new epoch, then
                                               register 1, and starts walkers after the
                                               acknowledge. A link reset before it makes the
                                               host repeat both writes. With
                                               ``WALK_BEFORE_ACK``, walkers present requests
                                               from the end of the reset instead.
configuration flits that a core reset leaves   they arrive after the reset and are applied.
at the router                                  A held register 0 write opens the ports under
                                               the epoch that the host chose before the
                                               reset, and the host's new write then changes
                                               the epoch, which sends every waiting request
                                               again. A held register 1 write is
                                               acknowledged with its old token, which the
                                               host ignores.
``miss_`` request held when ``cfg_resend``     it is sent unchanged with the old generation,
arrives                                        and the entry then raises a request with the
                                               new one
further invalidate when a link reset cancels   it starts at the cancel
the pending acknowledge
own-slot push order                            a fill write is pushed before further replays.
                                               Replays of an entry are pushed from the cycle
                                               after its fill write's stage T, when its list
                                               can no longer grow.
entry and pool entry of the last replay        freed at E3, in the replay's stage T
stage-I match against an entry that stage T    the bypass also drops it, although no run
frees                                          reached a case where it mattered
replay rotation between the two modelled       either bank may win each cycle, which covers
banks                                          any counter
=============================================  =============================================

The conditions of use on fills are stated in the integration notes
(sections 11.2 and 11.3). The link messages model holds them as two
assumptions: no request or fill outlives eight generations of its entry,
counted across core resets, and at a reset of both no request or fill of
the block is in the network or at the router.

5. Counterexamples
==================

The counterexamples below were found with the models. Each one can be run
again with ``model/murphi/run_models.sh --set`` and the constants given,
which runs the model at its first size without its cover properties. The
last column names the directed test that it asks for. The state counts of
L1, L3, L4, L6 and L7 are those of such runs on the link messages model of
commit 4f0fdb8, which keeps the generation across a core reset, and the
others those of the run that found each.

===  ======================================  ======================================  ======================================
ID   Counterexample                          What it led to                          Directed test
===  ======================================  ======================================  ======================================
P1   A retried walk keeps its port's only    the model's eligibility rule; the       one port sends six walks that all
     retry credit; under the literal         interface manual (section 6.3) now      retry on a set with four reserved
     eligibility rule its own retry can      states that a retry candidate needs     ways, then the fills return; every
     never be granted, and the port stops    only a response credit                  walk returns
     (``RETRY_NEEDS_CREDIT true``, bank,
     liveness, 382,575 states)
P2   Port 1 holds one response untaken and   confirms the liveness rule (section     stalled-port run: port 0's parked
     a second walk parked; its replay        7.8)                                    walk returns only after port 1 takes
     blocks the own-slot queue, and port                                             its response
     0's fill write behind it never runs
     (``PORT1_STALLS true, BANKS 1, WAYS
     2, POOL 3, TAGS_PORT0 1, TAGS_PORT1
     2``, liveness, 565,676 states)
L1   An invalidate repeated after a link     the acknowledge token (section 4)       a link reset between an invalidate's
     reset gives two acknowledges for one                                            acknowledge and its arrival gives two
     step; the second, delayed, is taken                                             acknowledges; each carries the token
     for the next step's invalidate while                                            of its register 1 write
     a line of the earlier version is
     still valid (``ACK_TOKEN false``,
     508,903 states)
L2   With the token set to the tree step,    the token is new for every invalidate   two core resets with configuration
     configuration writes repeated after a   that the host starts, not one per       flits left at the router; a fill of
     link reset wait at the router across    step                                    the earlier epoch that arrives after
     a second core reset; their                                                      the new register 0 write is dropped
     acknowledge matches the host's new
     one, the block runs on the old epoch,
     and a fill from before the reset is
     accepted (first version of the model,
     1,425,576 states)
L3   The host rewrites only register 0       the host procedure after a core reset   core reset while an invalidate flit is
     after a core reset; an invalidate       (section 4)                             in the inbound FIFO: no acknowledge;
     flit that the reset cleared is never                                            register 0 then register 1 give the
     acknowledged, and the host waits                                                acknowledge and open the ports
     forever (``CONFIRM_CHIP_ID false``,
     liveness, 2,752,647 states)
L4   A core reset that gates                 confirms the close-then-reset           core reset just before a ``link_clk``
     ``link_in_ready`` at once lets the      sequence (interface manual section      edge at every flit position of a fill,
     router count a header that the framer   7.2)                                    with the router sampling ready at the
     never saw; the next data flit is                                                edge
     marked as a packet start
     (``LATE_READY_SAMPLE true``, 1,125
     states)
L5   Without a bound on fill lifetime, an    the generation assumption of section 4  none; the bound belongs to the home
     entry goes round all eight                                                      chips' service time
     generations while a request of an
     earlier one is still in the network
     (first version of the model)
L6   Walkers present requests from the end   a register 0 write that changes the     two core resets with register 0 and 1
     of a core reset, and the host's         chip ID or the epoch sends every        writes held at the router and a miss
     register 0 and 1 writes after a first   waiting request again with a new        on every port from the first cycle
     core reset are held at the router       generation (interface manual section    after the second; every walk returns,
     across a second. The held register 0    4)                                      and the host's new register 1 write is
     write opens the ports under its own                                             acknowledged
     epoch, and a walker misses. The host's
     new register 0 write changes the epoch
     while the fill is in flight, the fill
     is dropped, the walk never returns,
     and the invalidate behind it waits
     forever (``STEPS 0, CORE_RESETS 2,
     DATA_FLITS 1, LINK_RESETS 0,
     WALK_BEFORE_ACK true, EPOCH_RESEND
     false``, liveness, 1,296,665 states)
L7   With walks before the acknowledge and   a core reset keeps every miss-table     core reset, a miss, a link reset
     a link reset, a miss made after a       generation, and only a reset of both    before the acknowledge, a tree step,
     first core reset is sent again with a   restarts them (interface manual,        and a second core reset with the
     new generation, and the host's repeat   sections 7.2 and 7.5). With the kept    repeated register 0 write and the old
     of register 0 is held at the router     generation the model passes the first   fill held at the router; a new miss
     across a second core reset. It sets     run's constants with ``WALKS 1,         for the same node must not take the
     the epoch of before that reset again,   POINTERS 1`` (a link reset, one walk    old fill
     a new miss restarts the entry at        and one pointer, 1,801,844 states),
     generation 1, and the first miss's      where ``KEEP_GENERATION false`` fails
     fill of that generation, still in the   at 98,577 states
     network, is accepted (``STEPS 0,
     CORE_RESETS 2, DATA_FLITS 1,
     WALK_BEFORE_ACK true, KEEP_GENERATION
     false``, 710,973 states). With a tree
     step before the second core reset, the
     fill holds the node of the earlier
     tree version (a copy of the model
     before ``KEEP_GENERATION``, without
     the checks on the fill's core reset
     and generation and on the held
     request, ``STEPS 1, CORE_RESETS 2,
     DATA_FLITS 1, WALKS 1, POINTERS 1,
     WALK_BEFORE_ACK true``, 1,696,853
     states)
===  ======================================  ======================================  ======================================

The top-level testbench holds the directed tests as follows, and each of
them passed in the release run C3. P1 is the
case ``p1_retries_one_port`` of the retries run and P2 the stalled-port run.
For L1, every acknowledge in every run is checked against the token of the
latest register 1 write, and the case ``invalidate_lost_link_reset`` of the
configuration run repeats an invalidate with its token after a link reset.
L3 is the case ``l3_core_reset_invalidate`` of the core reset run, and L4 the
case ``core_reset_before_link_edge``. L2 is the case
``l2_router_core_resets`` of the core reset run: the host's writes after a
first core reset are held at the router until after a second one, and an
old fill that differs from the new line only in its epoch must be dropped.
L6 is the case ``config_router`` of the sequence testbench, which was not
part of run C3. L7 is the case ``held_repeat`` of the sequence testbench,
which passes on the design in both simulators (run record V, section 7).

6. Running the models
=====================

``make model`` runs ``model/murphi/run_models.sh``, which compiles and runs
both models at every size and prints one line per run with its verdict,
state count and time. It writes its scratch files under ``build/murphi``,
or under the folder that ``MURPHI_WORK`` names.
It exits with 0 when every run passes, 1 when a run finds an error, and 2
when rumur or a C compiler is missing, a constant cannot be set, a
compilation fails, the output has no verdict or state count, or a model
runs past five minutes. The verifier is generated with one thread and
deadlock detection off, because liveness covers it, and compiled with
``cc -O2 -mcx16``.

The script was seen to fail on a copy of the bank model whose victim
choice may take a reserved way. That run exited with 1, as below.

.. code-block:: text

   rnc_bank   two_banks        pass         408926 states    23 s
   rnc_bank   one_bank         error           648 states     0 s  invariant "no two entries reserve one way of a set" failed

Removing the stage-I bypass also fails the one-bank size (two entries for
one pointer, 638 states), while the two-bank size, with one way per set,
cannot show it.
