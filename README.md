# Klangor-RNC

Klangor-RNC is the remote tree-node cache of a Barnes-Hut tree-code
accelerator, on ASAP7 at 900 MHz. Four walker ports send 36-bit node
pointers and receive 256-bit nodes. Eight cache banks (`rnc_bank`, each with
four `fakeram7_64x28` tag macros and eight `fakeram7_128x64` data macros, 96
macros in all) hold remote nodes, and misses go to the node's home chip over
a 64-bit link. The design has two levels: the partition `rnc_bank`, hardened
once and placed eight times, and the top `rnc`.

![Routed partition rnc_bank, run R8](doc/images/rnc_bank_final.png)

The placed top (run T20) is in doc/images/rnc_placed.png; both pictures are
written by `make doc-pictures`.

**Status: not signed off.** The RTL, testbench, constraints and both
levels' placement exist, and both levels' placed timing meets its target.
The partition has reached GDS, and its whole sign-off run was open on its
mutant score alone (run S2), which the later testbench meets (run M2).
The top's global route still overflows, and the top has no clock tree,
routing or sign-off run yet.

## Targets and results

Each figure names its run (runs/runs.rst) and the commit it was measured at.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Hit throughput, workload | 3.0 nodes per cycle or more | 3.18 | bench, run S2 | met |
| Hit latency without contention | 6 cycles or less | 6 | bench, run S2 | met |
| Core clock, partition placed, slow corner | -55 ps or better | +168.1 ps | P1 | met |
| Core clock, partition routed, every mode and corner | 0 or better | +118.0 ps setup, +8.7 ps hold | S2 | met |
| Core clock, top placed, slow corner | -55 ps or better | +55.7 ps | T20 | met |
| Partition starting utilization | 52% | 51.98% | P1 | met |
| SLVT share | 32% or less | partition 0.0%, top 9.1% | P1, T20 | met |
| Top channels | 12 um or less | 11.880 um rows, 11.664 um columns | T20 | met |
| Top global route | no overflow | 9.4% of the die over capacity, after three series of attempts | T20 | open |
| Static drop, partition | 0.5% | 0.39% | S2 | met |
| Withdrawn SRAM shapes | none | none in the partition's netlists, DEF and GDS | S2 | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF OPEN in S2 on mutants alone (23 of 30); the later bench catches 29 of 30 (M2), and no whole run has been repeated since | S2, M2 | open |
| Sign-off, top | SIGNOFF PASS | not run | none | open |

The figures come from commit 6089e1b for the top's runs (T20), commit
986be4d for the partition's layout and sign-off run (R8, S2) and commit
cc57851 for the mutant run M2; runs/runs.rst has each run's record.

## Open items

Each open item stands in signoff/pending with its figure:

- the top's global route overflows on 9.4% of the die (run T20), after
  three series of attempts; the row crossings stay in the channels while M7
  over the columns has room, and the cause is not found yet;
- the top has no clock tree, routing, GDS or sign-off run, and its own
  flops are not yet on the scan chains;
- the first flat timing (run F1) misses setup by 8.7 ps and hold by
  32.5 ps on the placed top, before the top's clock tree and hold repair;
- the rule that every walker port takes its responses within bounded time
  (interface manual, section 7.8) rests on the walker cluster;
- the RTL is not frozen, and coverage joins CI at the freeze.

## Build and test

The README's test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design and bench checks on both
levels, the partition's flow through placement with its gates, the
equivalence check of the placed partition, the early sign-off of both
levels, the project's own checks and their failure cases, and the mutants.
`make model` runs the two Murphi protocol models (outside CI), and
`make signoff` is to rebuild both levels to GDS and sign them off.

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
