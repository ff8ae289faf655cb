# Klangor-RNC

**Version 1.3, not signed off as a whole**: both levels pass sign-off
(SIGNOFF PASS) in run C16, `make signoff` from a clean checkout of design
commit d136726 with an empty build folder, and `signoff run --release`
passed on both levels. Every own check of the project passed there but the
port-budget check, which fails on its comparison at the fast corner, so
the run exited 2 and version 1.3 is not declared a release
(signoff/pending, doc/release_notes.rst). Commit 0ff865f, after C16, keeps
the miss-table generation across a core reset and so mends version 1.3's
old fill after core resets. It is the change of version 1.4, which has not
been through `make signoff` (doc/release_notes.rst, section 1). Release
1.2 is commit 7b71acd, signed off by run C11 of commit 029b6eb; release
1.1 is commit 6341e8f (design f71247a, run C6), and release 1.0 is commit
3db26b5 (design 057e490, run C3); each still builds from its commit.

Klangor-RNC is the remote tree-node cache of a Barnes-Hut tree-code
accelerator, on ASAP7 at 900 MHz. Four walker ports send 36-bit node
pointers and receive 256-bit nodes. Eight cache banks (`rnc_bank`, each with
four `fakeram7_64x28` tag macros and eight `fakeram7_128x64` data macros, 96
macros in all) hold remote nodes, and misses go to the node's home chip over
a 64-bit link. The design has two levels: the partition `rnc_bank`, hardened
once and placed eight times, and the top `rnc`.

![Routed top, run C16](doc/images/rnc_final.png)

The routed partition (run C16) is in doc/images/rnc_bank_final.png and the
placed top (run T20) in doc/images/rnc_placed.png; the pictures are written
by `make doc-pictures`.

**Status: both levels pass sign-off (SIGNOFF PASS) in run C16; the port-budget check does not.** Run C16 is
`make signoff` from a clean checkout of commit d136726 with an empty build
folder (runs/C12_clean_checkout.rst, section 5). In it the partition
`rnc_bank` passes all 28 of its sign-off checks and the top `rnc` all 29,
and every own check of the project that `make signoff` runs passes, the
top's outline check among them, except the port-budget check, which fails
on its fast-corner comparison (listed in signoff/pending and under open
items), so `make signoff` exited 2. `signoff run
--release` passed on both levels (29 and 30 checks, record compared). C16
carries the configuration fixes of runs/V_reset_sequences.rst and built
the same final DEFs as the trial V1 of that change. The commits after
d136726 change only documents, run records, pictures and the recorded
sign-off figures, except two: 94f69a7 lets the top's and the partition's
testbenches accept a generation that continues across core resets, and
0ff865f keeps the generation in the miss table. The sign-off figures below
are C16's and do not include them.

## Targets and results

