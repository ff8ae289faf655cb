===================================================
M6: the top survivors of M5 taken again
===================================================

Run M5 left five survivors at the top: mutants 12, 14, 99, 107 and 108.
This record adds a testbench case aimed at mutant 12, an equivalence proof
of mutants 99, 107 and 108, and the top's mutant check run again on the new
bench. Mutant 12 still passes the new case, because it shifts the whole
invalidate two cycles earlier, its sweep included. Mutants 99, 107 and 108
are proved equivalent by ``make proofs``. Mutant 14 stays, for the reason
in section 3. The RTL is unchanged.

1. Top mutant 12
================

The mutant starts the idle count of an invalidate at 2 instead of 0 when
the block is already idle at the register 1 write, so the pulse comes after
six idle cycles instead of eight. A request that reads a line held before
the invalidate, in the first cycle after the acknowledge, would see a stale
line if the ports opened before the sweep had reached that line's set.

The interface manual (section 6.6) gives no order for the sweep, only that
each bank writes invalid tags into its 64 sets, one set per own slot, once
no miss-table entry is in use. Any set can therefore be the last one swept.
The new case ``invalidate_first_cycle`` of the ``config`` run takes 16
rounds. Each round fetches a line in four sets of every bank (32 lines),
reads them again as hits, and then writes register 1. Each port reads its set in all eight
banks from the first cycle after the acknowledge, one bank a cycle, and the
four ports start in four different banks. Over the rounds every set index
is read in that first cycle once, eight times in each bank. Every read must
miss, send a request flit and return the node of the new tree. A new bench
check fails a step in which a listed port does not present its walk at the
first ``core_clk`` edge after the home chip takes the acknowledge flit.

The case passes on the design in Verilator and in the team simulator
(``config`` run, 64 first-cycle walks, each accepted at once). It also
passes on mutant 12, both in a copy of the configuration unit and in the
sign-off command's own mutant build (``+signoff_mutant=12``). The two new
checks were seen to fail on bad inputs:

=============================================================  ==========================================
Bad input                                                      Result
=============================================================  ==========================================
walker that presents its walk one edge after the acknowledge   64 errors, every port in all 16 rounds
sweep paced every other slot, status falling at the push of    10 stale nodes and 10 missing request
set 55 (eight sets early)                                      flits, all in the last round (sets 60 to
                                                               63); ``invalidate`` and
                                                               ``invalidate_every_set`` pass
the same with status falling twelve sets early                 stale nodes in the last two rounds
=============================================================  ==========================================

A bank whose status falls up to 16 sets early but whose sweep runs at one
push a cycle still passes. The own-slot queue goes ahead of walker requests
(interface manual, section 6.3), so walks wait behind the remaining sweeps,
and a walk presented after the acknowledge reads its tags 15 cycles after
the last sweep in the design.

The mutant changes the ports as follows, in the first invalidate of the
``config`` run, where both runs are the same up to the register 1 write.
Cycle 0 is the first ``core_clk`` edge after the link edge at 1,783.2 ns
at which ``link_in`` takes the register 1 flit. The events were printed by
a monitor in a copy of the bench.

==========================================  ==================  ==================
Event                                       Design              Mutant 12
==========================================  ==================  ==================
``walker_req_ready`` falls on every port    cycle 6             cycle 6
``cfg_invalidate`` pulse (inside the top)   cycle 14            cycle 12
``walker_req_ready`` rises on every port    cycle 87            cycle 85
acknowledge flit taken on ``link_out``      link edge 1,320     link edge 1,318
                                            (1,886.0 ns)        (1,883.1 ns)
first core edge after the acknowledge       cycle 93            cycle 90
==========================================  ==================  ==================

Every later event of the run, at both walker ports and link ports, is the
design's shifted by the three core cycles by which the acknowledge arrived
earlier, since the walkers and the host act on the acknowledge. No other
port differs. The ports stay closed for 79 cycles instead of 81.

