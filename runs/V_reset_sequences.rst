=================================================
V: reset and configuration sequences, trial V1
=================================================

Three faults in the sequences after a core reset were worked through on
legal input, each at 900 MHz and 700 MHz with both resets at 11.5 ns. Two
are fixed in ``rnc_config`` and one is not, for a reason given in section 3.
Section 7 gives the directed cases after a later change mended it. The
record gives the causes, the change, the directed cases before and after it,
and the trial layout V1 of the changed RTL (commit b5d42cf).

1. Causes
=========

An old fill after two core resets (review finding V1). The miss table
clears every entry's generation at a core reset, so each entry starts again
at generation 1. The host rule asks only for an epoch other than the one in
use before the reset, so after two core resets the epoch can return. A miss
before them and the same miss after them then leave as the same flit
(``0x59ca810afbc836e6``: chip 103, epoch 2, bank 5, entry 0, generation 1),
and the fill assembler, which compares the epoch, and the bank, which
compares state, pointer and generation, take whichever fill comes first.

Configuration flits held at the router (V2). The configured flag was set by
any register-0 write, and the ports opened from it. After two core resets
with the host's first writes held at the router, the held register-0 write
(epoch 3) opened the ports, and walkers that had presented requests from
the first cycle after the reset missed under epoch 3. The host's own
register-0 write (epoch 15) then changed the epoch under those misses, the
fills of epoch 3 were dropped, and nothing asked for them again. The
invalidate of the held register-1 write waited for the walks and never
completed.

The ports' one open cycle (V3). ``ports_open_q`` followed the state
machine's next state and the configured flag alone. At the step from the
sweep to RUN it opened the ports although ``request_q`` held a register-1
write, and the step from RUN to DRAIN closed them one cycle later. This
happened after every core reset with the host's sequence.

2. Change
=========

A register-0 write whose chip ID or epoch differs from the current values
pulses ``cfg_resend``, the pulse that ends a link reset, so every waiting
entry takes its next generation and sends its request again under the new
values. A write with the same values, such as the host's repeat after a
link reset, starts no resend, so the testbench's rule of one resend after
a link reset still holds. The ports now open only while no register-1
write waits or is decoded, which closes them one cycle after the decode,
one cycle sooner than before.

Two comments were also corrected: the inbound FIFO's, which gave a wrong
reason why an entry is stable when its pointer is seen, and the top's ECO
settings, which named a share of 25 % where the ECO runs with
``ECO_SLVT_SHARE=0``.

3. The generation across core resets
====================================

Keeping the generation across core resets tells the two fills of V1 apart.
A copy of the miss table without the generation's reset was run in the
top's testbench, whose home model checks every request flit's generation.
Its core reset runs fail on the first request after a reset:

::

    reset_core   BENCH FAIL   ERROR 105000 link: entry 00 generation 2 after 0
    reset_link   BENCH FAIL
    reset_both   BENCH FAIL   ERROR 105000 link: entry 00 generation 4 after 0

The home model and the partition's testbench both state that a core reset
restarts every generation at 1, and both are under sign-off's lock. Every
other field of the request flit is fixed by the same checks (source, epoch,
bank, reserved bits), so no change inside the block can make the two
fills differ while those benches pass. The generation's reset stays, V1
stays open, and the documents bound a fill's lifetime by the return of its
epoch (specification, section 4.2; integration notes, section 11.2). The
link messages model found a second way to the same fill, a register-0
repeat held at the router across a core reset (counterexample L7, finding
V5).

4. Directed cases
=================

The sequence testbench (Klangor-RNC sequence testbench) runs one case a
run. Before the change, on commit d2d3d97, all three failed in both
simulators:

::

    stale_fill     BENCH FAIL: stale_fill: old fill taken, the walk returned the node of version A (1) instead of B (3); the requests before and after the two core resets were the same flit (epoch 2, entry 0, generation 1)
    config_router  BENCH FAIL: config_router: 4 of 4 walks not returned and no acknowledge for token 202 within 8000 core cycles of the second reset; ...; request flit epochs 3 3 3 3; 4 answers reached link_in after a register 0 write of another epoch
    port_closure   BENCH FAIL: port_closure: ports 1111 ready in cycle 256, 66 cycles after the register 1 write was taken and 149 before its acknowledge; the ports opened while the write waited, and walk 0 was accepted at edge 257

After it, ``make bench-sequence`` gives the verdicts below, the same in
Verilator and in the four-state simulator:

==================  ==========================================================
Case                Verdict after the change
==================  ==========================================================
``stale_fill``      BENCH FAIL: stale_fill: old fill taken, the walk returned
                    the node of version A (1) instead of B (3)