Each figure names its run (runs/runs.rst). C16 was built from commit
d136726, C15 from 5c76d10, C11 (release 1.2) from 029b6eb, the other runs
as their records say. All power figures rest on the SRAMs' abstract views and the
specification's SRAM figures, and the timing of every path through an SRAM
rests on its typical-only view derated by 10 % (specification, sections 8.1
and 8.2), so both are estimates. The rows that hold them say so in the last
column.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| `core_clk` insertion at the top's port registers, slow corner | the lower of 477.7 ps and 110 % of the least that the floorplan allows: 450.0 ps with release 1.2's partition, 467.0 ps with this release's (specification, section 6.5) | 427.9 ps at sign-off (C11: 592.1 ps); the project's check reads 463.5 ps on the flow's extraction with the late derate | C16 | met |
| Top power on the workload, typical corner | 264.7 mW or less (release 1.2) | 261.2 mW, of which 242.4 mW in the eight partitions at 30.31 mW each | C16 | met, estimate |
| Hit throughput, workload | 3.0 nodes per cycle or more | 3.18 | bench, C16 | met |
| Hit latency without contention | 6 cycles or less | 6 | bench, C16 | met |
| Core clock, partition routed, every mode and corner | 0 or better | sign-off setup +21.0 ps, hold +3.0 ps | C16 | met, SRAM paths estimated |
| Core clock, top routed, every mode and corner | 0 or better | sign-off setup +40.2 ps, hold +9.6 ps (42 of 42 items) | C16 | met, SRAM paths estimated |
| Flat timing across the levels, both modes and corners | 0 or better | all four sessions pass: worst setup +63.1 ps (func, slow), worst hold +9.1 ps (func and shift, fast), no violation | C16 | met, SRAM paths estimated |
| Routed ECO's margins | setup 35 ps, hold 5 ps in the flow | final setup +59.0 ps, hold +9.6 ps | C16 | met, SRAM paths estimated |
| Slew, capacitance, fanout, both levels | Liberty's and the SDC's limits | 0 pins over in either level (13 of 13 items each) | C16 | met |
| Clock slew at every clock pin | 60 ps at the typical corner | top 28.5 ps, partition 28.0 ps | C16 | met |
| Partition starting utilization | 52% | 52.09% on the frozen outline of 2,316 sites by 307 rows | C16 | met |
| SLVT share | 32% or less per level and in total | partition 9.1%, top 3.4%, whole design 7.5% | C16 | met |
| Top channels | 12 um or less | 6.480 um at most (channel 2) | C16 | met |
| Top global route | no overflow | 7 gcell edges over the adjusted capacity (C15: 10), tightest at channel 2's east end in the notch strip (116%); the walker strip's south end is no longer the tightest area in any trial since its fix (runs N5 to N10, D6 to D9, C12 to C16) | C16 | open |
| Top detailed route | no violation, no open net | sign-off routing check: 0 violations, 0 open nets; the router's 268 markers all lie at the notch edge, which the final stage checks | C16 | met |
| Static drop, partition | 0.5% | 0.261 % | C16 | met |
| Static drop, top | 2.0% | 1.116 % | C16 | met |
| Static drop share, both levels | 2.5% per rail | VDD 1.080%, VSS 1.377% (C11: 1.135%, 1.449%) | C16 | met |
| Top DRC | no class beyond a stock block's | passes (3 of 3 items) | C16 | met |
| LVS, both levels | pass | passes (7 of 7 items each) | C16 | met |
| Hold buffers | each one needed at sign-off's fast corner | top: 1,902 instances named as hold buffers in C16's final DEF, each failing the routed ECO's test (C15: 2,183 by the path report; C11: 2,143); partition: 2,191 (C11: 2,908), after the routed hold ECO took 573 out for good and put back those whose loads fell under 10 ps on the routed wires | C16, C15 | met |
| Partition port budgets | the top within every group's budget | release 1.2's budgets (B17) kept, since B18 raised the partition's insertion and power (runs/B_port_budgets.rst, section 10); D8's top took more than B17 on the response valids (893.9 against 870 ps), the response data (887.5 against 815) and the hub outputs (840.0 against 805), each with flat slack; C16's top takes more than B17 on the response valids (881.9 against 870 ps, flat slack 63.1 ps), the response data (864.9 against 815, 73.0 ps) and the fill outputs (785.1 against 785, 139.8 ps); the port-budget check fails on its fast-corner comparison (signoff/pending) | C16, C12 | open |
| Coverage, lines and branches | 90% each | top 99.5% and 99.0%, partition 98.9% and 98.1% | C16 | met |
| Mutants, all modules | 26 of 30 | partition 30, top 28 (with the sequence testbench's two passing cases); top 98, 99, 106 and 107 (99, 100, 107 and 108 in release 1.2's draw) proved equivalent by `make proofs`, top 16 (14) proved on the bank only, top 14 (12) open | C16, M7 | met |
| Top outline | the L of the statement of work: the 664.2 um by 332.1 um rectangle without its northeast quarter (integration notes, section 2) | the final DEF's die area has exactly the six corners (own check; sign-off's goal reads the box's area, 220,581 um2) | C16 | met |
| Reset and configuration sequences | every accepted walk answered, with the current tree's node (interface manual 2.2, specification 4.2); the ports closed while a register-1 write waits (interface manual 6.6) | all four cases pass in both simulators on commit f3bc925: router-held configuration flits across two core resets, the port closure (five cycles after the flit), an old fill after two core resets with the epoch back (case `stale_fill`) and one after a held register-0 repeat (case `held_repeat`), both dropped | sequence testbench (runs/V_reset_sequences.rst, section 7) | met |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks; release run PASS, 29 checks, record compared | C16 | met |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release run PASS, 30 checks, record compared | C16 | met |

## Open items

signoff/pending lists the top's global route and the port-budget check.
Open outside the sign-off command:

- The partition's port budgets stay those of release 1.2 (B17). Budgets
  derived from trial D8's routed top (B18) were closed in run C12, but the
  tighter output budgets upsized the partition's output flops (+0.15 mW a
  partition, 1.2 mW at the top) and its tree came out 23 ps deeper, which
  took the top's port registers to 463.1 ps on the project's check and the
  top to 266.3 mW, over two targets of the release
  (runs/B_port_budgets.rst, section 10). In C16 the port-budget check
  fails on its fast-corner comparison, where its pin sweep reads the fill
  outputs 19.2 ps shorter than their worst path; the cause was not found.
