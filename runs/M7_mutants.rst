=============================
M7: a proof for top mutant 14
=============================

Top mutant 14 inverts bit 4 of bank 6's sweep count at the adder's input
(sign-off's list: ``rtl/rnc_bank_sweep.sv:41: u_bank6.u_sweep.count_q[4]
inverted in 'count_q + 1'b1'``). The bank sweeps set c ^ {c[0], 4'b0} at
its c-th push, which still reaches all 64 sets in 64 pushes at the
design's times, and its ``status_sweeping`` falls at the 48th sweep, when
set 63 is written, 16 sweeps early. The top reads only the OR of the eight
banks' status, so the mutant changes no output if the eight banks sweep in
step. The proof has two steps, as run M6 set them out.

1. The bank
===========

The first step is proved by ``tests/proofs/bank_sweep_in_step``. A wrapper
holds the design's bank and one whose sweep unit has the mutant's inverted
bit, as a parameter added by a text change. It drives both by the grant and
invalidate rules of the earlier bank proofs and starts both from one
power-up state. The pool and the data SRAMs are free and shared, backed by
a property that both banks make the same accesses to them. The tag
wrappers are the one-set model, which honours the wrappers' new clock
enable. Every output but ``status_sweeping`` is the design's,
``status_idle`` included, and the mutant's status is never high without the
design's. Fourteen invariants cover the equal registers, the mutant's count
and status against the design's sweep, the queued and stage-T sets in the
mutant's order, the pseudo-LRU bits of every set and the followed set's
tags during the sweep, and the design bank's sweep. They are proved
together in one induction run, because single-invariant runs of the two
banks were slower, two of them over 5 minutes. The run that must fail
starts the mutant's sweep at its second count after reset and fails in the
first cycle.

.. code-block:: text

   PASS bank_sweep_in_step/mutant_from_second_count: failed, expected failed (38 s, trace fails check.sv:648.9-648.25)
   PASS bank_sweep_in_step/invariants: proved, expected proved (117 s)
   156 passed, 0 failed
   PROOF PASS

2. The top
==========

The second step stops at its first invariant: every bank's sweep state
equals bank 0's during a sweep, and the top keeps the first step's rules
for every bank. The same reset and the same pulse hold by construction,
since every ``bank_reset_n`` is a registered copy of one synchronizer
output and ``cfg_invalidate`` is one wire. The induction needs the
configuration unit, the port and retry queues, the slot trackers, the
arbiter and eight own-slot queues, with each bank's sweep, own-slot FIFO,
fill-buffer and miss-table states, eight times the design side of the
two-bank query. It was not attempted, and the mutant stays a survivor.

=====================================  ============  ==================================
Mutant 14                              Before (M6)   After (M7)
=====================================  ============  ==================================
bank step                              not written   proved (``bank_sweep_in_step``)
top step, eight banks in step          not written   not proved
sign-off's count                       survivor      survivor
=====================================  ============  ==================================

3. Not run, and a weakness
==========================

``make proofs`` ran with the new folder in the landing checks of a clean
clone of commit e0fe637 with an empty home folder (24 of 24 checks passed,
the proofs in 548 s); the folder alone was also run one run at
a time. The sign-off command's mutant check reads no proof. A run of
``run_proofs.py`` that passes its time limit leaves the solver processes
of SymbiYosys running, since they start in process groups of their own,
although the proofs' notes say that the runner stops them. This was seen
while the proof was written and is not fixed.
