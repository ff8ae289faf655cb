=================================================
K1: hold buffers on the top's worst setup path
=================================================

Run K1 takes the routed top of run C3 (commit 057e490) through the final
stage again with the changed ECO (``make rnc-final`` on six threads, from
C3's ``5_route.odb``), and its slack and electrical checks were signed off
(``signoff run signoff/rnc.toml --only slack,electrical``). The hold
buffers were sorted by ``flow/rnc/hold_report.tcl`` on the final DEF and the
flow's fast-corner SPEF of each run, with the functional constraints as the
flow reads them (``scan_en`` free).

1. Report lines
===============

The top's worst setup path of C3 at sign-off (functional mode, slow corner)
runs from bank 3's ``rsp_valid[0]`` through port 0's lane to its response
queue. Behind the lane's last gate, on the trunk that every bank's response
to port 0 shares, it carries nine hold buffers with 208 ps of delay::

  0.2970  0.6389 v u_bank3/rsp_valid[0] (rnc_bank)
  ...
  0.0983  1.2022 v g_port[0].g_corridor.u_lane_near_a/_0120_/Y (AO221x2_ASAP7_75t_SL)
  0.0335  1.2357 v g_port[0].g_corridor.u_lane_near_a/hold67104/Y (BUFx2_ASAP7_75t_L)
  ...     (seven more)
  0.0243  1.4133 v g_port[0].g_corridor.u_lane_near_a/hold120595/Y (BUFx2_ASAP7_75t_L)
  0.0235  1.4368 v g_port[0].g_corridor.u_lane_near_a/rebuffer13977/Y (BUFx6f_ASAP7_75t_SL)
  0.0802  1.5169 v g_port[0].u_rsp_queue/_3657_/Y (OA21x2_ASAP7_75t_L)
                 1.5171   data arrival time
                 0.0375   slack (MET)

2. Cause
========

Read at the fast corner on sign-off's parasitics, the worst hold path
through those nine buffers starts at the near bank 0 and has 167.5 ps of
slack, so none of them is needed, on the trunk or on a branch. The flow's
own extraction of the final database gives the same, 171.8 ps.

Eight of the nine came from the hold repair after global routing (numbers
63846 to 67278 and 120071 to 120678). On the global route's parasitics the
same path had 94.7 ps of slack with all nine in place. The difference is in
the clock tree. The global route's estimate prices the long clock wires of
the top at about twice their extracted delay, while their capacitance
agrees within 5 %:

=================================  =============  ==========
Clock stage (fast corner)          Global route   Extracted
=================================  =============  ==========
``clkbuf_3_1_0_core_clk``          65.8 ps        38.9 ps
``clkbuf_7_4_0_core_clk``          67.4 ps        34.0 ps
``clkbuf_9_3__f_core_clk``         67.4 ps        36.2 ps
response queue's clock gate        67.2 ps        46.5 ps
``clknet_7_4_0_core_clk``, wire    6.72 fF        6.44 fF
=================================  =============  ==========

The response queue is clocked through four more long stages than bank 0,
so on the global route its capture clock is 163 ps late against 68 ps for
the launch, and hold looks about 90 ps shorter than it is. In the middle of
its first pass the repair read port 0's response-queue inputs 15.9 ps short
of hold, and padded the lane's shared trunk, where one buffer serves every
bank.

3. Fix
======

The routed ECO (``flow/rnc/eco.tcl``) now reads the routed top on extracted
parasitics and takes out, one at a time, every hold buffer on a path within
150 ps of setup (``ECO_RECOVER_SETUP``) whose hold slack stays at least the
ECO's hold margin plus 10 ps above its own delay. Each is checked on the
timing left by those taken out before it. The nets that lose a buffer are
routed again with the flow's layers and capacity, before the ECO's repair.
Hold buffers that extraction still needs stay where the repair put them.
The estimate of the clock wires on the global route was not changed, so
the repair after global routing still pads on it.

The ECO's report of K1::

  before  setup     14.9 ps, tns        0.0 ps; hold     8.6 ps
  hold buffers within 150 ps of setup 1073, 841 taken out, 221 nets routed again
  recover setup     65.3 ps, tns        0.0 ps; hold     8.7 ps
  after   setup     56.5 ps, tns        0.0 ps; hold     8.7 ps
  SLVT share 33.1 % before, 24.4 % after, 4800 of 18059 candidates back to LVT
  final   setup     56.6 ps, tns        0.0 ps; hold     8.7 ps

The worst setup path at sign-off keeps its start and end, and carries no
hold buffer::

  0.2970  0.6388 v u_bank3/rsp_valid[0] (rnc_bank)
  ...
  0.0833  1.3185 v g_port[0].g_corridor.u_lane_near_a/remap63682/Y (OR2x6_ASAP7_75t_L)
  0.0682  1.3866 v g_port[0].g_corridor.u_lane_near_a/remap55160/Y (OR2x4_ASAP7_75t_SL)
  0.0475  1.4341 v g_port[0].g_corridor.u_lane_near_a/rebuffer14073/Y (BUFx12f_ASAP7_75t_SL)
  ...
                 1.4992   data arrival time
                 0.0553   slack (MET)

4. Before and after
===================

The table gives the sign-off figures and the hold report of each run.

=====================================  ===========  ===========
Figure                                 C3           K1
=====================================  ===========  ===========
setup slack, sign-off                  +37.5 ps     +55.3 ps
hold slack, sign-off                   +8.4 ps      +8.6 ps
electrical check                       pass         pass (13 of 13)
hold buffers on the worst setup path   9 (208 ps)   0
hold buffers in the top                4,661        3,820
worst hold slack, flow, fast corner    8.6 ps       8.7 ps
=====================================  ===========  ===========

The top's hold buffers by the worst early path through each, from the
hold report of each run:

=============================  ======  ======
Path through the buffer        C3      K1
=============================  ======  ======
input port to flop D           2,269   2,052
input port to flop SE          28      28
partition output to flop D     1,620   1,027
partition output to flop SI    2       2
top flop to flop D             310     279
top flop to flop SI            432     432
Total                          4,661   3,820
=============================  ======  ======

Most of those taken out stood on paths from the partitions' outputs. Scan
links keep theirs: their paths have setup to spare, so the ECO does not
consider them.

5. What was not run
===================

K1 was signed off for slack and electrical only, on C3's partition and
route. Routing, DRC and the other checks of the top were not run on it;
the whole sign-off follows with the clean-checkout run. The estimate of the
clock tree on the global route, the cause, is left as it is, and the hold
buffers off the setup-relevant paths that it added were not taken out.