``config_router``   BENCH PASS
``port_closure``    BENCH PASS, FIGURE closure_cycles 5
==================  ==========================================================

The closure from the register-1 flit's transfer on ``link_in`` to every
port closed was 6 cycles before the change and is 5 after it, at each of
eight phases of ``link_clk`` tried. The two passing cases are an extra bench
of the top's sign-off configuration, where coverage (3 of 3 items, lines
99.5 %, branches 99.0 %) and mutants (2 of 2 items, survivors 14, 16, 98, 99,
106 and 107) passed with them. The top's own
testbench passed every run in both simulators and in sign-off's bench
check on the changed RTL.

The interface manual's bound of six ``core_clk`` cycles from the flit's
transfer to the closed ports (section 6.6) rests on this case. It measured
five cycles at every phase of ``link_clk`` that it tried, and a first
synchronizer stage that resolves late adds one.

5. Trial V1
===========

V1 laid out commit b5d42cf, which holds the change, from a clean clone:
the partition's flow and views, then the top's flow to its final DEF, then
sign-off of both levels. The partition's RTL did not change.

The partition came out as in run C15: sign-off passed all 29 of its checks
with the record compared (setup +21.0 ps, hold +3.0 ps, 30.31 mW). The
top was placed anew from a netlist of 31,615 cells (C15: 30,978). Its
global route ended with 7 gcell edges over (C15: 10), tightest at the same
place, (327.2, 165.3) um at channel 2's east end (116 %), and the detailed
route with the router's 268 markers at the notch edge (C15: 270). The
routed ECO ended at +59.0 ps setup and +9.6 ps hold in the flow.

The top's sign-off passed 29 checks and failed one, the record, on the
synthesized cell count alone (31,615 against 30,978 recorded, 2.1 %), which
a run with ``--record`` renews. The table below gives its main figures
beside C15's.

=========================================  ==============  ==============
Figure                                     V1              C15
=========================================  ==============  ==============
setup slack, slow corner                   +40.2 ps        +46.1 ps
hold slack, fast corner                    +9.6 ps         +9.7 ps
power on the workload, typical corner      261.17 mW       261.58 mW
static drop, worst rail                    1.116 %         1.116 %
=========================================  ==============  ==============

6. Not checked
==============

The closure figure comes from zero-delay simulation. A first synchronizer
stage that resolves late adds one cycle, which the interface manual's
bound of six cycles allows for, and no simulation shows it. The link
messages model applies the resend in the step of the register-0 write,
without the two registers on its way to the miss table.

7. After the generation change
==============================

Commit 0ff865f keeps each miss-table entry's generation through a core
reset that comes without the link reset, and restarts it only at a reset
of both. ``make bench-sequence`` on that commit gives the verdicts below,
the same in Verilator and in the four-state simulator.

==================  ==========================================================
Case                Verdict on 0ff865f
==================  ==========================================================
``stale_fill``      BENCH PASS
``config_router``   BENCH PASS
``port_closure``    BENCH PASS, FIGURE closure_cycles 5
==================  ==========================================================

In ``stale_fill`` the request after the two core resets now carries
generation 2, one past the first request's, and the old fill is dropped::

    203.860 ns: request flit 59ca810afbc836e6 (source 67 epoch 2 bank 5 entry 0 generation 1 ptr afbc836e6)
    620.836 ns: request flit 59ca820afbc836e6 (source 67 epoch 2 bank 5 entry 0 generation 2 ptr afbc836e6)
    680.489 ns: port 0 returned walk 1 (ptr afbc836e6 tag 5101) with tree version 3 at core edge 613

Commit f3bc925 adds the case ``held_repeat``, the directed test of the
link messages model's counterexample L7. On that commit all four cases pass
in both simulators (``port_closure`` with ``FIGURE closure_cycles 5``). The
first request carries generation 1, its resend after the link reset 2, and
the request after the second core reset and the held register-0 repeat 3,
so the old fill is dropped::

    296.680 ns: request flit 4540810624b863e0 (source 15 epoch 0 bank 1 entry 0 generation 1 ptr 624b863e0)
    436.624 ns: request flit 4540820624b863e0 (source 15 epoch 0 bank 1 entry 0 generation 2 ptr 624b863e0)
    587.992 ns: request flit 4540830624b863e0 (source 15 epoch 0 bank 1 entry 0 generation 3 ptr 624b863e0)
    917.132 ns: port 0 returned walk 1 (ptr 624b863e0 tag 5101) with tree version 2 at core edge 826

No layout, sign-off or coverage run was made on 0ff865f or f3bc925 for this
record.
