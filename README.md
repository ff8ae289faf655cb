# Klangor-RNC

Klangor-RNC is the remote tree-node cache of a Barnes-Hut tree-code
accelerator, on ASAP7 at 900 MHz. Four walker ports send 36-bit node
pointers and receive 256-bit nodes. Eight cache banks (`rnc_bank`, each with
four `fakeram7_64x28` tag macros and eight `fakeram7_128x64` data macros, 96
macros in all) hold remote nodes, and misses go to the node's home chip over
a 64-bit link. The design has two levels: the partition `rnc_bank`, hardened
once and placed eight times, and the top `rnc`.

![Routed partition rnc_bank, run C1](doc/images/rnc_bank_final.png)

![Routed top, run C1](doc/images/rnc_final.png)

The placed top (run T20) is in doc/images/rnc_placed.png; the pictures are
written by `make doc-pictures`.

**Status: the partition is signed off; the top is not, and release 1.0 has
not been made.** Run C1 is `make signoff` from a clean checkout of commit
172d89d with an empty build folder (runs/C1_clean_checkout.rst). In it the
partition `rnc_bank` passes all 28 of its sign-off checks (SIGNOFF PASS).
The top `rnc` passes 28 checks, among them slack in both modes at every
corner, clocks, crossings, routing, DRC, LVS, power, the static drop and
the levels check, and fails one: 50 pins over the slew limit at the slow
corner, at lane gates of the middle row's responses and of the north row's
relays and at the middle row's fill pins. Run W14, the same design before
the reset constraint of run record Y, section 4, passed every check of the
top, so the slew margin on these wires is a few tens of ps and not
robust. Run records: runs/C1_clean_checkout.rst,
runs/Y_slew_and_partition_drop.rst, runs/X_top_signoff_runs.rst and
runs/W_top_second_floorplan.rst.

## Targets and results

Each figure names its run (runs/runs.rst). C1 was built from commit
172d89d; S3 at 1168452, M3 at 73c1ee9, M4 and M5 as their records say.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Hit throughput, workload | 3.0 nodes per cycle or more | 3.18 | bench, C1 | met |
| Hit latency without contention | 6 cycles or less | 6 | bench, C1 | met |
| Core clock, partition routed, every mode and corner | 0 or better | sign-off setup +82.9 ps, hold +8.7 ps | C1 | met |
| Core clock, top routed, every mode and corner | 0 or better | sign-off setup +0.4 ps, hold +8.8 ps (42 of 42 items) | C1 | met |
| Flat timing across the levels, both modes and corners | 0 or better | +11.9 ps setup (func, slow), +8.8 ps hold (fast, both modes) | C1 | met |
| Slew, capacitance, fanout, partition | Liberty's and the SDC's limits | 0 pins over; response pins 94.9 ps against 100 ps | C1 | met |
| Slew, capacitance, fanout, top | Liberty's limits | 50 pins over the slew limit at the slow corner, worst 446 ps against 320 ps (W14: 0 over, worst 299 ps) | C1 | open |
| Partition starting utilization | 52% | 51.98% | P1 | met |
| SLVT share | 32% or less per level and in total | partition 1.2%, top 23.3%, whole design 7.1% | C1 | met |
| Top channels | 12 um or less | 6.480 um at most (channel 2) | C1 | met |
| Top global route | no overflow | 14 gcell edges | C1 | open |
| Top detailed route | no violation, no open net | sign-off routing check: 0 violations, 0 of 55,929 nets open; the router's own report keeps 268 markers where the link pins end on the notch edge, which it counts as an obstruction | C1 | met at sign-off |
| Static drop, partition | 0.5% | VDD 0.332%, VSS 0.411% | C1 | met |
| Static drop, top | 2.0% | VDD 1.41%, VSS 1.84% | C1 | met |
| Static drop share, both levels | 2.5% per rail | VDD 1.746%, VSS 2.251% | C1 | met |
| Top DRC | no class beyond a stock block's | passes (3 of 3 items, 456 of 2,278 windows drawn) | C1 | met |
| LVS, both levels | pass | passes (7 of 7 items each) | C1 | met |
| Hold buffers, top | examined at the cause | 11,646 in W6, 8,957 on scan links across clock gates; chains strung gate by gate: 1,983 behind the tree in W12 (10,084 in W9) | H, W12 | done |
| Coverage, lines and branches | 90% each | top 99.5% and 99.0%, partition 98.9% and 98.1% | C1 | met |
| Mutants, all modules | 26 of 30 | partition 30, top 28 | C1 | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | C1 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL on electrical alone, 28 checks pass | C1 | open |

## Open items

Each stands in signoff/pending with its figure:

- 50 pins of the top over the slew limit in C1, worst 446 ps against
  320 ps. Most are lane gates on the middle row's responses and on the
  north row's relay outputs (up to 368 ps), which run 190 to 200 um of
  M7 with no row between their ends, and the middle row's fill pins. Four
  attempts: partition drivers for the real load (B6), the nets freed for
  the routed ECO (W9), the ECO aimed at 205 ps (W12), and relays in
  channel 2 on the north row's responses (W14, which passed with 299 ps at
  worst). The routed ECO's repeaters do not route (798 of its changed
  cells were put back in C1's first round). A fifth attempt, M7 at
  0.16 um on the middle row's responses (W16), overflowed 2,645 gcell
  edges at the middle row's pins and was stopped at global route.
  Shorter wires need the middle row to face channel 1, a change of the
  floorplan and wire plan.
- the top's global route ends with 14 gcell edges of overflow beside the
  walker strip's south end (C1); the detailed route has no open net and
  sign-off's routing check passes.

Also open, outside the sign-off command: the port valid's fan-out on the
response path (design review F6) meets timing only through the ECO's
repair; the trial route's gate of -20 ps before detailed routing was not
met (W2, -116.4 ps) when the second floorplan was first routed; release
1.0 has not been made, and `signoff run --release` was not run, since the
top does not pass.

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
In run C1 the recipe was cut after the top's sign-off run, and the top's
views, own checks and flat timing were run by hand on the same build
(runs/C1_clean_checkout.rst, section 3). They gave:

| Check | Result |
|---|---|
| Scan shift, partition, 2 chains | pass; the cut chain fails as it must |
| Scan shift, top, 8 chains through the banks | pass; the three faulty copies (a lock-up latch bypassed, one of the wrong phase, a synchronizer first stage moved ahead of a latch) fail as they must |
| No control output unknown after reset, partition | pass; the tied-off reset fails as it must |
| No control output unknown after reset, top | pass |
| SLVT share | partition 1.2%, top 23.3%, whole design 7.1%: pass |
| Channel widths | 6.480 um at most: pass |
| Routing layers | partition M1 to M6, top M1 to M7: pass |
| Withdrawn SRAM shapes | none in either level's final netlist, DEF and GDS: pass |
| Static drop share, both levels | VDD 1.746%, VSS 2.251% against 2.5%: pass |
| pass in all four sessions: +11.9 ps setup (func, slow), +8.8 ps hold (fast); the bad SPEF fails as it must |
| Failure cases of the flat checks | the channel check passed its bad input (bank 1 moved 1 um, still under 12 um on the second floorplan); the case now moves bank 7 12 um, and the check fails it on C1's DEF as it must (commit 90109e1, after C1) |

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
- runs/runs.rst: the run table and records
