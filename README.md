# Klangor-RNC

**Version 1.0**, signed off by the clean-checkout run C3 of commit 057e490
(doc/release_notes.rst).

Klangor-RNC is the remote tree-node cache of a Barnes-Hut tree-code
accelerator, on ASAP7 at 900 MHz. Four walker ports send 36-bit node
pointers and receive 256-bit nodes. Eight cache banks (`rnc_bank`, each with
four `fakeram7_64x28` tag macros and eight `fakeram7_128x64` data macros, 96
macros in all) hold remote nodes, and misses go to the node's home chip over
a 64-bit link. The design has two levels: the partition `rnc_bank`, hardened
once and placed eight times, and the top `rnc`.

![Routed top, run C3](doc/images/rnc_final.png)

The routed partition (run C3) is in doc/images/rnc_bank_final.png and the
placed top (run T20) in doc/images/rnc_placed.png; the pictures are written
by `make doc-pictures`.

**Status: both levels are signed off (SIGNOFF PASS) in run C3.** Run C3 is
`make signoff` from a clean checkout of commit 057e490 with an empty build
folder (runs/C2_clean_checkout.rst). In it the partition `rnc_bank` passes
all 28 of its sign-off checks, and the top `rnc` all 29 of its checks,
among them slack in both modes at every corner, electrical, clocks,
crossings, routing, DRC, LVS, power, the static drop and the levels check.
The project's own checks and flat timing pass on the same build. One item
of the statement of work stays open: the top's global route ends with 15
gcell edges over the adjusted capacity (below). The commits after 057e490
change only documents and run records. Run records:
runs/C2_clean_checkout.rst (runs C2 and C3), runs/Z_landing_buffers.rst
and runs/C1_clean_checkout.rst.

## Targets and results

Each figure names its run (runs/runs.rst). C3 was built from commit
057e490; S3 at 1168452, M3 at 73c1ee9, M4 and M5 as their records say.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Hit throughput, workload | 3.0 nodes per cycle or more | 3.18 | bench, C3 | met |
| Hit latency without contention | 6 cycles or less | 6 | bench, C3 | met |
| Core clock, partition routed, every mode and corner | 0 or better | sign-off setup +82.9 ps, hold +8.7 ps | C3 | met |
| Core clock, top routed, every mode and corner | 0 or better | sign-off setup +37.5 ps, hold +8.4 ps (42 of 42 items) | C3 | met |
| Flat timing across the levels, both modes and corners | 0 or better | +58.6 ps setup (func, slow), +6.4 ps hold (shift, fast) | C3 | met |
| Slew, capacitance, fanout, partition | Liberty's and the SDC's limits | 0 pins over; response pins 94.9 ps against 100 ps | C3 | met |
| Slew, capacitance, fanout, top | Liberty's limits | 0 pins over; worst slew 270.8 ps against 320 ps (C1: 50 pins over, worst 446 ps) | C3 | met |
| Partition starting utilization | 52% | 51.98% | P1 | met |
| SLVT share | 32% or less per level and in total | partition 1.2%, top 24.4%, whole design 7.7% (C2: top 33.0%) | C3 | met |
| Top channels | 12 um or less | 6.480 um at most (channel 2) | C3 | met |
| Top global route | no overflow | 15 gcell edges over the adjusted capacity, each with free tracks | C3 | open |
| Top detailed route | no violation, no open net | sign-off routing check: 0 violations, 0 of 59,177 nets open; the router's own report keeps 268 markers where the link pins end on the notch edge, which it counts as an obstruction | C3 | met at sign-off |
| Static drop, partition | 0.5% | VDD 0.332%, VSS 0.411% | C3 | met |
| Static drop, top | 2.0% | VDD 1.414%, VSS 1.840% | C3 | met |
| Static drop share, both levels | 2.5% per rail | VDD 1.746%, VSS 2.251% | C3 | met |
| Top DRC | no class beyond a stock block's | passes (3 of 3 items, 456 of 2,278 windows drawn) | C3 | met |
| LVS, both levels | pass | passes (7 of 7 items each) | C3 | met |
| Hold buffers, top | examined at the cause | 11,646 in W6, 8,957 on scan links across clock gates; chains strung gate by gate: 1,983 behind the tree in W12 (10,084 in W9) | H, W12 | done |
| Coverage, lines and branches | 90% each | top 99.5% and 99.0%, partition 98.9% and 98.1% | C3 | met |
| Mutants, all modules | 26 of 30 | partition 30, top 28 | C3 | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | C3 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | C3 | met |

## Open items

One item stands in signoff/pending with its figure:

- the top's global route ends with 15 gcell edges over the adjusted
  capacity beside the walker strip's south end, where port 0's pins
  begin (runs W17 to C3; 14 in C1, 23 in W14, 2 in W12, 19 in W3). The
  router reports free tracks on every such edge, the detailed route ends
  with no open net, and sign-off's routing check passes. No run was aimed
  at this item alone.

