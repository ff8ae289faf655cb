===================================================
K6: surplus hold buffers of the routed partition
===================================================

Run K6 takes the routed partition of release run C11 (its ``5_route.odb``,
commit 029b6eb) through the partition's new hold ECO, the final stage, the
views and a whole sign-off, with the flow of commit 39a307f on six threads
(``make eco-rnc_bank final-rnc_bank views-rnc_bank``, then ``signoff run
signoff/rnc_bank.toml``). The stages up to the route were not run again.
The hold buffers were sorted by ``make hold-causes-rnc_bank`` on the final
files of C11 and of K6.

1. Cause
========

The repair after global routing pads hold on the global route's estimate.
The recovery that follows it takes out only the buffers whose path keeps
the hold margin plus 10 ps above the buffer's delay on that estimate (111
in run G5). Run record J0 to J2 (section 5) found that 782 of C11's 2,908
hold buffers could be taken out together on the final wires and keep the
margin of 10 ps at the fast corner.

That count was read at the fast corner alone. The port budgets count from
the register whose clock lies nearest the mean over the corners of the
session, and with the fast corner alone the hold report took a different
register from the one that sign-off and the flow take. The input ports then
read 4.6 ps more hold than sign-off gives them (8.0 ps against 3.4 ps at
``req_ptr[10]``). Read with the slow corner as well, as sign-off reads it,
722 of the 2,908 could go together, and none of them on an input port. The
table gives C11's hold buffers by the worst early path through each, and
how many could be taken out together in each reading.

============================  ========  ===================  ===================
Path through the buffer       C11       together, fast       together, slow
                                        corner alone         and fast corners
============================  ========  ===================  ===================
flop to flop SI               1,688     516                  516
input port to flop D          1,007     60                   0
flop to SRAM input            153       151                  151
flop to flop D                54        54                   54
input port to flop SI         6         1                    1
total                         2,908     782                  722
============================  ========  ===================  ===================

2. Change
=========

A stage between route and final (``flow/rnc_bank/eco.tcl``, ``make
eco-rnc_bank``) reads the routed partition at both corners with the
functional constraints and ``scan_en`` free, and extracts its wires. It
prices each hold buffer as the hold report does, with its two nets joined
at its site in the SPEF, and chooses the buffers that can go together while
their loads keep the hold margin of 10 ps, the pins of each joined net keep
the setup margin of 20 ps (or their slack, where it was less), and no pin
passes a slew of 224 ps or a load limit. The chosen buffers are removed,
their nets routed again and extracted, and each removal is checked on the
routed wires. A buffer whose loads fell under the margin is put back in its
place and routed, and a later round tries it again only where the pricing
gives it the margin plus the shortfall seen on the routed wires. The rounds
end when none is chosen. The final stage takes the ECO's database in place
of the stock fill step's copy of the routed one.

The hold report now reads the slow corner too. Its pricing and the parts of
the top's ECO that the partition's ECO also needs (the slack line, routing
the changed nets, mending route faults) are shared. The changed top ECO was
run on C11's filled top (``6_0_pre_eco.odb``) and wrote the same report and
the same database, bit for bit, as C11's final stage.

3. ECO report
=============

The ECO's report of K6 (``reports/eco.txt``) reads::

  before  setup     11.5 ps, tns        0.0 ps; hold     3.4 ps
  round 1: 853 hold buffers keep 10 ps alone, 722 chosen together, 722 removed
  round 1: put back after routing 95 (hold 95, setup 0, slew or load 0, worse paths 0)
  round 2: 17 hold buffers keep 10 ps alone, 14 chosen together, 14 removed
  round 2: put back after routing 5 (hold 5, setup 0, slew or load 0, worse paths 0)
  round 3: 0 hold buffers keep 10 ps alone, none taken out together
  route faults: 0 nets before, 0 after 0 passes
  after   setup     11.5 ps, tns        0.0 ps; hold     3.4 ps
  hold buffers 2908 before, 2272 after: 636 taken out for good, 100 put back under new names

Every buffer put back failed on hold. Its loads read 7.4 ps to just under
10 ps on the routed wires, where the pricing with the joined nets had
given them at least 10 ps (the median shortfall was 0.6 ps, the largest
9.0 ps). The router takes the joined net straight from the driver to the
loads, which is shorter and faster than the wire through the buffer's site.
The stage took 1 min 24 s (``make eco-rnc_bank``, three rounds).

4. Before and after
===================

The table gives the hold buffers of each run by the worst early path
through each, from the hold report read at both corners.

============================  ========  ========  ===========  ===================
Path through the buffer       C11       K6        taken out    K6, together
============================  ========  ========  ===========  ===================
flop to flop SI               1,688     1,255     433          77
input port to flop D          1,007     1,007     0            0
flop to SRAM input            153       4         149          0
flop to flop D                54        1         53           0
input port to flop SI         6         5         1            0
total                         2,908     2,272     636          77
============================  ========  ========  ===========  ===================

The sign-off figures of both runs are listed below, from the same sign-off
configuration.

=================================  ===============  ===============
Figure                             C11              K6
=================================  ===============  ===============
checks passed                      29               29
setup slack, func, slow            +13.7 ps         +13.0 ps
hold slack, func and shift, fast   +3.4 ps          +3.4 ps
hold slack, func, slow             +22.6 ps         +20.1 ps
worst slew (``rsp_node[186]``)     94.5 ps          94.5 ps
power at the workload              30.718 mW        30.699 mW
standard-cell area                 2,964.6 um2      2,916.7 um2
wire length                        133,777 um       133,331 um
signal nets                        19,108           18,472
=================================  ===============  ===============

The worst setup path is C11's (``fill_valid`` to the fill gate's enable) and
carries no hold buffer. The hold buffers sat mostly on scan links and SRAM
inputs, which switch little in the workload, so power barely moves. The
sign-off run's lines::

  PASS  electrical   13 of 13 items passed, 51 s
  PASS  slack        36 of 36 items passed, 54 s
  PASS  routing      6 of 6 items passed, 81 s
  PASS  power        3 of 3 items passed, 236 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rnc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5. What is left
===============

The hold report, read at both corners, still prices 77 of K6's hold buffers
as taken out together with 10 ps kept. All 77 are buffers that the ECO put
back, all on scan links, priced alone at 10.0 to 12.7 ps. Each was removed
and routed, its loads fell under 10 ps on the routed wires, and no later
round priced it high enough to try it again, so it stays. No other set of
the partition's hold buffers can be taken out with the margin kept.

Read as run record J0 to J2 read C11, at the fast corner alone, the report
prices 129 buffers as taken out together: the same 77, and 52 on input
ports. Those 52 read 4.6 ps more hold there than sign-off gives them, and at
both corners none of the 1,007 input port buffers keeps 10 ps without its
buffer (670 keep 0 ps).

6. What was not run
===================

The top was not built on K6's views, so neither its stages, its sign-off
nor flat timing were run, and K6 is no clean-checkout run. The partition's
own checks of ``make signoff`` (scan shift and four-state reset) were not
run; they read the placed and synthesized netlists, which the ECO does not
change. One start of them in K6's build ran synthesis and the floorplan
again before it was stopped; both matched C11's files bit for bit, and
C11's files were put back. The record check passed within its 2 %, so the
recorded sign-off figures were not renewed.
