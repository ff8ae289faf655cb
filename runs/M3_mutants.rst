====================================================
M3: mutants after the cases for survivors and for L2
====================================================

Both levels' mutant draws were run with ``--only mutants`` on the bench of
run M2. They gave the same survivors as M2 at the partition and the eight
listed below at the top. Three of them were then killed by bench changes.
The directed test for counterexample L2 of the protocol models was added in
the same revision, and both draws were run again.

==============================  ===========  ===========  ====
Draw                            Before       After        Bar
==============================  ===========  ===========  ====
partition, over all modules     29 of 30     29 of 30     26
partition, control logic        15 of 20     16 of 20     14
top, over all modules           26 of 30     28 of 30     26
top, control logic              16 of 20     16 of 20     14
==============================  ===========  ===========  ====

Caught counts include mutants that made a run hang, which the sign-off
command counts as caught. The draws are those of M2, because they depend
only on the RTL. The runs after the changes reported::

  rnc_bank  PASS  mutants      2 of 2 items passed, 317 s
  rnc       PASS  mutants      2 of 2 items passed, 1280 s

1. Killed
=========

Partition mutant 102 (``rtl/rnc_bank_miss_table.sv:136``) drops entry 12's
move from waiting to filling when its fill is kept, so the entry stays
waiting until its fill write. It shows only if a resend reaches the entry
in that window, when the entry sends its request again with the next
generation. The case that the M2 record calls written but not yet run is
taken to be ``replay_entry_reuse``, the only case aimed at freeing an entry
at its fill write. It was in the bench for the before column and did not
catch 102. The new case ``resend_filling_entry`` of the configuration run
holds entry 1, then entry 12, of bank 0 in the filling state behind replays
that port 0 holds back, and applies a link reset. With the mutant the home
chip reports the second request::

  ERROR 16352000 link: repeated request for ptr 565edee67, already filled

Top mutant 27 (``rtl/rnc_link_out.sv:32``) leaves ``link_out_valid`` open
for one more ``link_clk`` edge of a core reset. The bench allowed transfers
at three edges, one more than the two-stage synchronizer needs, so it now
checks the link ports closed from the third edge. With the mutant the core
reset run fails with ``link_in_ready or link_out_valid high 3 link_clk
edges into a core reset``.

Top mutant 30 (``rtl/rnc_bank_pool.sv:75``) frees pool entry 62 of bank 6
at every replay, so the entry is handed out again under a parked walk. No
earlier case held 63 walks in one bank's pool while other walks of that
bank replayed. The case ``pool_churn`` of the misses run does so in every
bank in turn. With the mutant, the bank 6 step returns nodes of other walks
and runs into the watchdog's cycle limit, which the draw counts as a hang.

2. Survivors
============

The readings below come from the mutated netlists and the RTL. None of them
is a proof, and the sign-off command's own proof did not decide them within
its time limit.

================  ======================================  ===============================================
Mutant            Change                                  Reading
================  ======================================  ===============================================
partition 8       sweep status not set by an              the sweep itself runs. All banks sweep in
                  invalidate (``rnc_bank_sweep.sv:36``)   step after one pulse, so the other banks'
                                                          status covers bank 0's at the top. It shows
                                                          only at the partition's ``status_sweeping``
partition 90      fill push accepted beside a sweep       a sweep is asked for only while no entry is
                  push (``rnc_bank_own_fifo.sv:59``)      in use, and a kept fill holds its entry, so
                                                          the two never ask at once
partition 97      entry 6's generation kept at the        the reset branch clears it at the next edge,
                  first reset edge if a resend lands      and the bank's reset lasts at least eight
                  there (``rnc_bank_miss_table.sv:125``)  edges
partition 101     ``status_idle`` ignores the sweep       idle stays high for the two cycles between
                  (``rnc_bank.sv:643``)                   the pulse and the first sweep push. The top
                                                          reads bank idle only while it waits to start
                                                          an invalidate, when no bank sweeps
partition 104     pool entries 16 and 17 seen as one      entry 17 is never handed out, so the pool
                  (``rnc_bank_find_first.sv:30``)         holds 79 walks instead of 80, still above the
                                                          64 of the interface manual. A walk that would
                                                          park as the 80th retries instead
top 12            invalidate after six idle cycles        the pulse, the acknowledge and the reopened
                  instead of eight                        ports come two cycles early. As read, the
                  (``rnc_config.sv:123``)                 idle signals are never wrongly high for six
                                                          cycles in a row, and no rule gives the
                                                          acknowledge's latency that closely
top 14            bank 6 sweeps its sets in another       all 64 sets are still swept. Bank 6 drops its
                  order (``rnc_bank_sweep.sv:41``)        status 16 slots early, while the other banks,
                                                          in step with it, still sweep
top 99, 107, 108  a miss may merge onto a replaying       a miss never finds its entry replaying: the
                  entry, or the entry stays filling       fill writes the tag one edge before the entry
                  while it replays                        replays, and every later tag read hits.
                  (``rnc_bank_miss_table.sv:112, 226``)   Filling and replaying differ in nothing else
top 100           retry entry 3 loads entry 4 at every    the wrong load happens only while the entry
                  pop (``rnc_retry_queue.sv:83``)         is free, and a free entry is written before use
================  ======================================  ===============================================

Mutants 8 and 101 change only the partition's status ports, which the top
bench cannot reach, so catching them needs a bench of the partition alone.
The early acknowledge of top mutant 12 would need a cycle-exact latency
check, which the manuals do not give.

For mutant 104 a step that parks 100 walks on four lines of bank 0 was
tried and taken out again. It did not catch the mutant, and a probe build
showed that bank 0's pool is already full, with no ready entry, for 656
cycles of the retries run.

3. Counterexample L2
====================

The case ``l2_router_core_resets`` of the core reset run allocates one line
in every bank from entry 0 at generation 1, holds the fills, and applies a
core reset. The host's register 0 and register 1 writes after it wait at
the router across a second core reset and reach the block after it, ahead
of the host's new writes. Each line is then requested again from entry 0 at
generation 1 under a third epoch, and the old fill is sent just before the
real one. In the trace of bank 0 the old fill differs from the request only
in its epoch:

==========  ====  =====  ====  =====  ===
Flit        Type  Epoch  Bank  Entry  Gen
==========  ====  =====  ====  =====  ===
old fill    2     3      0     0      1
request     1     12     0     0      1
==========  ====  =====  ====  =====  ===

The case passes on the design. With the fill assembler's epoch compare
removed, only this case fails, on the nodes of the earlier tree version.

4. Bench time and coverage
==========================

The new steps add 3 us to the configuration and misses runs and 1 us to
the core reset run, 7 us of the 120 us simulated over the nine runs. The
sign-off bench checks of both levels passed. At the top the check took
73 s, of which 12.8 s were simulation, against 14.1 s on the revision
before on the same shared machine. The coverage check of both levels on this revision gave the
figures below, both above the bar of 90%.

=========  ==========  =========
Level      Lines       Branches
=========  ==========  =========
partition  98.86%      98.15%
top        99.49%      98.98%
=========  ==========  =========

The lines not reached are the duplicate-pointer branch of the miss table's
clash check (``rnc_bank_miss_table.sv`` lines 303 to 307), which only a
fault would take, and the ``test_mode`` arm of ``rnc_reset_sync.sv``.
