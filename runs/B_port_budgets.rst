=========================================================
B13 to B17: partition port budgets from the routed top
=========================================================

The partition's port budgets are derived again from flat timing of the
routed top of run C3, and the partition is closed against them in runs
B13 to B16 (``make final-rnc_bank views-rnc_bank``, four threads). B16
has two whole sign-off runs with ``--record`` (section 5), and flat timing
(``make flat-timing``) times B16's partition under C3's routed top, whose
netlist, DEF and parasitics are used as C3 wrote them. The partition's
abstract is unchanged, pin for pin, so the top's wires stand as routed.
Sign-off figures are the sign-off command's. Flow figures are the flow's
own, setup at the slow corner and hold at the fast corner.

1. Cause
========

C3's flat timing passed, but at the slow corner the top took more than
the budget outside the partition on five of the nine port groups. The
lines below are from its summary (``flat_timing.txt``).

.. code-block:: text

   group          side     budget ps  outside ps  setup ps   hold ps
   fill_inputs    input          660       768.8      59.3     165.9  outside over budget
   miss_inputs    input          600       660.8     132.8     279.7  outside over budget
   lane_outputs   output         710       862.4      58.6     109.2  outside over budget
   miss_outputs   output         620       737.9     151.7     147.8  outside over budget
   hub_outputs    output         640       790.0     100.6     181.9  outside over budget

Those paths closed only because the partition's side was shorter than its
budget assumed. The budgets had come from the wire plan, before the top
was routed, so a change of the partition signed off alone could have
spent the margin that the top was using.

The summary gives the time outside for the worst path of each group only,
and the longest top side of a group can lie on another pin. In C3 the
longest fill input was bank 0's ``fill_node[240]`` at 834.8 ps, where the
group's worst path (``fill_valid`` of bank 4) showed 768.8 ps. The longest
slot input was bank 7's ``req_ptr[0]`` at 817.0 ps, where the worst path
showed 808.8 ps. The top's side was therefore measured pin by pin.

2. Rule
=======

A group's budget is the longest top side on any of its pins in any of the
eight copies, plus half of the group's worst slack in flat timing, both at
the slow corner, rounded to the nearest 5 ps. The top then keeps at least
half of the flat slack on every pin, and the partition keeps the other
half when it is closed alone against the budget. The top side is counted
as flat timing counts it, from the partitions' mean clock arrival (476.2
ps at the slow corner and 290.2 ps at the fast one in C3): to the first
cell inside for an input, and from the first cell outside to the end of
the cycle for an output, uncertainty aside.

The top sides were read in a timer session of the flat design on C3's
files, with the mode's constraints as flat timing reads them. For every
pin of every copy it took the ``core_clk`` arrival at each first cell
inside, or the required time at each first cell outside. Where a pin is
also a group's worst path, it agrees with flat timing's figure within
0.3 ps. The session was run for this record, and its script is not part
of the flow. The group's worst slack is flat timing's own.

Under one budget for a valid and its data no value leaves both sides a
margin. The response valids take up to 862.4 ps in the top, where some
response data pins leave it only 723.7 ps, and the fill data take up to
834.8 ps, where ``fill_valid`` leaves 828.1 ps. The valids of both
therefore have groups of their own. Under one response budget of 890 ps,
B16's response data would miss by 44.9 ps alone.

At the fast corner each budget lies between the group's longest top side
and that side plus the group's flat slack. The rule gives less there than
at the slow corner for every group but the reset (530 ps against 520 ps,
with 290 ps left to the top and 599 ps of flat slack), so the slow corner
decides. The minimum delays stay at zero. The top's latest hold need at an
output is 11.0 ps after the mean arrival (bank 0's ``rsp_node[58]``, fast
corner) before clock reconvergence, and that path gets 17.8 ps of
reconvergence credit in flat timing.

3. Budgets
==========

The table below gives each group's first and new budget, the top side
(longest on any pin) with C3's partition and with B16's, the slack of the
partition alone and the flat slack, all at the slow corner in ps. The
partition's slack alone comes from a session on B16's final database and
the flow's parasitics, read as sign-off reads them. Its worst, 31.3 ps on
``fill_ptr[35]``, is 1.3 ps under sign-off's on the same pin. The column
for C3's partition gives its slack alone against the new budgets.

==================  ======  ======  ========  ========  ==========  ==========  ==========
Group               First   New     Top side  Top side  Alone, C3   Alone, B16  Flat, B16
                                    C3        B16       partition   partition   partition
