# Klangor-RNC

**Version 1.1**, signed off by the clean-checkout run C6 of commit f71247a
(doc/release_notes.rst). Release 1.0 is commit 3db26b5, whose design
(commit 057e490) run C3 signed off; it still builds from that commit.

Klangor-RNC is the remote tree-node cache of a Barnes-Hut tree-code
accelerator, on ASAP7 at 900 MHz. Four walker ports send 36-bit node
pointers and receive 256-bit nodes. Eight cache banks (`rnc_bank`, each with
four `fakeram7_64x28` tag macros and eight `fakeram7_128x64` data macros, 96
macros in all) hold remote nodes, and misses go to the node's home chip over
a 64-bit link. The design has two levels: the partition `rnc_bank`, hardened
once and placed eight times, and the top `rnc`.

![Routed top, run C6](doc/images/rnc_final.png)

The routed partition (run C6) is in doc/images/rnc_bank_final.png and the
placed top (run T20) in doc/images/rnc_placed.png; the pictures are written
by `make doc-pictures`.

**Status: both levels are signed off (SIGNOFF PASS) in run C6.** Run C6 is
`make signoff` from a clean checkout of commit f71247a with an empty build
folder (runs/C4_clean_checkout.rst). In it the partition `rnc_bank` passes
all 28 of its sign-off checks, and the top `rnc` all 29 of its checks,
among them slack in both modes at every corner, electrical, clocks,
crossings, routing, DRC, LVS, power, the static drop and the levels check.
The project's own checks and flat timing pass on the same build. One item of the statement of work stays open: the
top's global route ends with 16 gcell edges over the adjusted capacity
(below). The commits after f71247a change only documents, run records and
the text of the pending list.

## Targets and results

Each figure names its run (runs/runs.rst). C6 was built from commit
f71247a, B16 and P1 as their records say, M6 at 3ddc23f.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Hit throughput, workload | 3.0 nodes per cycle or more | 3.18 | bench, C6 | met |
| Hit latency without contention | 6 cycles or less | 6 | bench, C6 | met |
| Core clock, partition routed, every mode and corner | 0 or better | sign-off setup +32.6 ps, hold +8.3 ps, against the port budgets re-derived from the routed top | C6 | met |
| Core clock, top routed, every mode and corner | 0 or better | sign-off setup +32.1 ps (scan_in[5] in func; +49.9 ps between registers), hold +7.8 ps (42 of 42 items) | C6 | met |
| Flat timing across the levels, both modes and corners | 0 or better | +35.9 ps setup (func, slow), +6.3 ps hold (func, fast); one port group, fill_valid, at 814.4 ps outside against its new budget of 800 ps with +58.8 ps | C6 | met |
| Scan enable in shift mode | 0 or better | setup +2,745.8 ps to bank 7's pin at the slow corner, timed from the tester's 4,000 ps | C6 | met |
| Slew, capacitance, fanout, partition | Liberty's and the SDC's limits | 0 pins over; response pins 93.5 ps against 100 ps | C6 | met |
| Slew, capacitance, fanout, top | Liberty's limits | 0 pins over; worst slew 247.6 ps against 320 ps (C4: one pin at 324.5 ps) | C6 | met |
| Partition starting utilization | 52% | 52.23% (C3: 52.02%) on the frozen outline of 2,316 sites by 307 rows | C6 | met |
| SLVT share | 32% or less per level and in total | partition 2.9%, top 24.6%, whole design 8.8% | C6 | met |
| Top channels | 12 um or less | 6.480 um at most (channel 2) | C6 | met |
| Top global route | no overflow | 16 gcell edges over the adjusted capacity, each with free tracks; two attempts reached 10 at a cost in setup | C6, K2, K3 | open |
| Top detailed route | no violation, no open net | sign-off routing check: 0 violations, 0 of 57,472 nets open; the router's 270 markers all lie at the notch edge (link pins and two supply rails), which the final stage checks (C5: one V6 cut) | C6 | met |
| Static drop, partition | 0.5% | VDD 0.332%, VSS 0.411% | C6 | met |
| Static drop, top | 2.0% | VDD 1.413%, VSS 1.839% | C6 | met |
| Static drop share, both levels | 2.5% per rail | VDD 1.745%, VSS 2.250% | C6 | met |
| Top DRC | no class beyond a stock block's | passes (3 of 3 items, 456 of 2,278 windows drawn) | C6 | met |
| LVS, both levels | pass | passes (7 of 7 items each) | C6 | met |
| Hold buffers, top | off the setup-critical paths where not needed | the routed ECO took out 454 of the 900 hold buffers on paths within 150 ps of setup; none on the worst path (C3: nine, 208 ps) | C6, K1 | met |
| Coverage, lines and branches | 90% each | top 99.5% and 99.0%, partition 98.9% and 98.1% | C6 | met |
| Mutants, all modules | 26 of 30 | partition 30, top 28; top 99, 107 and 108 proved equivalent by `make proofs` | C6, M6 | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | C6 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | C6 | met |

