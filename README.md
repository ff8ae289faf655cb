# Klangor-RNC

**Version 1.4, not signed off as a whole**: both levels pass sign-off (SIGNOFF PASS) in run C18,
`make signoff` from a clean checkout of commit 836c0b9 with an empty build
folder, and `signoff run --release` passed on both levels at commit
d87087e on C18's build. Its `make signoff` exited 2 on the
project's own check of the `core_clk` insertion at the top's port
registers, 462.0 ps against the bound of 456.8 ps that the partition's
shallower tree now gives (signoff/pending), and on the flat checks'
self-test, whose bad-input generator is mended since (commit 130f10b).
Version 1.4 is therefore not declared a release. It keeps the miss-table
generation across a core reset and so mends version 1.3's old fill after
core resets (doc/release_notes.rst, section 1). Release 1.2 is commit
7b71acd, signed off by run C11 of commit 029b6eb; release 1.1 is commit
6341e8f (design f71247a, run C6), and release 1.0 is commit 3db26b5
(design 057e490, run C3); each still builds from its commit. Version 1.3
(run C16, commit d136726) was not declared a release.

Klangor-RNC is the remote tree-node cache of a Barnes-Hut tree-code
accelerator, on ASAP7 at 900 MHz. Four walker ports send 36-bit node
pointers and receive 256-bit nodes. Eight cache banks (`rnc_bank`, each with
four `fakeram7_64x28` tag macros and eight `fakeram7_128x64` data macros, 96
macros in all) hold remote nodes, and misses go to the node's home chip over
a 64-bit link. The design has two levels: the partition `rnc_bank`, hardened
once and placed eight times, and the top `rnc`.

![Routed top, run C18](doc/images/rnc_final.png)

The routed partition (run C18) is in doc/images/rnc_bank_final.png and the
placed top (run T20) in doc/images/rnc_placed.png; the pictures are written
by `make doc-pictures`.

**Status: both levels pass sign-off (SIGNOFF PASS) in run C18; the project's insertion check does not.** Run C18
is `make signoff` from a clean checkout of commit 836c0b9 with an empty
build folder (runs/C17_generation_keep.rst, section 3). In it the
partition `rnc_bank` passes all 28 of its sign-off checks and the top
`rnc` all 29. Every own check of the project passes there, the port-budget check
among them, except two. The insertion check reads 462.0 ps against 456.8
ps (listed in signoff/pending and under open items). The flat checks'
self-test could not make its bad SPEF, because the new partition's tree
has no net `clknet_0_core_clk`; with the generator mended (130f10b) it
passes on C18's build. `make signoff` exited 2. `signoff run --release` passed on both levels
(29 and 30 checks, record compared), run on C18's build at commit
d87087e, whose changes after 836c0b9 touch no input of the layout: the
sequence testbench's case `generation_restart`, the sign-off
configurations' extra benches, a proof's time limit, documents and the
recorded figures. The commits after d87087e change documents, run
records and pictures, and the flat self-test's bad-input generator
(130f10b).

## Targets and results