==================  ======  ======  ========  ========  ==========  ==========  ==========
slot_inputs         810     880     817.0     812.9     +35.7       +42.3       +122.6
fill_valid_inputs   660     800     768.8     767.0     +13.6       +53.1       +92.9
fill_data_inputs    660     890     834.8     800.9     +7.4        +31.3       +134.1
cfg_inputs          670     800     650.9     614.9     +129.4      +131.9      +321.2
miss_inputs         600     725     661.0     652.9     +30.8       +66.0       +164.0
reset_inputs        450     520     418.5     419.3     +105.8      +79.5       +180.4
lane_valid_outputs  710     890     862.4     861.5     +46.0       +56.5       +74.3
lane_data_outputs   710     810     777.9     777.1     -22.9       +35.1       +109.0
miss_outputs        620     815     738.3     722.3     +69.3       +113.4      +202.1
fill_outputs        700     795     683.1     681.8     +159.3      +172.8      +239.7
hub_outputs         640     840     790.0     781.1     +65.0       +107.3      +134.3
==================  ======  ======  ========  ========  ==========  ==========  ==========

The first budgets of the fill and lane groups covered ``fill_valid`` and
``rsp_valid`` with their data. C3's partition would have missed only the
response data's new budget, by 22.9 ps, on ``rsp_node[105]``, which a
chain of five inverters and five buffers drove to the pin. The top side
of an input includes the partition's own wire from the pin to its first
cell, so it moves with the partition's layout (834.8 ps to 800.9 ps on the
fill data). At the fast corner the partition alone keeps at least 102.5 ps
of setup on every group.

4. Runs
=======

The table below gives each run, what changed and what it showed.

===  =============================================  ==========================================================
Run  Change                                         Result
===  =============================================  ==========================================================
B13  the new budgets                                global route two tracks over on M6 at x = 27.4 um, over
                                                    the corner of quarter 0's SRAM of row bank 1 under the
                                                    pin edge (``fill_node[139]`` and ``rsp_node[140]``, 105%
                                                    where C3 read 104%); stopped
B14  global routing keeps 10% of the M5 and M6      no overflow, detailed route clean; sign-off fails
     tracks for pin access (15% before)             electrical on one response pin and record on C3's figures
B15  design repair after the global route's timing  seven slew misses of the global route mended, but 800
     repair, with the stage's margin of 30%         cells resized or buffered and the flow's setup at -33.0 ps
B16  the same repair against the limits themselves  102 cells resized and 90 buffers added, no slew miss;
                                                    sign-off PASS, 28 checks
===  =============================================  ==========================================================

B14's sign-off failed on one pin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 206 s
           fail slew/func/SS: 1 pins over; worst rsp_node[186] 0.1055 ns (at most 0.1)

The timing repair of the global-route stage sizes cells on paths that meet
as well ("695 up, 760 down, 918 VT"), and it left seven response drivers
over their 100 ps limit at the stage's end (up to 122 ps on global-route
wires). ``rsp_node[186]`` was driven by a BUFx12f, where C3 had a BUFx24,
and read 103.9 ps in the flow after routing. Design repair runs no more
after that stage in the stock flow, so a repair of its own now follows it.

The flow and sign-off figures of the runs are given below. The flow's
stage report reads the constraints before the parasitics, so its reference
pin for the port budgets is chosen on clock arrivals without wires (151.7
ps in C3, where sign-off takes 188.0 ps). Its output paths therefore read
lower than sign-off's, and its input paths higher.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      C3          B13         B14         B15         B16
==========================  ==========  ==========  ==========  ==========  ==========
flow setup, slow (ps)       +44.7       +30.3 (GR)  +27.3       -33.0       +17.2
flow hold, fast (ps)        +5.0        n/a         +7.6        +7.5        +8.2
global route overflow       0           2           0           0           0
detailed route violations   0           n/a         0           0           0
sign-off setup (ps)         +82.9       n/a         +31.7       n/a         +32.6
sign-off hold (ps)          +8.7        n/a         +7.8        n/a         +8.3
worst response slew (ps)    94.9        n/a         105.5       n/a         93.5
synthesized cells           13,185      13,647      13,647      13,647      13,647
cell area (um2)             2,978.0     n/a         2,955.4     n/a         2,961.1
power (mW)                  49.96       n/a         49.91       n/a         49.92
sign-off verdict            PASS        n/a         FAIL        n/a         PASS
checks passed               28          n/a         27          n/a         28
==========================  ==========  ==========  ==========  ==========  ==========

