=====================================================
M4: mutants after the partition bench and the proofs
=====================================================

Run M3 left five survivors in the partition's draw (8, 90, 97, 101 and
104) and six in the top's (12, 14, 99, 100, 107 and 108). Each was taken
again here. Three partition survivors are now caught by a testbench of the
partition alone, and two survivors, one of each level, are proved
equivalent. The other six stay, with their reasons in section 3.

The mutant checks of both levels were run with ``--only mutants``, one
after the other, each with its own folder (``build/mutants_bank_M4`` and
``build/mutants_top_M4``). The draws are those of M3, because the RTL is
unchanged. The runs reported::

  rnc_bank  PASS  mutants      2 of 2 items passed, 137 s
  rnc       PASS  mutants      2 of 2 items passed, 791 s

The caught counts are compared below. The proofs of section 2 are not read
by the sign-off command, so its counts do not include them.

==============================  ===========  ===========  ====
Draw                            M3           M4           Bar
==============================  ===========  ===========  ====
partition, over all modules     29 of 30     30 of 30     26
partition, control logic        16 of 20     18 of 20     14
top, over all modules           28 of 30     28 of 30     26
top, control logic              16 of 20     16 of 20     14
==============================  ===========  ===========  ====

The partition's counts include its extra bench. At a release only the
design's own bench counts, which the command gives as 29 of 30 and 16 of
20 for the partition, both still above the bars.

1. Partition testbench
======================

Mutants 8 and 101 change only a bank's own status outputs, and 104 changes
only whether the 80th parked walk parks or retries. The top's bench sees
neither, because the top ORs the banks' status and retries never reach the
walker ports. The new testbench ``rnc_bank_tb`` (testbench notes, section 6)
drives one bank as the top does and checks its ports against the interface
manual. It runs as an ``[[extra_bench]]`` of the partition's sign-off
configuration, in its coverage and mutant checks, with the runs ``status``
and ``limits``.

Mutant 8 leaves ``status_sweeping`` low during the sweep that follows an
invalidate, although the top reads that output to know when the sweep ends.
The ``status`` run fails at the first sweep push::

  ERROR 481000: status_sweeping low after 1 of 64 sweep pushes (case invalidate_idle)

Mutant 101 lets ``status_idle`` rise in the two cycles between a sweep's
start and its first push. The same run fails on the rule that the bank is
never idle while it sweeps::

  ERROR 479000: status_idle and status_sweeping high together (case invalidate_idle)

Mutant 104 never hands out pool entry 17, so the pool holds 79 walks
instead of the 80 of the specification. The ``limits`` run parks 80 walks
on one held line and expects the 81st to retry::

  ERROR 201000: 1 of 80 walks not parked while the pool has room (case pool_limit)

The bench passes on the design in Verilator, as the sign-off command runs
it, and in the team simulator. Before its use in the sign-off run, each of the three
mutants was also written into a copy of the RTL and failed the bench there.

2. Proofs
=========

Two survivors are proved equivalent by ``make proofs``
(``tests/proofs``), which CI now runs as a step. Each proof builds a miter
of the module and its mutant with every output compared in every cycle,
from an all-zero start, and proves it with ABC's ``dprove``. Each also runs
real changes that must be found different, and they were::

  PASS miss_table_reset/mutant: equivalent, expected equivalent (29 s)
  PASS miss_table_reset/mutant_one_cycle_resets: different, expected different (4 s, outputs differ at step 13, two steps a clock cycle)
  PASS miss_table_reset/generation_6_not_reset: different, expected different (4 s, outputs differ at step 17, two steps a clock cycle)
  PASS retry_queue_shift/mutant: equivalent, expected equivalent (9 s)
  PASS retry_queue_shift/entry_3_never_shifts: different, expected different (9 s, outputs differ at step 19, two steps a clock cycle)
  5 passed, 0 failed
  PROOF PASS

Partition mutant 97 lets a resend that lands in the first cycle of a reset
advance entry 6's generation. The miss table with the mutant is proved
equal to the miss table for every input sequence whose resets last two
cycles or more, which the eight cycles of the specification cover. The
same mutant with single-cycle resets is found different.

Top mutant 100 makes retry entry 3 load entry 4 at every pop, which changes
only a free entry. The retry queue with the mutant is proved equal to the
queue under its port's rules, which push only in a due walker slot with
room and pop only a valid head. Those rules are the RTL's own assertions
``a_no_overflow`` and ``a_pop_valid``. They hold in every bench run but
are not proved here.

3. Survivors
============

The survivors below stay. None of them is proved, and none is caught.

================  ==============================================================
Mutant            Reason
================  ==============================================================
partition 90      a fill push is accepted beside a sweep push. A sweep asks
                  only while no entry is in use, and a kept fill holds its
                  entry until its write, so the two never ask at once. A proof
                  needs invariants over the replay queue and the own-slot
                  queue, which release an entry only from its last replay,
                  and was not attempted
top 12            the invalidate starts after six idle cycles instead of
                  eight when the block is idle at the register 1 write, so
                  the acknowledge and the reopened ports come two cycles
                  early. Nothing else changes. The interface manual gives no
                  latency that a test could hold to that closely
top 14            bank 6 sweeps its 64 sets in another order and drops its
                  status early while the other banks, in step with it, still
                  sweep. Only that bank's own status differs, which the top
                  ORs with the others. Equivalence holds only across all
                  eight banks, and no proof of that size was attempted
top 99, 107, 108  a miss may merge onto a replaying entry, or an entry stays
                  filling while it replays. This shows only if a miss finds
                  its entry replaying, which needs a tag read that misses a
                  line that the fill has written. A trial equivalence run of
                  mutant 99 on the whole bank, with the tag macros modelled
                  and the data macros' pins compared, gave no answer within
                  900 s and is not kept. A proof needs the invariant that a
                  replaying entry's line is valid in its reserved way
================  ==============================================================

4. Coverage and what was not run
================================

The partition's bench and coverage checks were run again on this
revision, each with its own folder. The bench check passed its nine runs
of the top's bench (it does not run the extra bench), and the coverage
check with both benches gave the figures of M3, 98.86% of lines and
98.15% of branches. The lines not reached are the same: the duplicate
checks of the miss table's clash function and the ``test_mode`` arm of the
reset synchronizer. The top's bench is unchanged, so its bench and
coverage checks were not run again.
