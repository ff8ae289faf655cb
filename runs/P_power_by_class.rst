=================================
P1: power by class of release 1.1
=================================

The power of release 1.1 was split by class on the sign-off run of C6
(commit f71247a), before any change of this release was built. The tables
come from ``make power-classes POWER_RUN=<C6's build>``, which reads each
level's sign-off power run (netlist, SPEF, port loads and the workload's
activity, typical corner) and holds every class to the figure of the
sign-off report within 1 nW. All SRAM figures rest on the SRAMs' abstract
Liberty views and the specification's macro figures, so they are
estimates.

1. Classes
==========

The first table gives each level's classes in mW. The top counts each
partition at its own run's power.

==============  =======  ==========  =============  =======  =======  =======
Level           Clock    Sequential  Combinational  Macro    Total    Leakage
==============  =======  ==========  =============  =======  =======  =======
``rnc_bank``    1.243    2.252       1.380          45.041   49.917   1.589
``rnc``         2.025    3.967       15.185         399.333  420.510  0.469
==============  =======  ==========  =============  =======  =======  =======

The partition's macro class holds the SRAMs' Liberty power, 30.641 mW
(1.547 mW of it leakage), and the specification's macro figures,
14.400 mW. The top's 420.5 mW are the eight partitions (399.3 mW, 95.0 %)
and its own cells (21.2 mW, 5.0 %), of which 15.2 mW are combinational,
mostly the response lanes and the request crossbar.

2. Clock power
==============

The clock power is split below into the tree, the clock gates, and the
clock pins of the registers and of the SRAMs. A pin's share is the
register's or SRAM's internal power recomputed in the timer with every
other pin at zero toggle density.

=========================  ==========  ============  ============  ============
Source                     Class       ``rnc_bank``  ``rnc``,      ``rnc`` with
                                                     own cells     partitions
=========================  ==========  ============  ============  ============
tree buffers, inverters    clock       1.206         1.981         11.627
clock gates                clock       0.037         0.044         0.344
register clock pins        sequential  1.876         2.063         17.072
SRAM clock pins            macro       29.055        0             232.437
all clock power                        32.174        4.087         261.480
=========================  ==========  ============  ============  ============

The SRAMs' clock pins take 232.4 mW of the top's 420.5 mW. Each SRAM view
charges 1.345 pJ on every clock edge, enabled or not, and every SRAM saw
every edge of ``core_clk``.

3. What each class can give
===========================

The target of 315.4 mW needs 105.1 mW less. The table gives what each
class can give at most, as read from the figures above, and what this
release aims at.

==========================  ===========  ==============================================  ============
Class, top with partitions  Release 1.1  Means and limit                                 Aim of 1.2
==========================  ===========  ==============================================  ============
SRAM clock pins             232.4 mW     clock each SRAM group only in the cycles that   about 150 mW
                                         access it; tags 37 % of cycles, row banks       less
                                         about 35 % (section 4)
SRAM macro figures          115.2 mW     the specification's figures at full rate        none
register clock pins         17.1 mW      gate the 1,629 ungated partition registers      none; listed
                                         (mostly ``u_plru``, ``u_replay``,
                                         ``u_own_fifo`` and control), at most
                                         about 0.3 mW a partition
clock trees                 12.0 mW      fewer or smaller tree buffers, about a tenth    none; listed
combinational, top          15.2 mW      data toggling in the lanes, fixed by traffic    none
leakage                     13.2 mW      SRAM leakage 12.4 mW is fixed; cells 0.8 mW     SLVT back to
                                                                                         LVT at the
                                                                                         top
==========================  ===========  ==============================================  ============

The SRAM clocks alone can give more than the target asks, so no other
target has to be given up. The SRAM gates are built in run G (record
G_sram_clock_gates).

4. Clock rates
==============

The rates at which the SRAM groups would be clocked were read from the
existing stage gates of run C6, whose enables are the same register
signals. ``u_t_gate`` opens on a request or an own-slot grant in 37.2 % of
the workload's cycles, and ``u_d_gate`` on a request or replay in stage T
in 33.0 %. The register groups without a gate in the partition run at the
full clock: ``u_plru`` (206 registers), ``u_replay`` (85), ``u_own_fifo``
(68), ``u_sweep`` (8) and 343 of the bank's own 464. The top gates 94.3 %
of its registers.

5. Register clocks and the trees
================================

The gating coverage of each register group and the rate of each gated
clock on the workload come from the same tool (its section 3). In the
partition 61.7 % of the 4,252 registers stand behind a gate, and the
groups that run at the full clock hold the pseudo-LRU bits (206), the
replay queue (85), the own-slot FIFO (68), the sweep counter (8) and 343
of the bank's own 464 registers; the other 121 stand behind the stage
gates, which open in 37 % and 33 % of the cycles. The top gates
94.3 % of its 10,442 registers; the rest are the arbiters, the
configuration unit, the slot trackers, the own-slot queues and the reset
control, 594 in all. Gating every ungated partition register at the
partition's mean rate would save about 0.3 mW a partition, under 1 % of
the power after the SRAM gates, and none was gated in this release.