Each figure names its run (runs/runs.rst). C18 was built from commit
836c0b9, C16 from d136726, C15 from 5c76d10, C11 (release 1.2) from 029b6eb, the other runs
as their records say. All power figures rest on the SRAMs' abstract views and the
specification's SRAM figures, and the timing of every path through an SRAM
rests on its typical-only view derated by 10 % (specification, sections 8.1
and 8.2), so both are estimates. The rows that hold them say so in the last
column.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| `core_clk` insertion at the top's port registers, slow corner | the lower of 477.7 ps and 110 % of the least that the floorplan allows, which follows the partition's own insertion (specification, section 6.5) | 424.4 ps at sign-off (C16: 427.9 ps; C11: 592.1 ps); the project's check reads 462.0 ps on the flow's extraction with the late derate, over the bound of 456.8 ps that the partition's 193.7 ps gives (C16: 463.5 ps against 467.0 ps) | C18 | open |
| Top power on the workload, typical corner | 264.7 mW or less (release 1.2) | 261.4 mW, of which 242.4 mW in the eight partitions at 30.30 mW each (C16: 261.2 mW) | C18 | met, estimate |
| Hit throughput, workload | 3.0 nodes per cycle or more | 3.18 | bench, C18 | met |
| Hit latency without contention | 6 cycles or less | 6 | bench, C18 | met |
| Core clock, partition routed, every mode and corner | 0 or better | sign-off setup +7.6 ps, hold +1.5 ps (C16: +21.0 ps, +3.0 ps) | C18 | met, SRAM paths estimated |
| Core clock, top routed, every mode and corner | 0 or better | sign-off setup +20.2 ps, hold +9.4 ps (42 of 42 items; C16: +40.2 ps, +9.6 ps) | C18 | met, SRAM paths estimated |
| Flat timing across the levels, both modes and corners | 0 or better | all four sessions pass: worst setup +17.8 ps (func, slow), worst hold +9.4 ps (func and shift, fast), no violation (C16: +63.1 ps, +9.1 ps) | C18 | met, SRAM paths estimated |
| Routed ECO's margins | setup 35 ps, hold 5 ps in the flow | final setup +32.8 ps, 2.2 ps under the margin, hold +8.6 ps; sign-off reads setup 12.6 ps lower, +20.2 ps | C18 | setup margin missed, sign-off met |
| Slew, capacitance, fanout, both levels | Liberty's and the SDC's limits | 0 pins over in either level (13 of 13 items each) | C18 | met |
| Clock slew at every clock pin | 60 ps at the typical corner | top 22.6 ps, partition 29.3 ps | C18 | met |
| Partition starting utilization | 52% | 51.89% on the frozen outline of 2,316 sites by 307 rows, by the floorplan check (C16: 51.90% by the same check) | C18 | met |
| SLVT share | 32% or less per level and in total | partition 7.5%, top 4.5%, whole design 6.7% (C16: 9.1%, 3.4%, 7.5%) | C18 | met |
| Top channels | 12 um or less | 6.480 um at most (channel 2) | C18 | met |
| Top global route | no overflow | 10 gcell edges over the adjusted capacity, one track each, all near the south edge between x 59 and 141 um and y 30 and 55 um (C16: 7, at channel 2's east end in the notch strip) | C18 | open |
| Top detailed route | no violation, no open net | sign-off routing check: 0 violations, 0 open nets; the router's 268 markers all lie at the notch edge, which the final stage checks | C18 | met |
| Static drop, partition | 0.5% | 0.227 % | C18 | met |
| Static drop, top | 2.0% | 1.116 % | C18 | met |
| Static drop share, both levels | 2.5% per rail | VDD 1.074%, VSS 1.343% (C16: 1.080%, 1.377%) | C18 | met |
| Top DRC | no class beyond a stock block's | passes (3 of 3 items) | C18 | met |
| LVS, both levels | pass | passes (7 of 7 items each) | C18 | met |
| Hold buffers | each one needed at sign-off's fast corner | top: 2,022 instances named as hold buffers in C18's final DEF, each failing the routed ECO's test (C16: 1,902); the flow put in 4,712 before the ECO and the ECO took 3,033 out (runs/C17_generation_keep.rst, section 2); partition: the routed hold ECO as in C16 (2,191 in C16, not counted again in C18) | C18, C16 | met |
| Partition port budgets | the top within every group's budget | release 1.2's budgets (B17) kept, since B18 raised the partition's insertion and power (runs/B_port_budgets.rst, section 10); C18's top takes more than B17 on the configuration inputs (755.2 against 750 ps, flat slack 90.3 ps), the response valids (902.4 against 870, 42.6 ps), the response data (903.6 against 815, 44.1 ps) and the hub outputs (822.0 against 805, 89.5 ps); the port-budget check passes at both corners | C18, C12 | open |
| Coverage, lines and branches | 90% each | top 99.5% and 99.0%, partition 98.9% and 98.1% | C18 | met |
| Mutants, all modules | 26 of 30 | make signoff: partition 29 and top 28; release runs: partition 28 (own bench alone; survivors 8 and 19, and 90, 98, 101 and 104 among the control draw), top 28 (survivors 14 and 16, and 98, 99, 105 and 106 among the control draw, as in make signoff); top 98, 99, 105 and 106 proved equivalent by `make proofs`, top 16 proved on the bank only, top 14 open; partition 90 proved equivalent, partition 98 proved only under the partition bench's drive and not equivalent at the top, partition 19 caught by the sequence testbench's `generation_restart` but not by the own bench that the release reads | C18 | met |
| Top outline | the L of the statement of work: the 664.2 um by 332.1 um rectangle without its northeast quarter (integration notes, section 2) | the final DEF's die area has exactly the six corners (own check; sign-off's goal reads the box's area, 220,581 um2) | C16 | met |
| Reset and configuration sequences | every accepted walk answered, with the current tree's node (interface manual 2.2, specification 4.2); the ports closed while a register-1 write waits (interface manual 6.6); generations kept across a core reset and restarted by a reset of both (specification 4.2) | all five cases of the sequence testbench pass in both simulators: router-held configuration flits across two core resets, the port closure (five cycles after the flit), an old fill after two core resets with the epoch back (`stale_fill`) and one after a held register-0 repeat (`held_repeat`), both dropped, and every entry of a bank continuing after a core reset and at 1 after a reset of both (`generation_restart`) | sequence testbench, commit 38b089c (tb/sequence.rst) | met |
| Round-robin grant at a bank | a bank grants the ports' eligible candidates round-robin, starting after the last port granted (interface manual 6.3 and 6.7) | the case `round_robin` of the sequence testbench passes in both simulators: after each port alone, the hits of all four ports presented at one edge return in the rotation that starts after it, 6 to 9 cycles after their acceptance | sequence testbench, commit 1d31731 (tb/sequence.rst) | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks; release run PASS, 29 checks, record compared | C18 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release run PASS, 30 checks, record compared | C18 | met |

## Open items

signoff/pending lists the top's global route and the `core_clk` insertion
at the top's port registers.
Open outside the sign-off command:

- The partition's port budgets stay those of release 1.2 (B17). Budgets
  derived from trial D8's routed top (B18) were closed in run C12, but the
  tighter output budgets upsized the partition's output flops (+0.15 mW a
  partition, 1.2 mW at the top) and its tree came out 23 ps deeper, which
  took the top's port registers to 463.1 ps on the project's check and the
  top to 266.3 mW, over two targets of the release
  (runs/B_port_budgets.rst, section 10). In C18 the port-budget check passes at both corners, its sweep
  measuring output pins again from their worst paths (flow/flat README,
  section 2.5). C18's top takes more than B17 on the configuration
  inputs (755.2 against 750 ps on `cfg_resend`, which now passes the
  top's keep gate, flat slack 90.3 ps), the response valids (902.4
  against 870 ps, 42.6 ps), the response data (903.6 against 815 ps, 44.1
  ps) and the hub outputs (822.0 against 805 ps, 89.5 ps).
