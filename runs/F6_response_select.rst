============================================
F6: response lanes gated by select registers
============================================

Each response lane segment now gates the node and tag of its banks with
select registers of its own, loaded one edge ahead of the slot from the
port's slot tracker. A bank's port valid drives only the lane's valid OR
and the retry gate. The record gives the reason, the change, the runs made
on the RTL and the cost after synthesis. No layout was run.

1. Cause
========

Finding F6 of the design review (Klangor-RNC design review, section 1)
counts the north row's response to port 3 at 701 um, with each bank's port
valid fanned out to the 273 gates of its lane behind at least three buffer
levels. With clock OCV that path takes the whole 710 ps budget of the wire
plan. It was the worst path of the top at sign-off in run C3 (+37.5 ps) and
in run C6 (+49.9 ps, bank 5's ``rsp_valid[1]`` to port 1's response
queue), met in both only through the repair of the routed ECO. The review
names the fix taken here: registers beside the segments that hold the bank
scheduled at the grant.

2. Change
=========

The slot tracker already records the bank of every granted slot from E1 to
E4. It now gives the one-hot bank of the slot due at E5, qualified by the
slot's valid, one cycle ahead (``due_bank_next``, from its third stage).
Each segment of ``rnc_rsp_lane`` loads its bits into ``select_q`` at E4,
one register for each bank that it reads, and ANDs each bank's node and
tag with its register. The registers have the synchronous core logic reset
of the tracker's own stages. The lane valid and the retry gate keep the
bank's valid, so hit, retry and merged miss are told apart as before. The
segment modules, their instance names and ``keep_hierarchy`` are unchanged,
so the placement regions, which match ``u_lane_*`` by instance name, hold
the new registers beside their segment. No flow file was changed.

While checking whether a bank can drive a port's valid outside a slot
scheduled on it, one case was found in the tracker. A replay slot was
recorded with the bank of the port's candidate, not with the bank whose
own-slot queue won the port. This did no harm before, because the recorded
bank was read only in walker slots, by the retry queue. With the selects it
would gate a replay with the wrong bank. A copy of the new RTL without the
fix failed the ``misses`` run of the testbench on the first replays
(``ERROR 156000 port 0: response with tag 0000 that no accepted walk has``)
together with the new assertion below. The arbiter now gives each port's
winning replay bank (``port_replay_bank``), and the tracker records it for
replay slots.

The other cases were read in the RTL. A walker request's response comes
from the bank granted to it, on the port of the grant, three cycles after
the bank registers the slot. A replay's comes from the bank granted the
own slot, on the replay's port, after the same three cycles. Fill writes and
tag sweeps never respond, and a merged miss leaves its slot empty. A retry
is a response in the walker's own slot. Outside a response a bank holds its
node and tag at zero, so in an empty slot the lane carries zero as before.

The assertions below were added. Each was seen to fail on a broken copy of
the RTL in the four-state simulator (the copies lie outside the project).

=========================  ===========  =================================  ===============================
Assertion                  Module       Checks                             Broken copy, run
=========================  ===========  =================================  ===============================
``a_valid_scheduled``      lane         a bank's valid has its select set  replay recorded with the
                                                                           candidate's bank, ``misses``
``a_one_select``           lane         at most one select set             bank 0 always selected, ``hits``
``a_one_select_per_lane``  top          at most one bank scheduled per     bank 0 always selected, ``hits``
                                        port and cycle
``a_one_slot_bank``        tracker      a granted slot has one bank        replay bank taken as zero,
                                                                           ``misses``
=========================  ===========  =================================  ===============================

A copy of the segment that also built the old valid gating and compared it
with the lane's node and tag in four states, in every cycle out of reset,
found no difference in 2,130,210 segment cycles over the nine runs of the
testbench, and 58 differences in the ``misses`` run of the copy without the
replay fix.

3. Runs
=======

Every run below was made on the committed RTL, except the mutant,
coverage and proof runs, which ran before one comment line of the tracker
was reworded (no line moved). Synthesis, the equivalence check and the
four-state reset check used the build folder /var/cache/rnc-f6-build with
the partition views of release run C11 copied into it.

