# Klangor-RNC

Klangor-RNC is the remote tree-node cache of a Barnes-Hut tree-code
accelerator, on ASAP7 at 900 MHz. Four walker ports send 36-bit node
pointers and receive 256-bit nodes. Eight cache banks (`rnc_bank`, each with
four `fakeram7_64x28` tag macros and eight `fakeram7_128x64` data macros, 96
macros in all) hold remote nodes, and misses go to the node's home chip over
a 64-bit link. The design has two levels: the partition `rnc_bank`, hardened
once and placed eight times, and the top `rnc`.

![Routed partition rnc_bank, run R8](doc/images/rnc_bank_final.png)

![Top on its second floorplan, run W3](doc/images/rnc_final.png)

The placed top (run T20) is in doc/images/rnc_placed.png; the pictures are
written by `make doc-pictures`.

**Status: the partition is signed off, the top is not.** The partition
`rnc_bank` reached SIGNOFF PASS in its whole sign-off run (S3). The top was
given a second floorplan, counted before it was run (doc/floorplan.rst):
all four response lanes in one south strip, channel 1 and the column
channels closed to the layers along them. Its global route now ends with an
overflow of 19 gcell edges (run W3; 13.6% of the die on the first
floorplan, run U5), and the first pass of its detailed route reached 0
violations with every net wired, which gave the first SPEF of the top. A
second route pass then put 268 violations back; it now runs only after a
pass with violations, and that stage has not been run again. Setup behind
the clock tree reads -387.5 ps on global-route parasitics, and no sign-off
run was made on the second floorplan. The RTL is frozen (specification,
section 11). Run records: runs/W_top_second_floorplan.rst (this floorplan)
and runs/U_top_first_pass.rst (the first).

## Targets and results

Each figure names its run (runs/runs.rst) and the commit it was measured at.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Hit throughput, workload | 3.0 nodes per cycle or more | 3.18 | bench, S3 | met |
| Hit latency without contention | 6 cycles or less | 6 | bench, S3 | met |
| Core clock, partition routed, every mode and corner | 0 or better | +118.0 ps setup, +8.7 ps hold | S3 | met |
| Core clock, top placed, slow corner | -55 ps or better | +55.7 ps | T20 | met |
| Core clock, top routed | 0 or better | -387.5 ps setup, +9.7 ps hold behind the tree on global-route parasitics; not signed off | W3 | open |
| Partition starting utilization | 52% | 51.98% | P1 | met |
| SLVT share | 32% or less per level and in total | partition 0.4%, top 28.7%, whole design 10.1% | U5 | met |
| Top channels | 12 um or less | 6.480 um at most (channel 2) | W3 | met |
| Top global route | no overflow | 19 gcell edges | W3 | open |
| Top detailed route | no violation | 0 after the first pass, 268 after the second; no open net | W3 | open |
| Static drop, partition | 0.5% | 0.39% | S3 | met |
| Static drop, top | 2.0% | not measured | S5 | open |
| Coverage, lines and branches | 90% each | top 99.5% and 99.0%, partition 98.9% and 98.2% | M3 | met |
| Mutants, all modules | 26 of 30 | partition 30, top 28 | M4 | met |
| Withdrawn SRAM shapes | none | none in either level's netlists, DEF and GDS | S3, U5 | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS | S3 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL | S5 | open |

The figures come from commit 1168452 for the partition's sign-off run (S3,
on the layout of run R8), commit 73c1ee9 for the mutant and coverage run M3,
commit 6089e1b for the top's placement (T20) and commit 8cac084 for the
top's first pass (U5) and its sign-off run (S5).

## Open items

Each open item but the last stands in signoff/pending with its figure:

- the top's global route ends with 19 gcell edges of overflow (run W3);
- the top's detailed route was clean after its first pass in W3, but the
  second pass put 268 violations back; the route stage with the pass made
  conditional has not been run again;
- the trial route's setup after repair is -116.4 ps (run W2) against the
  plan's gate of -20 ps, and -387.5 ps behind the clock tree (W3); the
  worst paths are the upper rows' responses through the fan-out of their
  port valid (design review F6), the far slots and the link FIFO words,
  and the core reset path to the partitions has no exception (F9);
- no sign-off run and no flat timing run were made on the second
  floorplan; the last are S5 and F1 on the first;
- mutant survivor 90 of the partition's draw and 12, 14, 99, 107 and 108
  of the top's are neither caught nor proved: 12 only moves the
  acknowledge by two cycles, which no rule of the interface manual bounds,
  and the others are read as equivalent, which is not proved
  (runs/M4_mutants.rst). Survivors 8, 101 and 104 of M3 are caught by the
  partition's own bench, and 97 and 100 are proved equivalent
  (`make proofs`).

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