- The top's global route ends with 7 gcell edges over (C15: 10), at channel 2's
  east end in the notch strip (116 %), where the fill and miss buses turn
  (runs K3, N6 to N9); the detailed route and sign-off's routing check are
  clean.
- The clock balance reads the slow corner alone. At the fast corner the
  walker strip's registers come about 35 ps before the partitions' flops,
  because the delay cells shrink more than the trunk's wire (design review,
  finding T3); flat timing carries it (C16: +9.1 ps hold at the fast corner).
- The top's hold buffers did not fall with the shallower tree: 2,183 in
  C15 against 2,143 in C11, 1,857 of them on the walker inputs, which get
  no common-path credit at sign-off (runs/J_hold_estimate.rst, section 6).
  C16's final DEF holds 1,902 instances that the repair named as hold
  buffers, counted by name and not classified by path.
- The partition's register gates deepen its own tree from 187.5 to
  202.9 ps at the slow corner, which the top's registers follow; the
  specification's insertion bound follows the partition (467.0 ps; 450.0
  ps with release 1.2's partition), and sign-off's 427.9 ps meets both.
- The project's insertion check reads the flow's extraction with the late
  derate, 35.6 ps above sign-off's figure on C16's build.
- The SRAM clocks of a row bank run on every request, hit or miss; gating
  each row bank on the hit would save about 3.9 mW a partition (design
  review, finding G1).
- The integration notes' scan-chain figures are those of run C11.
- Partition mutant 97 (98 in the mutant check's numbering on the current
  RTL) adds one to entry 6's generation on a resend in the first cycle of
  a reset. `make proofs` proves it equivalent only where `cfg_resend` is
  low after a reset's first cycle, as the partition's testbench drives it.
  The top holds `cfg_resend` high through a core reset alone, and there
  the mutant is not equivalent (the proof's run `mutant_generation_held`
  finds the difference). The testbenches accept any generation from 1 to
  1 + 2n past the last after n resets, so none of them catches it
  (tests/proofs/README.rst).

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

Top mutants 98, 106 and 107 (99, 107 and 108 in release 1.2's draw), and
partition mutant 90, are proved equivalent by `make proofs`, and partition
mutant 97 only at the partition (see above). The sign-off command does not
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
`make bench-sequence` runs the four directed reset and configuration
cases of the sequence testbench in both simulators (tb/sequence.rst), and
CI runs all four. `make model` runs the two Murphi protocol models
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
Run C16's `make signoff` ran every step and exited 2, on the port-budget check alone. Its own checks gave:

| Check | Result in C16 |
|---|---|
| Scan shift, partition, 2 chains | pass; the cut chain fails as it must |
| No control output unknown after reset, partition | pass; the tied-off reset fails as it must |
| Scan shift, top, 8 chains through the banks | pass; the bypassed and the mistimed lock-up latch and the first stage moved to a chain's end each fail as they must |
| No control output unknown after reset, top | pass |
| Top outline | the final DEF's six corners as expected: pass |
| SLVT share | partition 9.1%, top 3.4%, whole design 7.5%: pass |
| Channel widths | 6.480 um at most: pass |
| Routing layers | partition M1 to M6, top M1 to M7: pass |
| Withdrawn SRAM shapes | none in either level's final netlist, DEF and GDS: pass |
| Static drop share, both levels | VDD 1.080%, VSS 1.377% against 2.5%: pass |
| Failure cases of the flat checks | the SLVT, channel, layer, drop and flat-timing checks each fail their bad input, as they must, as do the port-budget check's four bad inputs |
| Flat timing, all four sessions | pass: worst setup +63.1 ps (func, slow), worst hold +9.1 ps (func and shift, fast) |
| Port budgets | fail: at the fast corner the pin sweep's longest top side of the fill outputs, 418.5 ps, is 19.2 ps shorter than the group's worst path's 437.7 ps, beyond the 1.5 ps by which they must agree; the slow corner, from which the budgets are derived, agrees (signoff/pending) |
| `core_clk` insertion at the port registers | 463.5 ps on the flow's extraction with the late derate, against the bound of 467.0 ps from the partition's 202.9 ps: pass, and it stops on a limit of 1 ps as it must (sign-off's own figure: 427.9 ps) |

Run C15 of the release candidate and runs C12 to C14, at earlier commits
of this release, are recorded in runs/C12_clean_checkout.rst with what
stopped each, and runs C7 to C11 of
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
- doc/release_notes.rst: version 1.4 (its changes, figures to come from its sign-off run), version 1.3 and releases 1.2, 1.1 and 1.0, their changes, sign-off results and open items
- runs/runs.rst: the run table and records
