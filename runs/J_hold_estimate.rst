======================================================
J0 to J2: the clock estimate on the top's global route
======================================================

Run K1 found that the repair after global routing padded hold on a clock
tree priced at about twice its extracted delay. Runs J0 to J2 took C6's
tree (``4_cts.odb`` of commit f71247a) through the top's global-route
stage again, with the stage's own environment and hooks on three threads,
measured the clock before the repair, and took each route through detailed
routing and the flow's extraction. J0 is C6's flow and reproduced C6's
``5_1_grt.odb`` bit for bit. Clock figures are at the fast corner, late,
against C6's sign-off SPEF.

1. Cause
========

Over the 9,814 ``core_clk`` register pins, the mean clock arrival is
310.9 ps on sign-off's SPEF and 302.4 ps on the flow's extraction, but
400.1 ps on the global route's estimate, 89 ps late and nearly the same on
every pin (+88.8 to +93.5 ps from the tenth to the ninetieth percentile).

The global route leaves the clock trunks on M4 and M5, the lowest layers
of their range, and the estimate prices them there at 19 to 20 ohm/um. The
router then puts them on M6 and M7, at 12 ohm/um: M6 and M7 carry 11 % of
the clock nets' length in the global route and 29 % once routed. One trunk
net shows it:

============================  ======  ==========  ============
``clknet_5_4_0``, wire only   C (fF)  Path R      Elmore delay
============================  ======  ==========  ============
global route, estimate        25.5    3,592 ohm   49.7 ps
flow's extraction             19.0    1,992 ohm   18.0 ps
sign-off SPEF                 20.5    2,000 ohm   20.7 ps
============================  ======  ==========  ============

Over all 192 trunk nets the estimate gives 1.29 times the capacitance,
1.28 times the resistance and 1.74 times the Elmore delay of the flow's
extraction. The platform's pin-access resistance on M2 and M3 and global
routes about 10 % longer add the rest. The layer values themselves agree
with the extraction rules within 12 % on M4 to M7, and via resistance
differs by about 8 ohm on a path.

2. Why the ports' paths need padding
====================================

Sign-off gives no credit for the common clock path on a path from a port,
whose reference pin shares the tree with the capture flop: its report
shows 0 ps of reconvergence pessimism there, where flop-to-flop paths of
the same report get 49 to 54 ps. With the ports' minimum delays at 0, the
hold need of a walker input at the fast corner is therefore the early and
late spread of both clock paths under the 5 % derates and the Liberty
ranges, plus uncertainty and the flop's hold time:

===================================  ==========  ============  ============
``walker_req_ptr[5]``, ps            Sign-off    Global route  Global route
                                                 (J0)          (J1)
===================================  ==========  ============  ============
reference pin, mean to early         26.8        35.5          27.1
capture flop, mean to late           27.3        35.5          27.4
skew, capture to reference           2.4         0.1           1.4
uncertainty and hold time            12.6        13.9          13.7
need                                 69.2        85.1          69.7
===================================  ==========  ============  ============

The tree already puts the port flops at the mean arrival, so skew is not
the cause. The path without hold cells takes 31 to 37 ps, so sign-off
itself needs about 35 ps of padding on each walker input. The inflated
clock of the global route asked for 16 ps more. Most of the 2,669
port-to-flop hold buffers present after C6's global route came from the
repair after the tree (about 2,120), on a placement estimate within 9 ps of
sign-off, so sign-off's own rules demand them.

3. Fix
======

The estimate after global routing now reads the extraction rules (the
tool's own command, ``tools/route_estimate.tcl``, sourced ahead of the
repair at both levels). Two other settings were tried:

