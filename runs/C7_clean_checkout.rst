============================================
C7 to C9: clean-checkout runs of release 1.2
============================================

Each run is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of
the named commit with an empty build folder, on six threads. The figures
are the sign-off command's unless the flow or a project check is named.
All SRAM figures rest on the SRAMs' abstract views and are estimates.

1. C7, commit 91b6080
=====================

C7 was the first run with the SRAM clock gates (partition as run G1). Both
levels signed off:

.. code-block:: text

   SIGNOFF PASS rnc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rnc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's power on the workload was 267.5 mW (1.1: 420.5 mW), with setup
+35.3 ps and hold +7.9 ps. The run was stopped during the top's own
checks, after both sign-off runs, to free cores for the next runs, so its
own checks and flat timing did not finish. Flat timing of C7's final files
was run on its own (func mode, both corners) and failed hold at the fast
corner by 7.2 ps on 51 endpoints, all top inputs from the walker ports:

.. code-block:: text

   Startpoint: walker_req_ptr[98] (input port clocked by core_clk)
   Endpoint: g_port[2].u_port_in/first_ptr_q[26]$_DFFE_PP_
     282.7 ^ u_bank5/u_miss_table.g_entry[15].way_q[1]$_DFF_P_/CLK (reference, early)
     354.3 ^ g_port[2].u_port_in/first_ptr_q[26]$_DFFE_PP_/CLK (capture, late)
      -7.2   slack (VIOLATED)

Flat timing takes the walker ports' budgets from the mean clock arrival of
all registers, which the partitions' 34,016 flops dominate, while the top
alone takes it from its own 9,822. The tree builder had placed every
partition's flops 12 to 16 ps ahead of the top's mean at the slow corner
(C6: within 5 ps of it), so the reference of flat timing came early and
the walker inputs' hold buffers, sized against the top's own mean, fell
short. Since C9 the top's clock step puts a delay buffer on the clock pin
of any partition whose flops lead the top's mean by more than 8 ps, reading
the partition's insertion delay from its own final timing report. In a
trial run T21 (the top of commit 3da27b1 with this step, on the partition of run G5), three partitions moved from -14.0, -11.2
and -12.7 ps to +8.9, +6.9 and +5.4 ps, and flat timing read +7.5 ps of
hold at the fast corner.

2. C8, commit 3da27b1
=====================

C8 added the gates beside the SRAM clock pins on SLVT (partition as run
G4), the wire estimate of the global route (record J), and the ECO's
return of every SLVT cell that the margins allow to LVT. The partition
signed off with 30.77 mW, setup +19.2 ps and hold +8.7 ps. The top did not:

.. code-block:: text

   FAIL  parasitics   4 of 56850 loaded nets have no or partial parasitics: scan_en, scan_out[2], scan_out[4], test_mode
   FAIL  lvs          opens: 4 of 56852 nets open: scan_en (hold37604/A on M1 at 12.835 51.102 um does not reach port scan_en), ...
   FAIL  routing      opens: 4 of 56850 signal nets open: ...
   SIGNOFF FAIL rnc (not signed off): 26 passed; failed: routing, lvs, parasitics

The four nets run from the scan and test ports, which stand on M5 across
the die's south edge west of the walker strip, to cells at the walker
strip's south end. Each was routed in the database before the ECO (41 to
63 um) and had no wire after it. The router's own wiring check lists them
as open, but the ECO checked only the router's spacing markers. Since C9
the ECO keeps these ports' nets and cells from the routed repair, routes
both nets of each hold buffer that it takes out, counts every open net as
a fault to route again, and stops on any that stays open.

The rest of C8's top passed, among them slack (setup +36.8 ps, hold
+8.7 ps), electrical, DRC, the static drop and power, 265.4 mW on the
workload, with 4.3 % of the top's cells on SLVT after the ECO (C6: 24.6 %).
The global route ended with 36 gcell edges over the adjusted capacity
(C7: 9, C6: 16), tightest at (8.0, 55.9) um, the walker strip's south end.