::

  make bench SIM_BUILD=../../var/cache/rnc-f6-build/tb SIM_THREADS=4
  Verilator: 9 of 9 BENCH PASS, hit_nodes_per_cycle 3.18, hit_latency_cycles 6
  four-state simulator: 9 of 9 BENCH PASS, hit_nodes_per_cycle 3.18, hit_latency_cycles 6

  signoff run signoff/rnc.toml --only lock,design,bench --out /var/cache/f6-so-bench
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 20 s
  PASS  bench        13 of 13 items passed, 40 s

  python3 tests/proofs/run_proofs.py --build /var/cache/rnc-f6-build/proofs   (make proofs)
  156 passed, 0 failed
  PROOF PASS                                     (11 min 58 s)

  python3 tests/exceptions/run_exceptions.py --build /var/cache/rnc-f6-build/exceptions
  EXCEPTIONS PASS

  make synth-rnc BUILD_DIR=/var/cache/rnc-f6-build TOOL_THREADS=4
  make reset-rnc BUILD_DIR=/var/cache/rnc-f6-build \
    BANK_RESET_NETLIST=/var/cache/rnc-f6-build/bank_netlist/rnc_bank.v CHECKS_THREADS=4
  RESET PASS rnc: no control output unknown after reset

  signoff run signoff/rnc.toml --only mutants -j 4 --out /var/cache/f6-so-mut
  PASS  mutants      2 of 2 items passed, 632 s

  signoff run signoff/rnc.toml --only coverage -j 4 --out /var/cache/f6-so-cov
  PASS  coverage     3 of 3 items passed, 43 s

The proofs and the exception proof read none of the changed files. They
were run to the project's own build folder instead of ``build/``.

The top has no make target for equivalence. The synthesized netlist was
compared with the RTL through ``tools/equiv.sh``, with the make variables of
the partition's target set for the top (both clocks, the core reset,
``scan_en`` and ``test_mode`` held at 0, the partitions as boxes). With two
clocks the check gives no answer while its rule against pulses on clocks
and resets is on, so the rule was turned off in a copy of the job, and the
check then proved the netlist equal to the RTL. The same job on a copy
of the netlist in which one tag bit of a lane segment takes the other
bank's select was found not equal, on ``walker_rsp_tag[48]``.

The mutant check drew the same survivors as run M6, renumbered by one
where the draw moved: top 13 (the configuration unit's idle count, M6's
12), 15 (bank 6's sweep count, M6's 14), 99, 107 and 108 in the control
draw, and 100, which the command set aside in M6 and counts again here.
None lies in the changed RTL. The draw holds four mutants of the changed
files, all caught or hung by the ``hits`` run, among them one of a new line
(a bit of the next bank's decode inverted) and one of the segment's valid
OR.

=====================  ============  ============  ====
Figure                 M6            This record   Bar
=====================  ============  ============  ====
mutants, all modules   28 of 30      28 of 30      26
mutants, control       17 of 20      16 of 20      14
lines covered          99.5%         99.50%        90%
branches covered       99.0%         99.00%        90%
=====================  ============  ============  ====

4. Cost
=======

The change adds 32 registers, eight for each lane. The top's synthesis
before the change was run again on the same views and gave the netlist of
release run C11 bit for bit. The counts below are those of synthesis,
partitions aside.

==============================  ===============  ===========  =========
Figure                          Release 1.2      This record  Change
                                (C11)
==============================  ===============  ===========  =========
cells                           31,007           31,800       +793
registers                       10,440           10,472       +32
cell area (um2)                 5,276.7          5,290.1      +13.4
lane segments, cells            5,520 (18)       5,588 (18)   +68
slot trackers, cells            435 (4)          506 (4)      +71
response queues, cells          12,474 (4)       13,228 (4)   +754
estimated worst slack (ps)      -76.5            -160.2       -83.7
==============================  ===============  ===========  =========

Most of the added cells lie in the response queues, whose RTL did not
change. Synthesis mapped their store with 2,938 single inverters where it
had used 1,332, and their area rose by 8.3 um2 only. The lane segments add
their registers, the trackers the replay bank's multiplexer and the decode
of the next bank.

The worst slack is synthesis's estimate of the layout. Its path runs from an
own-slot queue head through the arbiter's replay pick into port 1's retry
queue, as in C11. Of the changed logic only the replay winners, which
now also drive the trackers, can lie on it. Two more syntheses of partial copies of the change
gave -96.1 ps (the selects alone) and -104.3 ps (the replay bank alone).
The estimate moves with how synthesis restructures the arbiter and the
retry queue's pop, and most of the difference lies in the retry queue,
whose pop net synthesis buffered differently.

5. Not run, and open
====================

No layout was run, so the gain on the F6 path and the slack of the new
paths (tracker to the select registers, each a full cycle, and each
register to its 272 gates) are not measured. The finding stays open until a
layout run. The wire plan's allowance for the valid's fan-out
(``flow/rnc/wire_plan.py``), the partition's budget for the response
valids and the note in ``flow/rnc/row_crossings.tcl`` that the port valids
gate every bit of a lane were left as they are. Verilator's runs of the
testbench do not evaluate the assertions, so they are checked only in the
four-state simulator's runs. The top's equivalence check ran with the pulse
rule off, so glitches on clocks and resets went unchecked. The
partition's mutant and coverage checks were not run, since its RTL did not
change.