No specified behaviour sees this. The interface manual bounds the latency
from below only: the ports close within three cycles of the decode, the
pulse follows eight idle cycles, the sweep takes 64 own slots and the top
waits eight cycles before it reads ``status_sweeping``. Both meet the bound
of 72 closed cycles. The pulse is a partition port, which no top-level
output shows. In the two cycles in which only the mutant's ports are open,
a walker may not present a walk, because walkers start the new tree step
only after the acknowledge. After the acknowledge the mutant has swept
every set, as the new case shows. A link reset that falls between the two
acknowledges can let the mutant's through where it cancels the design's,
but the manual leaves that outcome to the host, which repeats the
invalidate after any link reset that comes before the acknowledge. The
mutant is not equivalent, so no proof applies.

2. Top mutants 99, 107 and 108
==============================

Mutant 99 lets a miss append to a replaying entry. Mutants 107 and 108 keep
an entry filling instead of replaying after its fill write (entry 15 of
bank 3, and every entry of bank 0). All three change only the miss table's
``t_match_open`` for a match on a replaying entry, and the bank reads that
output only when the tags miss. The proof ``tests/proofs/replaying_match``
has two parts.

The first part compares the miss table with each mutant in every output
and cycle. ``t_match_open`` is compared whenever the design's outputs do
not show a match on an entry that is neither waiting nor filling, and a
fill write reaches only a filling entry. Both conditions read the design's
state, so this miter is elaborated together with both copies.

The second part proves both conditions on the bank. It drives the bank by
the interface manual's grant rules (as in the proof of partition mutant
90) and by its invalidate rules, looser than the top's: a pulse only while
the bank reports idle and no walker request came in the cycle before, and
no walker request while the bank sweeps or a pulse is in flight. The pool
and the data macros are free. The pseudo-LRU is its RTL, since the victim
must avoid reserved ways. Each tag macro keeps one set, the same in all
four and chosen freely, and returns free data for every other set. 96
invariants, each proved in a run of its own, give the line of every
replaying entry, one entry a way, the reserved ways and tag read of a walk
in stage T, the match of each entry and the order of the queued sweeps.

``make proofs`` printed for the new folder (selected lines)::

  PASS replaying_match/mutant_99: equivalent, expected equivalent (7 s)
  PASS replaying_match/mutant_107: equivalent, expected equivalent (9 s)
  PASS replaying_match/mutant_108: equivalent, expected equivalent (9 s)
  PASS replaying_match/mutant_99_compared_always: different, expected different (7 s, outputs differ at step 1, two steps a clock cycle)
  PASS replaying_match/mutant_107_compared_always: different, expected different (6 s, outputs differ at step 3, two steps a clock cycle)
  PASS replaying_match/mutant_108_compared_always: different, expected different (6 s, outputs differ at step 3, two steps a clock cycle)
  PASS replaying_match/mutant_107_fill_anywhere: different, expected different (6 s, outputs differ at step 1, two steps a clock cycle)
  PASS replaying_match/replaying_from_allocation: failed, expected failed (217 s, trace fails check.sv:446.9-446.27)
  PASS replaying_match/invariant_00: proved, expected proved (27 s)
  PASS replaying_match/invariant_43: proved, expected proved (121 s)
  ...
  PASS replaying_match/invariant_95: proved, expected proved (3 s)
  154 passed, 0 failed
  PROOF PASS

