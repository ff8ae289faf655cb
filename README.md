# Klangor-RNC

Klangor-RNC is the remote tree-node cache of a Barnes-Hut tree-code
accelerator, on ASAP7 at 900 MHz. Four walker ports send 36-bit node
pointers and receive 256-bit nodes. Eight cache banks (`rnc_bank`, each with
four `fakeram7_64x28` tag macros and eight `fakeram7_128x64` data macros, 96
macros in all) hold remote nodes, and misses go to the node's home chip over
a 64-bit link. The design has two levels: the partition `rnc_bank`, hardened
once and placed eight times, and the top `rnc`.

![Routed partition rnc_bank, run B8](doc/images/rnc_bank_final.png)

![Top on its second floorplan, run W12](doc/images/rnc_final.png)

The placed top (run T20) is in doc/images/rnc_placed.png; the pictures are
written by `make doc-pictures`.

**Status: neither level is signed off; the top misses on slew alone among
its layout checks, and on the partition's run.** The partition `rnc_bank` was reopened three times for
causes that the top's reports showed on its side (stronger response drivers,
a frozen outline, memory supply vias that broke the deck's rule M4.W.3). Its
last whole sign-off run (B8) passes 27 checks and misses its drop share on
VSS by 0.001 % (0.501 % against 0.5 %); the run before it (B7) passed. The
top on its second floorplan routes with no open net, and its last whole
sign-off run (W12) passes slack in both modes at every corner, clocks,
routing, DRC, LVS, power and the static drop; it fails on 767 pins over
the slew limit, all at lane gates of the upper rows' responses, and on its
levels check, which reads the partition's failing run B8. Flat timing
across both levels passes in both modes at both corners. The figures come
from the flow and sign-off runs in the working tree at commit 9739a63 and
its successors; no `make signoff` run from a clean checkout was made.
Run records: runs/X_top_signoff_runs.rst (these runs),
runs/H_top_hold_buffers.rst, runs/W_top_second_floorplan.rst and
runs/U_top_first_pass.rst.

## Targets and results

Each figure names its run (runs/runs.rst). Commits: B8 and W12 at 09e5c52
with the constraints of 9739a63 (the flat-timing line only), S3 at 1168452,
M3 at 73c1ee9, M4 and M5 as their records say.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Hit throughput, workload | 3.0 nodes per cycle or more | 3.18 | bench, W12 | met |
| Hit latency without contention | 6 cycles or less | 6 | bench, W12 | met |
| Core clock, partition routed, every mode and corner | 0 or better | +73.3 ps setup (flow), sign-off slack passes | B8 | met |
| Core clock, top routed, every mode and corner | 0 or better | sign-off slack 42 of 42 items; flow ECO +11.8 ps setup, +9.3 ps hold | W12 | met |
| Flat timing across the levels, both modes and corners | 0 or better | +1.7 ps setup (func, slow), +5.9 ps hold (shift, fast) | W12 | met |
| Slew, capacitance, fanout, top | Liberty's limits | 767 pins over the slew limit at the slow corner | W12 | open |
| Partition starting utilization | 52% | 51.98% | P1 | met |
| SLVT share | 32% or less per level and in total | partition 0.4%, top 28.7%, whole design 10.1% | U5 | not measured since |
| Top channels | 12 um or less | 6.480 um at most (channel 2) | W3 | met |
| Top global route | no overflow | 2 gcell edges | W12 | open |
| Top detailed route | no violation, no open net | sign-off routing check passes; the router's own report keeps 268 markers where the link pins end on the notch edge, which it counts as an obstruction | W12 | met at sign-off |
| Static drop, partition | 0.5% | VSS 0.501% | B8 | open |
| Static drop, top | 2.0% | passes (2 of 2 items) | W12 | met |
| Top DRC | no class beyond a stock block's | passes (3 of 3 items, 456 of 2,278 windows drawn) | W12 | met |
| Hold buffers, top | examined at the cause | 11,646 in W6, 8,957 on scan links across clock gates; chains strung gate by gate: 1,983 behind the tree in W12 (10,084 in W9) | H, W12 | done |
| Coverage, lines and branches | 90% each | top 99.5% and 99.0%, partition 98.9% and 98.2% | M3 | met |
| Mutants, all modules | 26 of 30 | partition 30, top 28 | M5 | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF FAIL on ir alone (B7: PASS) | B8 | open |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL | W12 | open |

## Open items

Each stands in signoff/pending with its figure:

- 767 pins of the top over the slew limit (run W12): lane gates on the
  upper rows' response nets, which the router takes round the lane band.
  Three attempts did not close it: partition drivers for the real load
  (B6), the nets freed for the routed ECO's design repair (W9), and the ECO
  aimed at 205 ps (W12), whose repeaters mostly did not route. The flow's
  extraction reads up to 1.56 times less far-end slew on these nets than
  sign-off's, so the ECO cannot see them as sign-off does.
- the partition's VSS drop of 0.501% against 0.5% (B8), after its memory
  supply vias were cut to one row of cuts;
- the top's global route ends with 2 gcell edges of overflow (W12);
- no `make signoff` run from a clean checkout was made on these files.

Also open, outside the sign-off command: the port valid's fan-out on the
response path (design review F6) meets timing only through the ECO's
repair; the trial route's gate of -20 ps before detailed routing was not
met (W2, -116.4 ps) when the second floorplan was first routed; release
1.0 has not been made.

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
withdrawn-shape check and flat timing (`make checks`, `make flat`). The
top's own checks run even when its sign-off fails, and the target then
fails; today it fails on the top's sign-off run (S5), the drop share and
flat timing. On the top of run U5 the own checks gave:

| Check | Result |
|---|---|
| Scan shift, top, 8 chains of 5,556 or 5,557 flops through the banks | pass; each of the three faulty copies fails as it must |
| Scan shift, partition | pass (CI) |
| No control output unknown after reset, both levels | pass |
| SLVT share | partition 0.4%, top 28.7%, whole design 10.1%: pass |
| Channel widths | 11.880 um at most: pass |
| Routing layers | partition M1 to M6, top M1 to M7: pass |
| Withdrawn SRAM shapes | none in the top's final netlist, DEF and GDS: pass |
| Static drop share | fails: the top's sign-off run gives no drop |
| Flat timing | fails: the top has no SPEF, as extraction stops on the route's shorts |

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