## Open items

One item stands in signoff/pending with its figure:

- the top's first global route ends with 16 gcell edges over the adjusted
  capacity (15 in C3) at the walker strip's south end, where port 0's pins
  begin, in rows packed with port 0's response queue and output buffers.
  The router reports free tracks on every such edge, the detailed route
  ends with no open net, and sign-off's routing check passes. Two attempts
  (runs K2 and K3, runs/L_walker_corner_and_notch.rst) brought it to 10
  edges, but moved the tightest area elsewhere and cost setup, so neither
  was kept; a third was not run.

Also open, outside the sign-off command: the port valid's fan-out on the
response path (design review F6) meets timing only through the ECO's
repair. The flow's extraction reads the long nets faster than sign-off's,
because sign-off's extractor puts each segment's coupling at its far end
(runs/Q_correlation.rst); the routed ECO keeps a setup margin of 35 ps and
a slew aim of 200 ps for it, and `make rnc-correlation` measures the gap
on the last sign-off run. The repair after global routing still pads hold
on a clock estimate about twice the extracted delay; the routed ECO takes
out only the surplus buffers on setup-relevant paths (runs/K_hold_recovery.rst).

Two mutant survivors of the top stay (runs/M6_mutants.rst):

- top 12 acknowledges an invalidate two cycles early. The interface manual
  bounds that latency only from below and leaves the sweep order free; the
  bench's first-cycle invalidate case, in which every set is read on every
  port in the first cycle after an acknowledge and must miss, passes on the
  design and on the mutant, which changes only the latency.
- top 14 drops bank 6's sweep status early while every bank sweeps in step,
  and no output of the block shows one bank's status. The top-level proof
  that the eight banks sweep in step was not attempted.

Top mutants 99, 107 and 108, and partition mutants 90 and 97, are proved
equivalent by `make proofs`; the sign-off command does not read those
proofs and still lists them as survivors.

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
In run C6 `make signoff` ended with status 0 after 2 h 30 min (11:44 to 14:15). Its own checks gave:

| Check | Result in C6 |
|---|---|
| Scan shift, partition, 2 chains | pass; the cut chain fails as it must |
| No control output unknown after reset, partition | pass; the tied-off reset fails as it must |
| Scan shift, top, 8 chains through the banks | pass; the three faulty copies (a lock-up latch bypassed, one of the wrong phase, a synchronizer first stage moved ahead of a latch) fail as they must |
| No control output unknown after reset, top | pass |
| SLVT share | partition 2.9%, top 24.6%, whole design 8.8%: pass |
| Channel widths | 6.480 um at most: pass |
| Routing layers | partition M1 to M6, top M1 to M7: pass |
| Withdrawn SRAM shapes | none in either level's final netlist, DEF and GDS: pass |
| Static drop share, both levels | VDD 1.745%, VSS 2.250% against 2.5%: pass |
| Failure cases of the flat checks | the SLVT, channel, layer, drop and flat-timing checks each fail their bad input, as they must |
| Flat timing, all four sessions | pass: +35.9 ps setup (func, slow), +6.3 ps hold (func, fast) |

Runs C4 and C5, at earlier commits, failed the top's electrical check on
one pin and its routing check on one cut; the routed ECO's changes of
commits 72aa0b3 and f71247a closed them (runs/C4_clean_checkout.rst).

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
- doc/release_notes.rst: releases 1.1 and 1.0, their changes, sign-off results and open items
- runs/runs.rst: the run table and records
