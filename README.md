# Klangor-RNC

**Version 1.2**, signed off by the clean-checkout run C11 of commit 029b6eb
(doc/release_notes.rst). Release 1.1 is commit 6341e8f, signed off by run
C6 of commit f71247a, and release 1.0 is commit 3db26b5 (design 057e490,
run C3); both still build from their commits.

Klangor-RNC is the remote tree-node cache of a Barnes-Hut tree-code
accelerator, on ASAP7 at 900 MHz. Four walker ports send 36-bit node
pointers and receive 256-bit nodes. Eight cache banks (`rnc_bank`, each with
four `fakeram7_64x28` tag macros and eight `fakeram7_128x64` data macros, 96
macros in all) hold remote nodes, and misses go to the node's home chip over
a 64-bit link. The design has two levels: the partition `rnc_bank`, hardened
once and placed eight times, and the top `rnc`.

![Routed top, run C11](doc/images/rnc_final.png)

The routed partition (run C11) is in doc/images/rnc_bank_final.png and the
placed top (run T20) in doc/images/rnc_placed.png; the pictures are written
by `make doc-pictures`.

**Status: both levels are signed off (SIGNOFF PASS) in run C11.** Run C11 is
`make signoff` from a clean checkout of commit 029b6eb with an empty build
folder (runs/C7_clean_checkout.rst). In it the partition `rnc_bank` passes
all 28 of its sign-off checks, and the top `rnc` all 29 of its checks,
among them slack in both modes at every corner, electrical, clocks,
crossings, routing, DRC, LVS, power, the static drop and the levels check.
The project's own checks and flat timing pass on the same build, and
`signoff run --release` passed on both levels after it ended. The top's
power on the workload is 264.7 mW, 37 % below release 1.1's 420.5 mW,
because each SRAM's clock now runs only in the cycles that access its
group. The commits after 029b6eb change only documents, run records and
the recorded sign-off figures.

## Targets and results

Each figure names its run (runs/runs.rst). C11 was built from commit
029b6eb, C6 (release 1.1) from f71247a, the other runs as their records
say. All power figures rest on the SRAMs' abstract views and the
specification's SRAM figures, so they are estimates: a real SRAM's view may
charge a disabled cycle less, so the gates would save less on it.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Top power on the workload, typical corner | 315.4 mW or less (25 % below release 1.1) | 264.7 mW (C6: 420.5 mW), of which 245.7 mW in the eight partitions at 30.72 mW each; 92.5 pJ per returned node (C6: 146.9 pJ) | C11 | met |
| Hit throughput, workload | 3.0 nodes per cycle or more | 3.18 | bench, C11 | met |
| Hit latency without contention | 6 cycles or less | 6 | bench, C11 | met |
| Core clock, partition routed, every mode and corner | 0 or better | sign-off setup +13.7 ps, hold +3.4 ps, against the port budgets re-derived from the routed top of C7 | C11 | met |
| Core clock, top routed, every mode and corner | 0 or better | sign-off setup +29.6 ps, hold +8.6 ps (42 of 42 items) | C11 | met |
| Flat timing across the levels, both modes and corners | 0 or better | pass: +42.0 ps setup (func, slow), +8.2 ps hold (func, fast); pin by pin the top takes 0.6 to 12.2 ps more than the partition's budget on four output groups (response valids 880.0 ps against 870, response data 827.2 against 815, miss requests 820.6 against 820, fill ready 796.4 against 785), each with 53.7 ps or more of flat slack | C11 | met; budgets open |
| Routed ECO's margins | setup 35 ps, hold 5 ps in the flow | final setup +39.9 ps, hold +8.8 ps | C11 | met |
| Slew, capacitance, fanout, both levels | Liberty's and the SDC's limits | 0 pins over in either level (13 of 13 items each) | C11 | met |
| Partition starting utilization | 52% | 52.09% on the frozen outline of 2,316 sites by 307 rows (C6: 52.23%) | C11 | met |
| SLVT share | 32% or less per level and in total | partition 7.0%, top 2.4% (C6: 24.6%), whole design 5.8% | C11 | met |
| Top channels | 12 um or less | 6.480 um at most (channel 2) | C11 | met |
| Top global route | no overflow | 0 gcell edges over the adjusted capacity (C6: 16; C8: 36); the walker strip's south end is still the tightest area, at 119 % | C11 | met |
| Top detailed route | no violation, no open net | sign-off routing check: 0 violations, 0 open nets; the router's 270 markers all lie at the notch edge (link pins and two supply rails), which the final stage checks | C11 | met |
| Static drop, partition | 0.5% | VDD 0.265%, VSS 0.317% | C11 | met |
| Static drop, top | 2.0% | VDD 0.869%, VSS 1.132% | C11 | met |
| Static drop share, both levels | 2.5% per rail, SRAMs at the specification's full-rate figures | VDD 1.135%, VSS 1.449% (C6: 1.745%, 2.250%) | C11 | met |
| Top DRC | no class beyond a stock block's | passes (3 of 3 items) | C11 | met |
| LVS, both levels | pass | passes (7 of 7 items each) | C11 | met |
| Hold buffers | each one needed at sign-off's fast corner | top: 2,143 (C6: 2,813), each failing the ECO's test of 15 ps over its delay; partition: 2,908, of which 782 could be taken out together and keep the 10 ps margin | C11 | open (partition) |
| Coverage, lines and branches | 90% each | top 99.5% and 99.0%, partition 98.9% and 98.1% | C11 | met |
| Mutants, all modules | 26 of 30 | partition 30, top 28; top 99, 107 and 108 proved equivalent by `make proofs`, top 14 proved on the bank only | C11, M7 | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks; release run PASS, 29 checks, record compared | C11 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release run PASS, 30 checks, record compared | C11 | met |

