===================================================
M5: the six survivors of M4 taken again
===================================================

Run M4 left six survivors: partition mutant 90 and top mutants 12, 14, 99,
107 and 108. Each was reproduced here and examined for a test and for a
proof. None could be caught by a test written from the specification.
Partition mutant 90 is proved equivalent (section 4). The five top
survivors stay, with their reasons below.

The mutant checks of both levels were run with ``--only mutants``, one after
the other, each with its own folder (``build/mutants_bank_M5`` and
``build/mutants_top_M5``), from commit 6430435. The RTL and the benches are
those of 391766d, unchanged since M4, so the draws and counts are those of
M4::

  rnc_bank  PASS  mutants      2 of 2 items passed, 362 s
  rnc       PASS  mutants      2 of 2 items passed, 1420 s

The counts are compared below. They include the partition's extra bench.
The sign-off command reads no proof of ``make proofs``.

==============================  ===========  ===========  ====
Draw                            M4           M5           Bar
==============================  ===========  ===========  ====
partition, over all modules     30 of 30     30 of 30     26
partition, control logic        18 of 20     18 of 20     14
top, over all modules           28 of 30     28 of 30     26
top, control logic              16 of 20     16 of 20     14
==============================  ===========  ===========  ====

The survivors named by the runs are those of M4: partition 90 and 97 (97
is proved equivalent by ``make proofs`` since M4), and top 12, 14, 99, 100,
107 and 108 (100 is proved since M4).

1. Top mutant 12
================

The mutant starts the invalidate's idle count at 2 instead of 0 when the
block is already idle at the register 1 write. A copy of the configuration
decoder with the change was run in the ``config`` run of the testbench
beside the design. The run passes, and at the first invalidate the walker
ports stay closed for 79 cycles instead of 81, with the acknowledge two
cycles early::

  design   ready low at cycle 1611, ready high and acknowledge taken at 1692
  mutant   ready low at cycle 1611, ready high and acknowledge taken at 1690

If any idle cycle is missing, the count restarts at 0, so the mutant
changes only the latency. A bench check needs an exact latency from the
interface manual (section 6.6), and the manual gives lower bounds only:
the ports close within three cycles of the decode, the pulse follows eight
idle cycles in a row, the sweep takes 64 own slots, and the top waits eight
cycles after the pulse before it reads ``status_sweeping``. Those bounds
give at least 72 closed cycles, which both the design and the mutant meet.
A check at 81 cycles would be taken from the RTL, not from the
specification, so none was added. The mutant is not equivalent, so no
proof applies.

2. Top mutant 14
================

The mutant sweeps bank 6's sets in another order and ends its
``status_sweeping`` at the 48th sweep, when set 63 is written. The top was
run with the change in bank 6 alone. The run passes, bank 6's status falls
16 cycles before the other banks' (cycle 65 against 81 after the reset).
Port 0's ``walker_req_ready`` and every outbound link flit, with its cycle,
are the same as the design's in that run.

The top has no per-bank status output. Sweep completion is seen only
through the OR of the eight banks and the acknowledge, and every bank
sweeps in step with bank 6, because all of them take the same pulse and
reset and a sweep waits only for an empty miss table, which the top's idle
rule already ensures. No output of the specification shows one bank's
sweep, so no test can catch it. The mutant changes an output of the sweep
unit and of the bank, so a proof on either alone finds it different. A
proof at the top, that all eight banks sweep in step, was not attempted.

The sweep unit's own assertion ("last sweep executed before every set was
pushed") fails on this mutant in simulation, but the sign-off command reads
the RTL without its assertions.

3. Top mutants 99, 107 and 108
==============================

Mutant 99 lets a miss append to a replaying entry. Mutants 107 and 108 keep
an entry filling instead of replaying once its fill is written (entry 15 of
bank 3, and every entry of bank 0). Replaying and filling differ only in the
miss table's ``t_match_open``, which the bank reads only when the tags miss.
So each mutant shows only if a request misses the tags and matches a
replaying entry, whose line the fill write has already made valid in its
reserved way.

The interface manual (section 6.7) rules that the request one slot behind a
fill write hits, and that a sweep waits until every entry is free. The
testbench's ``fill_write_vs_request`` case already sends 1,100 walks across
fill writes, one slot ahead and one behind, and no port sequence of the
specification makes a request miss such a line, so no new case was written.
A proof needs invariants over the tag contents: every replaying entry's
tag valid in its way and set, no two live entries on one way of a set, and
no sweep while an entry is in use. It was not attempted in this run.

4. Partition mutant 90, proved
==============================

The mutant accepts a fill-write push beside a sweep push, so the fill write
would be lost. A sweep asks to push only while no miss-table entry is in
use, and a fill write asks only for a kept fill, whose entry is filling, so
the two never ask together. The interface manual rules the same (section
6.6, the sweep waits for every entry to be free), so no port sequence can
reach the mutant. The partition bench's ``invalidate_outstanding`` case
already brings the fills of held misses as close to a sweep as the
specification allows.

The proof ``tests/proofs/own_fifo_fill_push`` has two parts. The first
shows that the own-slot FIFO with the mutant is equal to the FIFO in every
output and cycle while the two never ask together, and that the mutant
differs when they may. The second proves that the bank never asks for both
in one cycle. It drives the bank's RTL by the interface manual's rules (an
own grant only for a push that the top has seen, never beside a walker
request), leaves every other input free and the SRAMs, the pending pool and
the pseudo-LRU as black boxes, and proves 42 invariants over the fill
buffer, the miss-table states, the own-slot FIFO and the replay queue by
k-induction, one run for each invariant from a state in which all of them
held. A copy of the bank whose sweep does not wait for the miss table must
fail, and it does, 11 steps after reset. ``make proofs`` gave::

  PASS own_fifo_fill_push/mutant: equivalent, expected equivalent (0 s)
  PASS own_fifo_fill_push/mutant_fill_beside_sweep: different, expected different (0 s, outputs differ at step 0, two steps a clock cycle)
  PASS own_fifo_fill_push/sweep_beside_kept_fill: failed, expected failed (62 s, trace fails check.sv:281.9-281.31)
  PASS own_fifo_fill_push/invariant_00: proved, expected proved (4 s)
  ...
  PASS own_fifo_fill_push/invariant_41: proved, expected proved (3 s)
  50 passed, 0 failed
  PROOF PASS

Invariant 0 is the condition itself. The first attempts asked for every
invariant in one induction query and gave no answer within 25 minutes, nor
did ABC's PDR converge on the same property. The runs of one invariant each
take 2 to 18 s, once the replay queue's entries are also recorded from its
start and finish events, so that the queue's count is checked against that
record rather than against its slots.

5. What was run and what was not
================================

Both mutant checks were run as listed above. ``make proofs`` passes with
the new folder beside the two proofs of M4, in 2 min 27 s with three runs
at a time. The new folder alone took 85 s. The testbenches are unchanged, so the bench
and coverage checks were not run again, and the landing checks' own steps
for the bench and the mutants were not run, since they write to the sign-off
command's default folders. The mutant copies of sections 1 and 2 were
simulated in the ``config`` run only, in Verilator. The bank proof of
section 4 holds for the bank's RTL at any reset pattern after a reset at
power-up, whatever the SRAMs, the pool and the pseudo-LRU return, since
their outputs are left free.

With partition mutant 90 proved, the survivors that stay are top mutants
12, 14, 99, 107 and 108.