The slew misses of run C1 (50 pins, worst 446 ps) were closed in W17 by a
landing buffer at the foot of each upper-row response and by the fill taps
moved back over their pins (runs/Z_landing_buffers.rst); the pending row
was removed.

Also open, outside the sign-off command: the port valid's fan-out on the
response path (design review F6) meets timing only through the ECO's
repair; the trial route's gate of -20 ps before detailed routing was not
met (W2, -116.4 ps) when the second floorplan was first routed. The flow's
extraction reads the top's long paths about 24 ps faster than sign-off's
(W17), so the routed ECO keeps a setup margin of 35 ps. On bank 3's
rsp_valid[0] path nine hold buffers stand on the part that the far bank's
setup path shares with the near banks' hold paths; they were left as they
are.

Five mutant survivors of the top are neither caught nor proved
(runs/M5_mutants.rst). Each was examined for a test and for a proof:

- top 12 acknowledges an invalidate two cycles early. The interface manual
  bounds that latency only from below, and both meet the bound, so no bench
  check could be written from it. The mutant is not equivalent.
- top 14 drops bank 6's sweep status early while every bank sweeps in step,
  and no output of the block shows one bank's status. A proof that the
  eight banks sweep in step was not attempted.
- top 99, 107 and 108 change only a miss that finds its entry replaying,
  which the manual's rule for a request behind a fill write excludes. The
  proof, which needs invariants over the tag contents, was not attempted.

Partition mutant 90, the sixth survivor of run M4, is proved equivalent by
`make proofs`.

The block also relies on one condition of use that it cannot check itself:
every walker port must take its responses within a bounded time, whatever
the other ports do (interface manual, section 7.8). A port that stops
taking them holds its replays at the head of a bank's in-order own-slot
queue, and the misses of every port then stall until it takes them again,
as the testbench's stall run and the protocol model's counterexample P2
show. The rule binds the walker cluster and not the block, so it is stated
in the integration notes (section 11.1) rather than listed as open.

## Build and test

The README's test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and coverage checks on
both levels, the partition's flow through placement with its gates, the
equivalence check of the placed partition, the early sign-off of both
levels, the project's own checks and their failure cases, and the mutants.
`make model` runs the two Murphi protocol models (outside CI).

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on the partition and then on the top, one whole run at a
time, and then the project's own checks: the scan-shift simulation through
every chain of both levels, the four-state reset simulation, the SLVT
share, the channel widths, the routing layers, the static drop share, the
withdrawn-shape check and flat timing (`make checks`, `make flat`).
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv from its runs. The top's
own checks run even when its sign-off fails, and the target then fails.
In run C3 `make signoff` ended with status 0 after 2 h 55 min. Its own checks gave:

| Check | Result in C3 |
|---|---|
| Scan shift, partition, 2 chains | pass; the cut chain fails as it must |
| No control output unknown after reset, partition | pass; the tied-off reset fails as it must |
| Scan shift, top, 8 chains through the banks | pass; the three faulty copies (a lock-up latch bypassed, one of the wrong phase, a synchronizer first stage moved ahead of a latch) fail as they must |
| No control output unknown after reset, top | pass |
| SLVT share | partition 1.2%, top 24.4%, whole design 7.7%: pass |
| Channel widths | 6.480 um at most: pass |
| Routing layers | partition M1 to M6, top M1 to M7: pass |
| Withdrawn SRAM shapes | none in either level's final netlist, DEF and GDS: pass |
| Static drop share, both levels | VDD 1.746%, VSS 2.251% against 2.5%: pass |
| Failure cases of the flat checks | the SLVT, channel, layer, drop and flat-timing checks each fail their bad input, as they must |
| Flat timing, all four sessions | pass: +58.6 ps setup (func, slow), +6.4 ps hold (shift, fast), +8.5 ps hold (func, fast) |

Run C2, at the commit before, failed only the SLVT share (top 33.0%),
which the ECO's recovery of commit 057e490 closed
(runs/C2_clean_checkout.rst).

Needed tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the synthesis, place-and-route, simulation and
equivalence tools named in tools/README.rst, OpenROAD-flow-scripts with the
ASAP7 platform, Verilator, Yosys and KLayout. tools/ holds everything that
names the team's tools.

## Documents

- doc/specification.rst: the plan, with sizes, clocking and budgets
- doc/interface.rst: ports, flits, registers, and the outcome where requests meet
- doc/floorplan.rst: the top's floorplan and wire plan
- doc/memory_note.rst: SRAM shapes before and after the withdrawal
- doc/design_review.rst: review findings and what covers each
- doc/integration.rst: the integration notes, with the hand-off views
- doc/release_notes.rst: release 1.0, its contents, sign-off results and open items
- runs/runs.rst: the run table and records
