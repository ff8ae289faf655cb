=====================================
D1 to D8: the top's clock trunk
=====================================

Up to release 1.2 the tree builder built the whole of ``core_clk`` at the
top from the pin. In the release run C11 it reached the top's port
registers 592.1 ps after the pin at the slow corner, behind a trunk whose
first 11 stages drive one or two loads each. Trials D1 to D8 replaced it
with the planned trunk of the specification, section 6.5
(``flow/rnc/clock_trunk.tcl``), and a balance of delay cells between the
partitions and the top's register groups (``flow/rnc/clock_balance.tcl``).
Each trial ran the top flow on six threads (``make rnc-final``), from the
floorplan or from the clock tree, on a partition built in the same folder.
Figures named "estimate" come from the flow at the stage named, the
others from the routed and extracted top.

1. Trials
=========

====  =============================================================  =============================
Run   Change                                                         Result
====  =============================================================  =============================
D1    first trunk, partition pins straight on the runs; the top      the partition's provisional
      flow started before the partition's views existed              views were read; dropped
D2    tap beside each partition pin; balance after the tree          walker registers 451.1 ps
                                                                     after the tree (estimate)
D3    one pass of the tree builder over the taps and the clock       gated branches up to 160 ps
      gates' nets                                                    behind the taps' own
                                                                     registers; ECO stopped on
                                                                     open ``scan_out[5]``
D4    the tree builder first below the clock gates, then below the   walker registers 429.7 to
      taps                                                           450.8 ps at the global route;
                                                                     partitions 420 to 454 ps;
                                                                     ECO stopped on open
                                                                     ``scan_out[4]``, ``[5]``
D5    balance again on the global route's estimate; RTL of the       final stage reached, ECO
      response selects (run F6) and the partition's hold ECO         setup +36.4 ps, hold +5.2 ps
      (run K6)
D6    after the design review (section 4): one root and a shared     root at the pin took the
      stem, the hub fed by a climb from the south run, the balance   escapes of 29 walker pins;
      undoes a step that does not help and sizes the last delay      ECO stopped on them
      cell; with the walker strip's port regions of runs N5 to N10
D7    root buffer east of the pins' keep-out and the port buffers'   ECO stopped on open
      column                                                         ``scan_out[5]``, ``test_mode``
D8    test ports moved from the walker strip's corner to its         final stage reached, ECO
      middle, on every sixth M5 track                                setup +41.0 ps, hold +8.5 ps
D9    on D8's placed database, the clock stage and global route of   bank 7's clock 458.6 ps at
      the release's trunk (taps for the south strip's registers),    the global route with M4 to
      with the clock nets that reach no register on M4 to M7 and     M7, 442.5 ps with M6 and M7
      then on M6 and M7 only
====  =============================================================  =============================

2. What the trials showed
=========================

The partition pins first sat on the runs themselves (D1). The flow's
placement estimate then read each run that carried a partition pin 20 to
35 ps slower per stage than after repair, so the balance padded every
partition to a target that no longer held (bank 7 at 450.4 ps against
others up to 550.8 ps). With a tap beside each pin the estimate stays the
same before and after repair, and each pin sees a sharp edge (20 ps),
on which the partition's own insertion delay is least.

In one pass of the tree builder over the taps and every clock gate's net
(D3), each tap's tree took its clock gates as plain sinks. The registers
behind the gates then arrived up to 160 ps after those on the taps
(walker strip 308.7 to 487.0 ps at the global route). Built first below
the gates and then below the taps (D4 onwards), each tap's tree counts the
time behind its gates, and the walker strip's registers span 20 ps.

The placement estimate and the global route's estimate, which reads the
extraction rules, put the partitions up to 30 ps apart (D4: 420 to 454 ps
at the global route after a balance on the placement). The balance is
therefore run again after global routing, before the repair there; in D5
and D8 it brought the partitions within 15 ps and each register group
within 4 ps of their mean.

The global route may put a clock net on any layer from its lowest clock
layer up. With M4 and M5 open, the trunk's runs came out up to 22 ps
slower at the global route from one build to the next, on the same
trunk (D8: 436.8 ps at bank 7, D9: 458.6 ps). With the clock nets that
reach no register held to M6 and M7, the layers of the plan and of the
least insertion delay, D9 read 442.5 ps.