- The top's global route ends with 10 gcell edges over in C18, one track
  each, all near the south edge between x 59 and 141 um and y 30 and 55 um
  (C16: 7, at channel 2's east end in the notch strip, where the fill and
  miss buses turn; runs K3, N6 to N9). The shift was not analysed. The
  detailed route and sign-off's routing check are clean.
- The clock balance reads the slow corner alone. At the fast corner the
  walker strip's registers come about 35 ps before the partitions' flops,
  because the delay cells shrink more than the trunk's wire (design review,
  finding T3); flat timing carries it (C16: +9.1 ps hold at the fast corner).
- The top's hold buffers did not fall with the shallower tree: 2,183 in
  C15 against 2,143 in C11, 1,857 of them on the walker inputs, which get
  no common-path credit at sign-off (runs/J_hold_estimate.rst, section 6).
  C18's final DEF holds 2,022 instances that the repair named as hold
  buffers (C16: 1,902), counted by name and not classified by path. In
  C18 the flow put in 4,712 before the routed ECO, which took 3,033 out
  again (C16: 190 of 1,798); why the flow's estimate before routing
  overshoots this much was not analysed (runs/C17_generation_keep.rst,
  section 2).
- The top's routed ECO ends 2.2 ps under its 35 ps setup margin in C18
  (+32.8 ps), and sign-off reads +20.2 ps. The partition's setup slack
  fell from +21.0 ps in C16 to +7.6 ps with the generation change, and its
  hold slack from +3.0 to +1.5 ps; the paths were not compared.
