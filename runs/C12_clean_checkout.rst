=====================================
C12 and C13: clean runs of release 1.3
=====================================

Each run is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
the commit named, with an empty build folder, on this machine's default
of six threads for the flows.

1. C12: the partition closed against B18
========================================

C12 (commit 27e3d03, after two restarts at earlier commits for the budget
changes of runs/B_port_budgets.rst, section 10) closed the partition
against the budgets B18 and built the top on it with the planned clock
trunk. The partition passed its whole sign-off (28 checks, setup
+16.1 ps, hold +8.5 ps, 30.87 mW). The top's routed ECO ended at setup
+40.5 ps and hold +5.0 ps in the flow, and its sign-off found:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.002669 ns (at least 0), u_reset_ctrl.bank_reset_q[0]$_DFF_P_/QN
              to g_port[2].g_corridor.u_lane_near_b/select_q$_SDFF_PP0_/SI; 1 of 23860 endpoints miss
   PASS  power        4 of 4 items passed

The scan link that missed runs between two registers of the south strip,
a bank's reset register and a lane's select register, which hung on long
leaves of the walker strip's and the link hub's taps: the 38 registers
outside the walker strip and the hub spread over 75 ps (461.3 to
536.3 ps). ``make clock-insertion`` read 463.1 ps at the port registers
against 450.0 ps, because the partition's own insertion delay came out at
210.2 ps (C11: 187.5 ps). The top's own cells drew 19.36 mW on the
workload and the eight partitions 246.98 mW, 266.34 mW in all against
264.7 mW. The run was stopped during the top's DRC, after those checks.

Fixes: B17's budgets stand (budget record, section 10), and the south
strip's registers get taps of their own under each partition of the south
row (specification, section 6.5).

2. C13
======

C13 (commit e434853) builds the partition of runs K6 and D8 again (its
insertion delay 187.5 ps, 636 of 2,908 hold buffers out, setup +11.5 ps
and hold +3.4 ps in the flow) and the top with the south strip's taps.