A root buffer at the pin (D6) stood in the pins' keep-out, on the
escapes of the walker pins beside ``core_clk``, and the routed ECO left 29
of them open. East of the keep-out and the port buffers' column (D7) they
routed. The test ports stood in the walker strip's corner, where the port
regions of runs N5 to N10 now put port 0's buffers beside their pins; the
ECO left ``scan_out`` or ``test_mode`` short of its port in D3, D4 and
D7, as in release run C8. Moved to the middle of the strip's south edge
(D8), they routed.

3. Clock figures
================

The table gives the late arrival of ``core_clk`` at the slow corner, with
the late derate of 5 %, on the global route's estimate after the balance
there (``clock_balance_route.txt``).

===========================  ==========  ==========
Group                        D5          D8
===========================  ==========  ==========
partitions' flops            425.9 to    428.0 to
                             436.8 ps    443.3 ps
walker strip registers       428.3 ps    436.4 ps
link hub registers           440.6 ps    433.2 ps
===========================  ==========  ==========

On D8's final database and its own SPEF, ``make clock-insertion`` reads
439.4 ps at the slow corner over the 1,923 port registers (413.4 to
477.9 ps), against the target of 450.0 ps, and ``make clock-trees``
puts the partitions' flops 10 ps after the walker strip's registers at
the slow corner and about 35 ps after them at the fast corner (D5).

4. Flat timing and budgets of D8
================================

Flat timing of D8's routed top with its partition (``make flat``, the
flow's SPEFs) met in the functional mode at both corners: setup +41.9 ps
and hold +20.4 ps at the slow corner, hold +8.2 ps at the fast corner
(worst inside the partition). Its top took more than the budgets of B17 on
three output groups: the response valids 893.9 ps (870), the response data
and retry 887.5 ps (815) and the hub outputs 840.0 ps (805). The budgets
of B18 were derived from D8 (runs/B_port_budgets.rst, section 9).

5. The tree before and after
============================

``make clock-trees`` read the top of release 1.2's run C11 and of run C14,
whose databases C15 builds again, with the power classes of each run's
sign-off. Insertion delay is the late arrival with the 5 % late derate on
each level's final SPEF, which reads about 30 ps above sign-off's own
figure (C11: 619.0 against 592.1 ps, C15: 455.2 against 420.9 ps).

==============================================  ==============  ==============
Figure                                          C11             C14, C15
==============================================  ==============  ==============
stages to the partitions' pins                  10 to 11        7 to 10
stages to the walker strip's registers          16 to 18        19 to 20
stages to the link hub's registers              17 to 18        15 to 16
tree cells driving a single load                169             244
insertion at the port registers, slow           619.0 ps        455.2 ps
insertion at the partitions' flops, slow        627.4 ps        460.1 ps
skew over every sink, slow                      39.6 ps         28.3 ps
insertion at the port registers, fast           386.8 ps        266.3 ps
skew over every sink, fast                      31.3 ps         53.9 ps
largest clock slew, slow and fast               66.4, 60.2 ps   70.0, 62.9 ps
clock slew at sign-off's typical corner         35.0 ps         28.1 ps
top's own tree power, typical                   2.04 mW         2.41 mW
==============================================  ==============  ==============

The trunk takes the partitions' pins three stages nearer the port. The
walker strip's registers now stand behind the stem, their delay cells
and a tap's tree, so they pass more stages than before. Of the 244 cells
that drive a single load, 69 are the clock gates, 55 are SLVT
``BUFx12f`` (the trunk's repeaters among them), and 100 are ``BUFx2`` to
``BUFx4f``, most of them the delay cells; before, the tree builder's own
chains made up the 100 buffers and inverters of that kind. At the fast corner the skew over every sink grew,
since the delay cells shrink more than the trunk's wire (design review,
finding T3).

6. What was not run
===================

D1 to D4, D6 and D7 did not reach the final stage or were stopped after
it. D5's top went through a whole sign-off, which was superseded by D8
and is not recorded as a release. D8 was not signed off; its figures are
the flow's. The release runs of this trunk are recorded in runs/C12_clean_checkout.rst.