- The partition's register gates deepen its own tree, 193.7 ps at the
  slow corner in C18 (C16: 202.9 ps; 187.5 ps without them), which the
  top's registers follow; the specification's insertion bound follows the
  partition (456.8 ps with C18's, 467.0 ps with C16's). Sign-off's 424.4
  ps meets it, and the project's check, 462.0 ps, does not: the top's
  port registers came 1.5 ps earlier than in C16 while the bound fell by
  10.2 ps (signoff/pending). No attempt on it was made in this version.
- The project's insertion check reads the flow's extraction with the late
  derate, 37.6 ps above sign-off's figure on C18's build.
- The SRAM clocks of a row bank run on every request, hit or miss; gating
  each row bank on the hit would save about 3.9 mW a partition (design
  review, finding G1).
- The integration notes' scan-chain figures are those of run C11.
- Partition mutant 98 (97 in version 1.3's draw) adds one to entry 6's generation on a resend in the first cycle of
  a reset. `make proofs` proves it equivalent only where `cfg_resend` is
  low after a reset's first cycle, as the partition's testbench drives it.
  The top holds `cfg_resend` high through a core reset alone, and there
  the mutant is not equivalent (the proof's run `mutant_generation_held`
  finds the difference). The testbenches accept any generation from 1 to
  1 + 2n past the last after n resets, and the sequence testbench's
  `generation_restart` allows one to three past after a core reset, so
  none of them catches it (tests/proofs/README.rst).
- Partition mutant 19 (entry 9's reset write of its generation landing on
  entry 11, so entry 9 never restarts) is caught by the sequence
  testbench's `generation_restart`, which the partition's sign-off runs as
  an extra bench. The release run reads the partition's own bench alone,
  which lets it and mutants 8, 101 and 104 through (28 of 30, control 16
  of 20, both above their limits). Those three are caught by the top's
  testbench through the level above, which the make signoff run counts.
- The link messages model runs in 298 s of its 300 s budget on a loaded
  machine since it keeps the generation, and L7's own path (walks before
  the acknowledge with a link reset) is checked only at a smaller size
  outside `make model` (protocol models, section 5). The reference model
  has no resend on a register-0 write that changes the chip ID or epoch.

Two mutant survivors of the top stay (runs/M6_mutants.rst,
runs/M7_mutants.rst):