The trees were read with ``make clock-trees`` (buffers by size, stages,
clock gates, wire by layer and under the tree's non-default rule, and the
fan-out of each leaf) on C6 and C8. The gated part of the partition's
tree, with 61 % of its clock wire and 2,623 registers, costs 0.033 mW; the
free-running sink pins cost about 0.58 mW, which no rebuild changes. The
partition's free leaves are BUFx10 to BUFx16f driving 18 to 45 sinks over
47 to 77 um at a leaf slew of 32.6 ps, and smaller leaves at a slew of 50
to 60 ps would save about 0.1 mW a partition. At the top, 54 trunk cells
drive one stage alone (0.24 mW), and stages 11 to 14 (0.41 mW) balance the
top's registers against the partitions' own insertion delay. The
non-default rule keeps the default width at double spacing, so it lowers
the wires' capacitance. A rebuild of both levels would save about 1.0 to
1.6 mW over the whole design, an estimate that was not built; the trees
were left as the tree builder makes them, and section 6 gives their power
in the release run.

6. Release run
==============

The release run C11 (commit 029b6eb) was split the same way
(``make power-classes`` on C11's build). The tables give its classes and
clock power beside C6's, in mW on the workload at the typical corner.

==============  =======  =======  ==========  =============  =======  =======  =======
Level           Run      Clock    Sequential  Combinational  Macro    Total    Leakage
==============  =======  =======  ==========  =============  =======  =======  =======
``rnc_bank``    C6       1.243    2.252       1.380          45.041   49.917   1.589
``rnc_bank``    C11      1.147    2.273       1.429          25.868   30.718   1.601
``rnc``         C6       2.025    3.967       15.185         399.333  420.510  0.469
``rnc``         C11      2.086    3.932       12.935         245.741  264.694  0.137
==============  =======  =======  ==========  =============  =======  =======  =======

=========================  ============  ============  ==============  ==============
Source, top with its       C6            C11           ``rnc_bank``,   ``rnc_bank``,
partitions                                             C6              C11
=========================  ============  ============  ==============  ==============
tree buffers, inverters    11.627        10.333        1.206           1.036
clock gates                0.344         0.926         0.037           0.110
register clock pins        17.072        17.220        1.876           1.897
SRAM clock pins            232.437       79.055        29.055          9.882
all clock power            261.480       107.535       32.174          12.925
=========================  ============  ============  ==============  ==============

The SRAM clock pins fell from 232.4 mW to 79.1 mW. The tags' gates open in
36.1 % of the workload's cycles, and the row banks' in 33.8 % and 32.1 %,
against every cycle in release 1.1. The twelve SRAM gates add 0.07 mW a
partition to the clock gates' class. The top's own cells fell from
21.2 mW to 19.0 mW, most of it combinational (15.2 to 12.9 mW) after the
ECO brought 10,950 SLVT cells back to LVT and took out 473 hold buffers;
their leakage fell from 0.469 to 0.137 mW, with 2.4 % of the top's cells on
SLVT against 24.6 %. The partition's cells are unchanged in kind, and its
leakage is the SRAMs' 1.547 mW with 0.05 mW of cells, so it was left. The
top's standard-cell area is 8,781 um2 in C11; the partition's 2,965 um2
(C6: 2,961 um2).

The top draws 264.7 mW, 37.1 % below release 1.1's 420.5 mW and 50.7 mW
under the target of 315.4 mW, and 92.5 pJ for each node that the workload
returns (C6: 146.9 pJ). The clock-tree power of C11 is 10.3 mW with its
partitions, 1.3 mW less than C6's, because the tree builder made a deeper
tree with fewer buffers at the top and the partition's SRAM clock buffers
gave way to the gates; no tree was rebuilt for power.


7. Release 1.3
==============

Release 1.3's run C15 (commit 5c76d10; the same final DEFs as C14, measured on C14's sign-off) was
split the same way, beside C11, in mW on the workload at the typical
corner.

==============  =======  =======  ==========  =============  =======  =======  =======
Level           Run      Clock    Sequential  Combinational  Macro    Total    Leakage
==============  =======  =======  ==========  =============  =======  =======  =======
``rnc_bank``    C11      1.147    2.273       1.429          25.868   30.718   1.601
``rnc_bank``    C15      1.082    1.946       1.410          25.868   30.306   1.606
``rnc``         C11      2.086    3.932       12.935         245.741  264.694  0.137
``rnc``         C15      2.462    4.039       12.633         242.445  261.579  0.167
==============  =======  =======  ==========  =============  =======  =======  =======

=========================  ============  ============  ==============  ==============
Source, top with its       C11           C15           ``rnc_bank``,   ``rnc_bank``,
partitions                                             C11             C15
=========================  ============  ============  ==============  ==============
tree buffers, inverters    10.333        10.216        1.036           0.976
clock gates                0.926         0.899         0.110           0.106
register clock pins        17.220        14.583        1.897           1.562
SRAM clock pins            79.055        79.055        9.882           9.882
all clock power            107.535       104.754       12.925          12.526
=========================  ============  ============  ==============  ==============

The planned trunk costs the top's own tree 0.37 mW more than C11's
(2.41 against 2.04 mW, 949 tree cells against 617): the repeaters, the
delay cells that balance the nearer partitions and register groups, and
the trees below each clock gate built on their own. The partition's
register gates of run G7 take 0.34 mW a partition off the register clock
pins, 2.7 mW at the top, so the top draws 261.6 mW, 3.1 mW under release
1.2's 264.7 mW. With C11's partitions, C15's own cells (19.13 mW) would
have made 264.9 mW, over that figure.