After the commits of these runs the flow rebuilt B16's netlist, DEF, GDS
and parasitics byte for byte from the committed files.

5. Sign-off of B16
==================

``signoff run signoff/rnc_bank.toml --record`` ended as below. The worst
setup path is the fill data input ``fill_ptr[35]`` against its 890 ps
budget, and the worst response pin reads 93.5 ps against 100 ps. The
early check (``--early`` on B16's placed DEF) passes its five checks.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 330 s
   PASS  slack        36 of 36 items passed, 330 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rnc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

B16's files were then signed off again with the constraints in which shift
mode times ``scan_en`` as a tester input, which rebuild the same netlist,
DEF and GDS. All 28 checks pass with the same figures, apart from the
timed endpoints (23,678 against 19,326), and the figures of that run
stand in ``runs/signoff.csv`` in place of C3's.

6. Flat timing
==============

Flat timing passes in all four sessions with B16's partition, with the
shift mode's ``scan_en`` held as before and timed as a tester input. The
table below gives the worst setup and hold slack of each session in ps.

==========  ===============  ===============  ===============
Session     C3               B16              B16, ``scan_en``
                                              timed in shift
==========  ===============  ===============  ===============
func slow   +58.6 / +25.4    +61.7 / +25.4    +61.7 / +25.4
func fast   +176.9 / +8.5    +176.9 / +8.1    +176.9 / +8.1
shift slow  +4619.0 / +25.4  +4619.0 / +25.4  +1970.3 / +25.4
shift fast  +4734.5 / +6.4   +4734.5 / +5.9   +3238.6 / +8.1
==========  ===============  ===============  ===============

No top side exceeds its budget on any pin at either corner. The worst
setup path now lies inside the partition (+61.7 ps, +113.7 ps in C3). The
worst hold path of the shift mode lies in the top while ``scan_en`` is
held (+5.9 ps) and inside the partition once it is timed (+8.1 ps).

7. Not run
==========

The following was not run or stays open:

* the top was neither built nor signed off on B16's views, and its levels
  check needs that run; flat timing used C3's routed top as it stands;
* ``make signoff`` from a clean checkout, the flat failure cases and the
  level-wide checks (the drop check needs the top's sign-off report);
* the typical corner in flat timing;
* a sign-off run that compares the recorded figures;
* the sign-off configuration's port entries still hold the first budgets
  as their lower bounds, so sign-off would not see a budget that fell back
  to them.

8. B17: budgets of release 1.2
==============================

Flat timing of release 1.1's run C6 gave ``fill_valid`` 814.4 ps outside
the partition against its budget of 800 ps. For release 1.2 the budgets
were derived again by the rule of section 2, now from every pin in flat
timing itself: the func sessions write each pin's top side
(``timing/SESSION.port_sides.txt``), and ``make port-budgets`` applies the
rule, with half of each group's flat slack, and fails on an untimed pin, a
missing group or a sign-off port entry that differs from the SDC. The
routed top was that of run C7, the first of release 1.2, timed with C7's
partition in a session of its own (``func`` at the slow corner):

.. code-block:: text

   group               side   budget ps top side ps  on pin                 flat slack ps  new ps
   slot_inputs         input        880       894.0  u_bank6/req_ptr[34]             38.3     915
   fill_valid_inputs   input        800       792.3  u_bank0/fill_valid              58.6     820
   fill_data_inputs    input        890       844.6  u_bank0/fill_node[49]           91.1     890
   cfg_inputs          input        800       574.6  u_bank0/cfg_invalidate         346.2     750
   miss_inputs         input        725       636.6  u_bank0/miss_ready             198.3     735
   reset_inputs        input        520       378.5  u_bank1/core_rst_n             251.9     505
   lane_valid_outputs  output       890       804.9  u_bank7/rsp_valid[3]           126.3     870
   lane_data_outputs   output       810       731.6  u_bank7/rsp_node[71]           166.8     815
   miss_outputs        output       815       738.4  u_bank7/miss_ptr[25]           166.6     820
   fill_outputs        output       795       680.4  u_bank4/fill_ready             212.8     785
   hub_outputs         output       840       696.0  u_bank1/own_req_valid          221.9     805

C7's top took 894.0 ps on the slot inputs against their budget of 880 ps.
On C6's files the same rule gives 900 ps there and 845 ps on
``fill_valid``. The new budgets stand in the partition's SDC, in sign-off's
port entries and in the wire plan, which passes with them. The partition
closed against them in run G6 (setup +13.7 ps, hold +3.4 ps at sign-off),
and the release run C9 times them with its own top (run record C7 to C9,
section 3).

In C11 flat timing passed, and pin by pin the top took more than these
budgets on four output groups, each with flat slack to spare:

.. code-block:: text

   group               side   budget ps top side ps  on pin                 flat slack ps  new ps
   lane_valid_outputs  output       870       880.0  u_bank7/rsp_valid[2]            53.7     905
   lane_data_outputs   output       815       827.2  u_bank7/rsp_node[117]           63.0     860
   miss_outputs        output       820       820.6  u_bank4/miss_valid              81.8     860
   fill_outputs        output       785       796.4  u_bank0/fill_ready             129.4     860

C11's top is not C7's: its tree is 114 ps deeper at the slow corner and
its partitions carry delay buffers on their clock pins, so the outputs'
top sides moved by up to 116 ps (``fill_ready``). The budgets were not
derived again from C11, and the partition was not closed against such
budgets; the item stays open with these figures.

9. B18: budgets of release 1.3
==============================

Release 1.3 gives the top a planned clock trunk (run record D1 to D8) and
the lanes select registers of their own (run F6), so the top's sides moved
again. The budgets were derived by the rule of section 8 from trial D8,
the last trial of the trunk, on its own partition (``make flat``, then
``make port-budgets``, ``func`` at the slow corner):

.. code-block:: text

   group               side   budget ps top side ps  on pin                 flat slack ps  new ps  change
   slot_inputs         input        915       884.7  u_bank1/req_ptr[25]             45.0     905     -10
   fill_valid_inputs   input        820       778.5  u_bank4/fill_valid              70.2     815      -5
   fill_data_inputs    input        890       880.3  u_bank0/fill_node[191]          54.6     910     +20
   cfg_inputs          input        750       620.4  u_bank0/cfg_resend             305.3     775     +25
   miss_inputs         input        735       579.2  u_bank0/miss_ready             244.8     700     -35
   reset_inputs        input        505       478.2  u_bank5/core_rst_n             169.8     565     +60
   lane_valid_outputs  output       870       893.9  u_bank4/rsp_valid[2]            53.9     920     +50  top side over budget
   lane_data_outputs   output       815       887.5  u_bank7/rsp_retry               41.9     910     +95  top side over budget
   miss_outputs        output       820       801.6  u_bank0/miss_valid             105.4     855     +35
   fill_outputs        output       785       708.1  u_bank0/fill_ready             183.9     800     +15
   hub_outputs         output       805       840.0  u_bank3/status_idle             69.7     875     +70  top side over budget

These budgets were put in the partition's SDC, in sign-off's port entries
and in the wire plan for run C12 (section 10).

10. C12: B18 not kept
=====================

Run C12 closed the partition against B18 three times. At 910 ps on the
response data the node outputs missed by 4.3 to 14.2 ps, because their
flops are clocked 23 ps after the partition's mean, while the retry flag
kept +35.2 ps; the retry flag then got a budget of its own (910 ps) and
the node and tag 890 ps. At 910 ps on the fill data the second build
missed hold at the fast corner by up to 9.2 ps on 226 fill inputs, whose
setup left the hold repair no room; the fill data went back to 890 ps.
The third build passed its whole sign-off (setup +16.1 ps, hold +8.5 ps),
but two figures of the release moved with it:

=========================================  ==============  ==============
Figure                                     B17 (C11, D8)   B18 (C12)
=========================================  ==============  ==============
partition's own insertion delay, slow      187.5 ps        210.2 ps
partition power on the workload            30.72 mW        30.87 mW
top's port registers, slow (own check)     439.4 ps (D8)   463.1 ps
=========================================  ==============  ==============

The tighter output budgets upsized the output flops (``SDFHx4`` on the
response nodes), which costs 0.15 mW a partition, 1.2 mW at the top, and
the partition's tree came out 23 ps deeper, which the top's registers
follow. Both targets of the release (the top's power no higher than
264.7 mW and the insertion delay within 450.0 ps) rank above the budgets,
so B17's budgets stand, and the partition is the one of runs K6 and D8.
The top's sides over B17 are listed with the release run's figures.

In the release run C15 (B17's budgets, the register-gated partition), flat
timing in ``func`` at the slow corner passed, and pin by pin the top took
more than B17 on three output groups, each with flat slack:

.. code-block:: text

   group               side   budget ps top side ps  flat slack ps
   lane_data_outputs   output       815       861.0           62.9
   miss_outputs        output       820       821.3           71.0
   hub_outputs         output       805       855.8           81.6

The item stays open with these figures.
