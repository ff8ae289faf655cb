==================================================================
B9 to B11, W13 and W14: the north row's slew and the partition drop
==================================================================

Runs B9 to B11 reopen the partition for its drop share, and runs W13 and
W14 take the top through the whole flow with relays on the north row's
responses (``make -f flow/rnc/rnc.mk rnc-final``, six threads). B11 and
W14 each have a whole sign-off run with ``--record``. Sign-off figures are
the sign-off command's; flow figures are the flow's own at the slow corner
(setup) and fast corner (hold) with OCV and uncertainty.

1. Runs
=======

The table below gives each run, what changed and what it showed.

===  ================================================  ==========================================================
Run  Change                                            Result
===  ================================================  ==========================================================
B9   partition: M5 strap pitch 4.86 um (5.4 in B8)    drop VDD 0.504 %, VSS 0.489 %, against 0.5 %; the peak moved
                                                       to the rows between two data macros under the pins
B10  partition: M5 strap pitch 2.7 um                 drop VDD 0.332 %, VSS 0.411 %; 8 response pins over their
                                                       100 ps slew limit (121 ps), since the pins moved
B11  B10 with 30 % of each slew limit kept in hand    sign-off PASS, 28 checks; response pins at 95 ps at most
     by design repair (10 % before)
W13  top on B9, with a relay in channel 2 on each of  ECO from -94.6 ps to +10.8 ps of setup; sign-off's check of
     the north row's 546 responses                     it could not run, because B10's abstract replaced B9's
                                                       under it
W14  W13's flow on B11                                 see section 4
===  ================================================  ==========================================================

2. Partition drop
=================

B8 read 0.501 % on VSS against the partition's 0.5 %, at a repair buffer
2.7 um below the pin edge. The drop map of B9 (``ir/VDD.voltage.csv``)
put every instance over 3 mV in one place: the 7 um of rows between the
data macros of quarter 0 under the pin edge (x = 20 to 26 um, y above
75 um), where the drivers of the response outputs gather below their
pins. The macros' halos leave those rows a single M5 strap pair, so their
rails carry the drivers' current up to 4.3 um to it. A pitch of 4.86 um
only moved the peak (0.504 % on VDD). At 2.7 um the rows get a strap pair
beside the drivers, and the peak falls to 0.41 %, now at a tag memory.

The denser straps moved the partition's pins, which pins.tcl keeps off
them. Eight response pins then missed their 100 ps limit by up to 21 ps
at sign-off (B10), although the flow's repair, with 10 % of the limit in
hand, passed them. With 30 % in hand (B11) the worst response pin reads
95 ps. The flow's setup slack fell from +84.8 ps to +44.7 ps; sign-off's
setup slack is +82.9 ps and hold +8.7 ps.

======================  ========  ========  ========  ========
Figure                  B8        B9        B10       B11
======================  ========  ========  ========  ========
M5 strap pitch (um)     5.4       4.86      2.7       2.7
drop VDD (%)            0.443     0.504     0.332     0.332
drop VSS (%)            0.501     0.489     0.411     0.411
slew misses, pins       0         0         8         0
sign-off                27 of 28  27 of 28  26 of 28  28 of 28
======================  ========  ========  ========  ========

3. North row's slew
===================

All but 19 of W12's 767 slew misses were lane gates on the north row's
responses, read with sign-off's SPEF in the sign-off timer: bank 4's
nets reached 604 ps and bank 5's 503 ps, while the middle row's stayed
under 380 ps. Bank 4's ``rsp_node[61]`` carried 7.0 kOhm and 74 fF of
wire over about 290 um of M7. The slew is the wire's own and nearly the
same at every corner (604 ps at SS, 600 ps at FF), so no driver mends it.
Channel 2 holds the only rows between a north-row pin and its lane gates,
so ``flow/rnc/row_crossings.tcl`` puts one held relay (BUFx6f) there
straight under each pin, about 90 um below it and 200 um above the lane
gates, the length of a middle-row response. The relays legalized into the
channel's rows within its 2.16 um.

4. W14 and W15
==============

On W14 the flow's setup slack before the routed ECO was +49.2 ps and
+22.5 ps after it, with +8.8 ps of hold. The global route ended with 23
gcell edges of overflow beside the walker strip's south end, and the
detailed route with the 268 notch markers alone. Its whole sign-off run
(``--record``) passed every check, excerpt::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed, 3386 s
            note: the deck ran on 456 of the die's 2278 windows; --seed draws others
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS rnc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst slew was 299.4 ps at a repair buffer's input, and the worst
response pin of the partition 94.9 ps. Sign-off's slack was +10.0 ps of
setup and +8.8 ps of hold.

Flat timing across both levels (``make flat-timing``) failed W14 in the
functional mode at the slow corner by -41.7 ps, on the core reset port's
bound of one period: the port is on the west edge, and its path runs
656 ps through the reset controller and repeaters to bank 7 at the east
end of the south leg, then 372 ps through the partition's reset logic to
an own-slot register. Each partition's ``core_rst_n`` is the AND of the
synchronizer's output and a registered copy, which clears the partition's
registers one edge after the first in any case, and the minimum reset
length of 8 core cycles counts that edge. The paths from the port through
the partitions' ``core_rst_n`` pins therefore get two periods (2,222 ps);
the port's paths to the top's own registers and ports keep one.

W15 is W14's flow with that constraint. The ECO took setup from -1.6 ps
to +11.9 ps with +8.8 ps of hold, and the global route ended with 14
edges of overflow. W15 had no sign-off run of its own; the run from a
clean checkout (run C1) stands for it.

5. Reproducing the partition
============================

The first run from a clean checkout stopped at the partition's global
route, one M6 edge over capacity under the pin edge between two data
macros. B11 had not rerun placement after the slew margin changed: its
floorplan came out unchanged, and the placement stamp did not include the
flow settings, so B11 kept B10's placement, which repair had built with
10 % of the limit in hand. The placement stamps of both levels now include
their settings, and the repair after placement keeps 10 % while the later
repairs keep 30 % (``flow/rnc_bank/pre_resize.tcl``). B12, built so, wrote
B11's DEF byte for byte.