## Open items

Nothing stands in signoff/pending. Open outside the sign-off command:

- 782 of the partition's 2,908 hold buffers could be taken out together at
  the fast corner and keep the hold margin, 516 of them on scan links and
  151 on the SRAMs' inputs (runs/J_hold_estimate.rst). The partition takes
  out only those that the estimate after global routing shows with 10 ps to
  spare; a recovery on the routed partition, as the top's ECO does, was not
  built.
- The partition's port budgets were derived from the routed top of C7, and
  C11's top, with a deeper clock tree, takes 0.6 to 12.2 ps more than them
  on four output groups, each with 53.7 ps or more of flat slack
  (runs/B_port_budgets.rst, section 8); they were not derived again.
- The SRAM clocks of a row bank run on every request, hit or miss, because
  the gates take their enables from registers; gating each row bank on the
  hit would save about 3.9 mW a partition (design review, finding G1).
- Register groups without a clock gate (the partition's pseudo-LRU, replay
  queue and own-slot FIFO among them) and the clock trees were measured
  but not changed; together they could give about 4 mW
  (runs/P_power_by_class.rst, section 5).
- The walker strip's south end stays the tightest area of the top's global
  route at 119 %: C8 and the trial T21, with the same settings but another
  placement, ended with 36 and 27 edges over.
- The port valid's fan-out on the response path (design review F6) meets
  timing only through the ECO's repair. The flow's extraction reads the
  long nets faster than sign-off's (runs/Q_correlation.rst); the routed ECO
  keeps a setup margin of 35 ps and a slew aim of 200 ps for it.

Two mutant survivors of the top stay (runs/M6_mutants.rst,
runs/M7_mutants.rst):

- top 12 acknowledges an invalidate two cycles early. The interface manual
  bounds that latency only from below and leaves the sweep order free; the
  bench's first-cycle invalidate case passes on the design and on the
  mutant, which changes only the latency.
- top 14 drops bank 6's sweep status early while every bank sweeps in step,
  and no output of the block shows one bank's status. The bank's step of its
  proof is done (`make proofs`); the top's step, that the eight banks sweep
  in step, was not attempted, since it needs the whole top in one induction.

Top mutants 99, 107 and 108, and partition mutants 90 and 97, are proved
equivalent by `make proofs`; the sign-off command does not read those
proofs and still lists them as survivors.

The block also relies on one condition of use that it cannot check itself:
every walker port must take its responses within a bounded time, whatever
the other ports do (interface manual, section 7.8). The rule binds the
walker cluster and not the block, so it is stated in the integration
notes (section 11.1) rather than listed as open.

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
In run C11 `make signoff` ended with status 0 after 1 h 15 min (18:29 to 19:44). Its own checks gave:

| Check | Result in C11 |
|---|---|
| Scan shift, partition, 2 chains | pass; the cut chain fails as it must |
| No control output unknown after reset, partition | pass; the tied-off reset fails as it must |
| Scan shift, top, 8 chains through the banks | pass; the three faulty copies (a lock-up latch bypassed, one of the wrong phase, a synchronizer first stage moved ahead of a latch) fail as they must |
| No control output unknown after reset, top | pass |
| SLVT share | partition 7.0%, top 2.4%, whole design 5.8%: pass |
| Channel widths | 6.480 um at most: pass |
| Routing layers | partition M1 to M6, top M1 to M7: pass |
| Withdrawn SRAM shapes | none in either level's final netlist, DEF and GDS: pass |
| Static drop share, both levels | VDD 1.135%, VSS 1.449% against 2.5%: pass |
| Failure cases of the flat checks | the SLVT, channel, layer, drop, flat-timing and port-budget checks each fail their bad input, as they must |
| Flat timing, all four sessions | pass: +42.0 ps setup (func, slow), +8.2 ps hold (func, fast); pin by pin the top takes 0.6 to 12.2 ps more than the partition's budget on four output groups (response valids 880.0 ps against 870, response data 827.2 against 815, miss requests 820.6 against 820, fill ready 796.4 against 785), each with 53.7 ps or more of flat slack |

Runs C7 to C10, at earlier commits of this release, are recorded in
runs/C7_clean_checkout.rst with what stopped each.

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
- doc/release_notes.rst: releases 1.2, 1.1 and 1.0, their changes, sign-off results and open items
- runs/runs.rst: the run table and records