- top 14 (12 in release 1.2's draw) acknowledges an invalidate two cycles early. The interface manual
  bounds that latency only from below and leaves the sweep order free; the
  bench's first-cycle invalidate case passes on the design and on the
  mutant, which changes only the latency.
- top 16 (14 in release 1.2's draw) drops bank 6's sweep status early while every bank sweeps in step,
  and no output of the block shows one bank's status. The bank's step of its
  proof is done (`make proofs`); the top's step, that the eight banks sweep
  in step, was not attempted, since it needs the whole top in one induction.

Top mutants 98, 99, 105 and 106 (99, 100, 107 and 108 in release 1.2's
draw), and partition mutant 90, are proved equivalent by `make proofs`,
and partition mutant 98 only at the partition (see above). The sign-off command does not
read those proofs and still lists them as survivors.

The block also relies on two conditions of use that it cannot check
itself. Every walker port must take its responses within a bounded time,
whatever the other ports do (interface manual, section 7.8), and no fill
for the block may be in the network when the core and link resets
overlap, since that restarts the miss-table generations (interface
manual, section 7.5). The rules bind the walker cluster and the chip, not
the block, so they are stated in the integration notes (sections 11.1 and
11.3) rather than listed as open.


## Build and test

The README's test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and coverage checks on
both levels, the partition's flow through placement with its gates, the
equivalence check of the placed partition, the top's floorplan and placement
on the provisional partition views with the check of its notched outline,
the early sign-off of both levels, the project's own checks and their
failure cases, and the mutants.
`make bench-sequence` runs the six directed cases of the sequence
testbench in both simulators, five of resets and configuration writes and
one of the round-robin grant at a bank (tb/sequence.rst), and CI runs all
six. `make model` runs the two Murphi protocol models
(outside CI).

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on the partition and then on the top, one whole run at a
time, and then the project's own checks: the scan-shift simulation through
every chain of both levels, the four-state reset simulation, the SLVT
share, the channel widths, the routing layers, the static drop share, the
withdrawn-shape check, the top's outline and flat timing (`make checks`,
`make check-outline-rnc`, `make flat`).
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv from its runs. The top's
own checks run even when its sign-off fails, and the target then fails.
Run C18's `make signoff` ran every step and exited 2, on the insertion check and
on the flat checks' self-test. Its own checks gave:

| Check | Result in C18 |
|---|---|
| Scan shift, partition, 2 chains | pass; the cut chain fails as it must |
| No control output unknown after reset, partition | pass; the tied-off reset fails as it must |
| Scan shift, top, 8 chains through the banks | pass; the bypassed and the mistimed lock-up latch and the first stage moved to a chain's end each fail as they must |
| No control output unknown after reset, top | pass |
| Top outline | the final DEF's six corners as expected: pass |
| SLVT share | partition 7.5%, top 4.5%, whole design 6.7%: pass |
| Channel widths | 6.480 um at most: pass |
| Routing layers | partition M1 to M6, top M1 to M7: pass |
| Withdrawn SRAM shapes | none in either level's final netlist, DEF and GDS: pass |
| Static drop share, both levels | VDD 1.074%, VSS 1.343% against 2.5%: pass |
| Failure cases of the flat checks | the SLVT, channel, layer and drop checks each fail their bad input; the flat-timing case could not be made in C18 (no `clknet_0_core_clk` in the new partition's SPEF), so the self-test failed; with the generator mended (130f10b) it was run again on C18's build, and every case failed as it must, as do the port-budget check's four bad inputs |
| Flat timing, all four sessions | pass: worst setup +17.8 ps (func, slow), worst hold +9.4 ps (func and shift, fast) |
| Port budgets | pass at both corners; at the fast corner the sweep and the worst paths agree (fill outputs 417.6 ps on `u_bank0/fill_ready`) |
| `core_clk` insertion at the port registers | fail: 462.0 ps on the flow's extraction with the late derate, against the bound of 456.8 ps from the partition's 193.7 ps; it stops on a limit of 1 ps as it must (sign-off's own figure: 424.4 ps) |

Run C17, at the generation change alone, stopped in the top's routed ECO
and is recorded with C18 in runs/C17_generation_keep.rst.
Runs C12 to C16 of version 1.3 are recorded in
runs/C12_clean_checkout.rst with what stopped each, and runs C7 to C11 of
release 1.2 in runs/C7_clean_checkout.rst.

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
- doc/release_notes.rst: version 1.4, version 1.3 and releases 1.2, 1.1 and 1.0, their changes, sign-off results and open items
- runs/runs.rst: the run table and records
