==========================================
P1: power by class of release 1.1
==========================================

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