The runs that must fail show that each miter sees its mutant when the
condition is dropped, and that the bank's wrapper finds a walk that misses
on a replaying entry. For the last, the bank's entries replay from their
allocation, the sweep after reset is left out so that the trace stays
short, and a bounded search (ABC's ``bmc3``) finds the fault 7 steps after
reset. Two earlier attempts at that run took a victim that ignores the
reservations and a fill write that leaves its line invalid. Their faults
lie deeper, and neither search reached them: the first was stopped at step
12 after 14 minutes, the second gave no answer within 30 minutes at step
21.

The invariants of one entry a way and of the match of a walk in stage T
first covered all sixteen entries in one query each. The first took 13
minutes and the second gave no answer within 15 minutes, so both are now
proved one entry a run (invariants 48 to 79), in 3 to 54 s each. The proof
runner now stops a run that passes its time limit together with every
process it started. Before, the solvers of such a run went on after it had
been counted as timed out.

3. Top mutant 14
================

The mutant sweeps bank 6's sets in another order, which still reaches all
64 sets in 64 pushes made at the design's times, and drops bank 6's
``status_sweeping`` at the 48th sweep, when set 63 is written, 16 sweeps
early. The top reads only the OR of the eight banks' status. In every run
seen, all eight banks sweep in step, since they take the same pulse and
reset and start with empty miss tables, so the OR and the acknowledge do
not move.

A proof needs two steps. First, on the bank, the mutant's bank gives the
design's outputs in every cycle except ``status_sweeping``, while no walker
request reaches it before its sweep is done. Second, at the top, the eight
banks sweep in step, so that the OR is the design's. The second step was
not attempted: it needs the top's scheduler and own-slot queues with all
eight banks in one induction, and the first step alone does not close the
mutant, so it was not written either. This is where the proof stops. No
output of the specification shows one bank's sweep, so no test can catch
the mutant.

4. Runs
=======

The runs below were made with the RTL of release 1.0, the bench check of
the top at commit bd466e9 (the new case) and the others at db99cee (the
proof). Each has its own folder.

::

  signoff run signoff/rnc.toml --only lock,design,bench --out build/signoff/bench_M6
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 31 s
  PASS  bench        13 of 13 items passed, 59 s

  signoff run signoff/rnc_bank.toml --only lock,design,bench --out build/signoff/bench_bank_M6
  PASS  bench        12 of 12 items passed, 34 s

  signoff run signoff/rnc.toml --only mutants -j 4 --out build/signoff/mutants_top_M6
  PASS  mutants      2 of 2 items passed, 634 s

  signoff run signoff/rnc.toml --only coverage -j 4 --out build/signoff/coverage_top_M6
  PASS  coverage     3 of 3 items passed, 47 s

  make proofs
  154 passed, 0 failed
  PROOF PASS                                    (9 min 33 s, three runs at a time)

The nine bench runs took 15.6 s together in the sign-off command's
Verilator build. In the project's own builds all nine passed in Verilator
(9.0 s, of which ``config`` 1.9 s against 1.1 s before the new case) and in
the team simulator (8.1 s). Coverage is unchanged at 99.5% of lines and
99.0% of branches. ``make proofs`` took 2 min 27 s in M5; the new folder
adds 22 minutes of run time, the longest runs being the bounded search
(217 s) and invariants 43 (121 s) and 80 (64 s).

The survivors before and after this record are given below. The sign-off
command reads no proof of ``make proofs``, so the proved mutants still
count as survivors in its check.

========================  =======================  ==========================================
Mutant                    M5                       M6
========================  =======================  ==========================================
top 12                    survives, no test        survives the new case; latency only
top 14                    survives                 survives; the top-level step not attempted
top 99                    survives                 proved equivalent (``replaying_match``)
top 107                   survives                 proved equivalent (``replaying_match``)
top 108                   survives                 proved equivalent (``replaying_match``)
top 100                   proved, still counted    set aside by the sign-off command
partition 90 and 97       proved                   proved
========================  =======================  ==========================================

The counts of the top's mutant check are compared below.

==============================  ===========  ===========  ====
Draw                            M5           M6           Bar
==============================  ===========  ===========  ====
top, over all modules           28 of 30     28 of 30     26
top, control logic              16 of 20     17 of 20     14
==============================  ===========  ===========  ====

The control count rose because the command set mutant 100 aside by its own
rule this time and drew mutant 110 (``miss_valid_q`` stuck at 0 in bank
2's miss port), which the ``hits`` run catches. The new case caught no
mutant of the draw.

5. What was run and what was not
================================

The runs of section 4 and the bad inputs of sections 1 and 2 were run. Not
run: the partition's mutant and coverage checks, although its bench check
runs the changed top bench and passed, and the gate-level runs of the new
case. The copies of section 1 were simulated in the ``config`` run only, in
Verilator. The proof of section 2 holds for the bank's RTL with the clock
gates read as their latch model, from a reset at power-up and any later
reset, whatever the pool and the data macros return, under the invalidate
and grant rules stated there. The proof of mutant 14 was not attempted.