3. C9 and C10
=============

C9 (commit e0fe637) added the partition's hold-buffer recovery after
global routing, the port budgets of B17, the partition clock balance, the
ECO's recovery of every hold buffer and its check of open nets. Its
partition signed off (as run G6), and its top stopped in the clock step:
a delay buffer that brought its partition no nearer the top's mean was to
be taken out by the name given to it, but the tool adds a number to that
name. Commit 92e13ac takes it out by the name the tool gave it.

C10 (commit 92e13ac) signed off the partition and went through the top's
ECO, which routed again the one net of a router marker and left no net
open. The final stage then stopped in the router's marker check, which
failed on a line of the first route's report that it could not read:

.. code-block:: text

   route_markers.py: unparsed line in .../5_route_drc.rpt: bbox = ( 0.0970, 150.5760 ) - ( 0.0970, 150.5760 ) on Layer M4

The first route had left three wire-to-pin ties, marked with a point and
spaces inside the brackets, on walker port nets at the west edge
(``walker_req_ptr[98]``, ``walker_rsp_node[1015]`` and ``[1016]``). The
ECO had routed those nets again, and its own report of the final wiring
held only the 270 markers at the notch. Since commit 029b6eb the check
reads such boxes, and it lists the first route's markers without failing
on them, while every marker of the final wiring must still lie at the
notch.

4. C11, commit 029b6eb
======================

C11 is the release run of release 1.2. Both levels signed off:

.. code-block:: text

   SIGNOFF PASS rnc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rnc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================================  ==============  ==============
Figure                                     ``rnc_bank``    ``rnc``
=========================================  ==============  ==============
setup slack, worst mode and corner         +13.7 ps        +29.6 ps
hold slack, worst mode and corner          +3.4 ps         +8.6 ps
power on the workload                      30.72 mW        264.7 mW
static drop, VDD and VSS                   0.265, 0.317 %  0.869, 1.132 %
worst slew                                 94.5 of 100 ps  285.3 of 320 ps
clock insertion, slow corner               187.5 ps        592.1 ps
cells from synthesis                       13,276          31,007
=========================================  ==============  ==============

The top's global route ended with no gcell edge over the adjusted
capacity, tightest at (12.5, 57.0) um at 119 %, where C6 had 16 edges and
C8 36. The repair after global routing added 179 hold buffers. The tree
builder made a deeper tree of fewer buffers than in C8 (latency 410 to
612 ps against 283 to 487 ps at the slow corner after the tree), and the
clock step put a delay buffer on five partitions' pins, which left every
partition within 10.1 ps of the top's mean. The ECO took out 473 of 2,609
hold buffers, brought 10,950 SLVT cells back to LVT (SLVT 23.5 % to
2.4 %), routed again the one net of a router marker and 203 nets that ran
round, and ended with setup +39.9 ps and hold +8.8 ps. No net was open,
and every marker of the final wiring lay at the notch.

The project's own checks passed: the scan shift through both levels' chains
and the reset check, each with its faulty copies failing as they must; SLVT
share 7.0 % (partition), 2.4 % (top), 5.8 % (whole design); channels 6.480
um at most; layers; drop share 1.135 % (VDD) and 1.449 % (VSS) against 2.5
%; flat timing in all four sessions, +42.0 ps setup (func, slow) and +8.2
ps hold (func, fast), with the partitions at most 10.1 ps from the top's
mean. Pin by pin, the top takes more than the budgets of B17 on four output
groups: the response valids 880.0 ps (budget 870), the response data 827.2
ps (815), the miss requests 820.6 ps (820) and fill ready 796.4 ps (785),
each with 53.7 ps or more of flat slack; the other seven groups stay
within. ``make signoff`` ended with status 0 after 1 h 15 min (18:29 to
19:44).