==========================================  ===================================
Change                                      Mean clock arrival against sign-off
==========================================  ===================================
none (J0, C6's flow)                        +89 ps
clock wire values on M7 for the estimate    +89 ps (the estimate ignores them
                                            for routed trunks)
estimate from gcell centres                 +82 ps
clock trunks on M6 and M7 in the global     +44.5 ps
route (J2)
extraction rules for the estimate (J1)      -5.3 ps
==========================================  ===================================

Layer values cannot price clock wires apart from signal wires on the same
layer, so no such setting is correct here. The hold need of the walker
input above is then 69.7 ps at the global route against 69.2 ps at
sign-off.

4. Before and after
===================

The table gives the global-route stage and the flow's extraction after
detailed routing of each run, setup at the slow corner and hold at the
fast corner.

=============================================  ==============  ==============  ==============
Figure                                         J0 (C6's flow)  J1 (rules)      J2 (M6 clocks)
=============================================  ==============  ==============  ==============
hold buffers added after global routing        828             252             597
of them input port to flop D                   550             116             319
of them partition output to flop D             103             0               82
setup / hold before the repair                 -195.2 / -6.0   -183.2 / +7.4   -164.5 / +4.7
setup / hold after the repair                  -37.6 / +10.0   -14.9 / +10.0   -19.6 / +10.0
setup TNS after the repair                     -131.5 ns       -27.1 ns        -56.2 ns
setup / hold after detailed routing            +39.0 / +7.9    +58.2 / +8.9    +37.5 / +9.4
hold buffers in the top after the stage        3,171           2,593           not counted
=============================================  ==============  ==============  ==============

The three routes ended with the same 268 markers at the notch as C6. None
of J0 to J2 went through the ECO, the final stage or sign-off; the release
run of this change follows in section 5.

5. Release run
==============

The release run C11 (commit 029b6eb) has the estimate at both levels, and
two more steps that take out hold buffers. After global routing the
partition takes out each hold buffer whose path keeps the hold margin plus
10 ps above the buffer's delay on the estimate (111 of 3,377 in run G5).
The top's routed ECO now considers every hold buffer, not only those
within 150 ps of setup, and takes out each whose hold slack on extracted
wires stays 15 ps above its delay. In C11 the repair after the top's
global routing added 179 hold buffers (C7, without the estimate: 2,028),
and the ECO took out 473 of 2,609.

The tables give the hold buffers of each level by the worst early path
through each. The top's come from ``flow/rnc/hold_report.tcl`` on the
final DEF and sign-off's fast-corner SPEF, the partition's from ``make
hold-causes-rnc_bank`` on its final database and fast-corner SPEF, both
with ``scan_en`` free as the flow's repair reads it.

============================  ==========  ==========
Top, path through the buffer  C6 (1.1)    C11 (1.2)
============================  ==========  ==========
input port to flop D          2,338       1,818
input port to flop SE         7           7
partition output to flop D    73          0
top flop to flop D            70          67
top flop to flop SI           325         251
total                         2,813       2,143
============================  ==========  ==========

============================  ==========  ==========  ===================
Partition, path through it    C6 (1.1)    C11 (1.2)   C11, keeps 10 ps
                                                      taken out together
============================  ==========  ==========  ===================
flop to flop SI               1,644       1,688       516
input port to flop D          812         1,007       60
flop to SRAM input            221         153         151
flop to flop D                31          54          54
input port to flop SI         5           6           1
total                         2,713       2,908       782
============================  ==========  ==========  ===================

At the top every hold buffer left failed the ECO's test when it was
examined, so none keeps 15 ps above its delay on its own; whether each
would take its path below sign-off's bar of 0 ps was not measured buffer
by buffer at the top. In the partition the requirement is not met: 782 of
its 2,908 hold buffers could be taken out together and keep the 10 ps
margin at the fast corner, 516 of them on scan links and 151 on the
SRAMs' inputs. The recovery after global routing reads the estimate with
a guard of 10 ps and took out only 111; a recovery on the routed
partition, as the top's ECO does, was not built. The partition's hold
buffers rose from C6's 2,713 because its port budgets now give the top
more of the period and its SRAM clocks stand behind gates; the input
ports' padding is that of sign-off's rules (section 2).


6. Release 1.3
==============

The tables give the hold buffers of release 1.3's run C15 beside C11's,
counted as in section 5: the top's by ``flow/rnc/hold_report.tcl`` on the
final DEF and sign-off's fast-corner SPEF of run C14, whose final DEFs C15
built again byte for byte, the partition's by ``make
hold-causes-rnc_bank`` on its final database, which now reads both
corners (run record K6).

============================  ==========  ==========
Top, path through the buffer  C11 (1.2)   C15 (1.3)
============================  ==========  ==========
input port to flop D          1,818       1,857
input port to flop SE         7           0
partition output to flop SI   0           1
top flop to flop D            67          21
top flop to flop SI           251         304
total                         2,143       2,183
============================  ==========  ==========

============================  ==========  ==========  ===================
Partition, path through it    C11 (1.2)   C15 (1.3)   C15, keeps 10 ps
                                                      taken out together
============================  ==========  ==========  ===================
flop to flop SI               1,688       1,364       64
input port to flop D          1,007       822         2
flop to SRAM input            153         0           0
flop to flop D                54          0           0
input port to flop SI         6           5           0
total                         2,908       2,191       66
============================  ==========  ==========  ===================

The partition's routed hold ECO took 573 buffers out for good in C15 and
put back those whose loads fell under 10 ps on the routed wires; the 66
that the report still prices as removable together are of that kind (run
record K6, 77 on C11's route). The top's buffers did not fall with the
shallower tree. Its walker inputs, which sign-off times from the port with
no common path, still need about the same padding: the port registers sit
on the walker tap's tree, 420.9 ps after the pin at the slow corner and
250.6 ps at the fast one, where the late and early derates of the input's
launch and the register's capture still take about 25 ps. The port
registers' skew at the fast corner rose from 5.4 to 14.9 ps, so the
earliest of them need more. Every top buffer left failed the routed ECO's
test, as in release 1.2.
