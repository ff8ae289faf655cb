=====================================================================
C17 and C18: the miss-table generation kept across a core reset
=====================================================================

A fill requested before a core reset could be taken after it. The miss
table cleared every entry's generation at a core reset, so after the reset
only the 4-bit epoch told an old answer from a new request. The epoch can
come back in two ways under the host procedure: a host that chooses a
returning epoch after two core resets (the sequence testbench's case
``stale_fill``), and a register-0 repeat after a link reset that the router
holds across a core reset (counterexample L7 of the link model, case
``held_repeat``). In both, the old fill and the new request carried the
same flit, and the walk returned a node of an earlier tree.

This record gives the change, the directed cases before and after it, the
first layout of the change (C17), which stopped in the top's routed ECO,
the ECO's fix, and the clean run C18.

1. Change
=========

The miss table clears ``gen_q`` during its reset only while its new input
``keep_gen`` is low. The partition drives ``keep_gen`` from its
``cfg_resend`` port, and the top drives the banks' ``cfg_resend`` high
while the core logic is in reset and the core-side link reset is not
asserted (commit 0ff865f). A core reset alone therefore keeps every
generation, and a reset of both restarts them, as at power-on. No port
was added to either level.

The locked testbenches were changed with it: the top's home model and the
partition bench accept a generation that continues across core resets.
On the RTL before the change, the top bench's ``reset_core`` run fails
(Verilator: ``entry 30 generation 1 after 2 across 1 core resets``) and
``reset_link`` and ``reset_both`` pass.

The directed cases, on the RTL before (1cbc02d) and after (0ff865f) the
change, are given below, in Verilator and in the four-state simulator.
Each was run with ``make bench-sequence``.

=================  ====================  ====================  ====================  ====================
Case               Verilator, before     four-state, before    Verilator, after      four-state, after
=================  ====================  ====================  ====================  ====================
``stale_fill``     FAIL, old fill taken  FAIL, old fill taken  PASS                  PASS
``held_repeat``    FAIL, old fill taken  FAIL, old fill taken  PASS                  PASS
``config_router``  PASS                  PASS                  PASS                  PASS
``port_closure``   PASS, 5 cycles        PASS, 5 cycles        PASS, 5 cycles        PASS, 5 cycles
=================  ====================  ====================  ====================  ====================

On the old RTL, ``held_repeat`` ends with ``old fill taken, the walk
returned tree version 1, read before the resets, instead of 2; request
flits 4540810624b863e0 before the resets, 4540820624b863e0 after the link
reset and 4540810624b863e0 after the held register 0 repeat``. After the
change, the request after the held repeat carries generation 3
(``0x4540830624b863e0``).

2. C17: the routed ECO left port nets open
==========================================

C17 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
0ff865f. The partition passed sign-off (28 checks, setup +7.6 ps, hold
+1.5 ps, against +21.0 ps and +3.0 ps in C16). The top stopped in its
routed ECO::

    Error: eco.tcl, 249 ECO: nets left open: scan_en {scan_out[5]}
    {walker_req_ptr[36]} {walker_req_ptr[47]} ... {walker_rsp_node[516]}

The new partition's fast view gives some ``rsp_node`` outputs up to 37 ps
less clock-to-output than C16's, and the top's flow put in more hold
buffers: 2,788 at the clock tree and 1,920 after global routing, against
1,335 and 452 in C16. The ECO then took 3,033 of 4,712 out again, since
the routed wires did not need them, and routed 4,313 nets again (C16: 190
and 355). Why the flow's hold estimate before routing overshoots this much
was not analysed.

The ECO's next step routes again every net that runs far round (run C4),
149 nets here. The global router's congestion repair took scan_en,
test_mode, ``scan_in[2]`` and ``scan_out[5]`` with them, nets from the
scan ports at the south edge, and left these four with no wire. The fault
passes that follow routed the open nets again three times and ended with
40 open nets, walker ports among them.

The ECO stage was run again on C17's pre-ECO database with each candidate
fix, one at a time. The table below gives the outcome of each.

==  ====================================================  ================================  ========  =======  =====
#   ECO variant                                           Route faults, open nets           Setup     Hold     SLVT
==  ====================================================  ================================  ========  =======  =====
E1  as in C17                                             4 nets before, 40 after, 3 passes stopped   n/a      n/a
E2  test port nets kept from the reroute                  the same as E1                    stopped   n/a      n/a
E3  E1 with the detailed router's full 64 iterations      14 nets left open                 stopped   n/a      n/a
E4  no net routed again                                   none                              +35.7 ps  +8.6 ps  4.5 %
E5  only the 6 nets over the slew limit routed again      none                              +32.7 ps  +8.6 ps  24.7 %
E6  E5, SLVT recovery against the slack it starts from    none                              +32.8 ps  +8.6 ps  4.5 %
==  ====================================================  ================================  ========  =======  =====

The reroute exists for slew. In E4 the worst of the 149 nets reached
289 ps at a pin on the ECO's extraction, over the repair's limit of
180 ps, so E4 was not taken. In E5 the setup slack after the reroute,
32.7 ps, lay under the 35 ps margin, and the SLVT recovery kept no group
because it required the margin after each group. E6 keeps a group that
leaves setup and hold no worse than the lower of the margin and the slack
before the recovery. E6 is commit a4a5ff2. Sign-off's timing checks on
C17's build with E6 (``signoff run --only
slack,electrical,corners,parasitics``) passed with setup +20.2 ps and hold
+9.4 ps.

3. C18
======

C18 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
836c0b9, with an empty build folder. That commit holds the change, the
ECO's fix, the held_repeat case and the flat-timing sweep that measures
output pins again from their worst paths (flow/flat README, section 2.5).

Both levels passed their whole sign-off:

.. code-block:: text

   SIGNOFF PASS rnc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rnc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   port_skew/func/SS/core_clk 0.0080614 ns (at most 0.05555), g_port[2].u_rsp_queue/g_entry[3].node_q[228]$_DFF_P_/CLK at 0.4164, mean 0.4244; 0 of 1662 port registers over
   drop/VSS 1.116 % (at most 2), 7.81 mV at u_bank7 (508.032, 97.497)
   power_mw 261.361 (rnc), 30.295 (rnc_bank)

The figures against C16 are given below.

==========================================  ===============  ===============  ===============  ===============
Figure                                      ``rnc_bank`` C16 ``rnc_bank`` C18 ``rnc`` C16      ``rnc`` C18
==========================================  ===============  ===============  ===============  ===============
setup slack, worst mode and corner          +21.0 ps         +7.6 ps          +40.2 ps         +20.2 ps
hold slack, worst mode and corner           +3.0 ps          +1.5 ps          +9.6 ps          +9.4 ps
power on the workload, typical corner       30.31 mW         30.30 mW         261.17 mW        261.36 mW
cells from synthesis                        12,922           12,917           31,615           31,569
``core_clk`` insertion, port registers      n/a              n/a              427.9 ps         424.4 ps
static drop, worst rail                     0.261 %          0.227 %          1.116 %          1.116 %
first global route, edges over              1                0                7                10
hold buffers, by instance name              n/a              n/a              1,902            2,022
routed ECO's final setup and hold           n/a              n/a              +59.0, +9.6 ps   +32.8, +8.6 ps
==========================================  ===============  ===============  ===============  ===============

The partition lost 13.4 ps of setup and 1.5 ps of hold, and its own
insertion delay fell from 202.9 to 193.7 ps. Its worst path was not
compared with C16's, so the loss is not explained here. The top's routed ECO ended 2.2 ps under its 35 ps
setup margin, which covers the flow's extraction reading long paths
faster than sign-off's (run W17); sign-off read 12.6 ps less than the ECO.
The top's first global route has 10 edges over by one track each, all near
the south edge (x 59 to 141 um, y 30 to 55 um), and none at the notch
strip, which held C16's seven (signoff/pending).

The project's own checks, all run by ``make signoff`` itself:

.. code-block:: text

   SCAN PASS rnc_bank: every chain shifts its pattern, every flop is on a chain
   RESET PASS rnc_bank: no control output unknown after reset
   SCAN PASS rnc: every chain shifts its pattern, every flop is on a chain
   RESET PASS rnc: no control output unknown after reset
   OUTLINE PASS
   VT SHARE PASS      (partition 7.5 %, top 4.5 %, whole design 6.7 %)
   CHANNELS PASS      (widest 6.480 um, from u_bank2 to u_bank4)
   DROP PASS          (together VDD 1.074 %, VSS 1.343 %)
   FLAT TIMING PASS   (func slow +17.8 / +20.9 ps, func fast +172.8 / +9.4 ps,
                       shift slow +2,942.9 / +20.9 ps, shift fast +3,703.1 / +9.4 ps)
   PORT BUDGETS PASS
   make_bad.py: partition_slow.spef: no parasitics of clknet_0_core_clk in .../rnc_bank_slow.spef
   least insertion delay 221.6 ps + partition's own 193.7 ps = 415.3 ps
   Error: clock_tree_report.tcl, 900 core_clk insertion delay at the port registers 462.0 ps, limit 456.8 ps: over

``make signoff`` ran every step and exited 2. Two own checks failed:

* The flat checks' self-test could not make its bad SPEF: it dropped the
  net ``clknet_0_core_clk``, which the new partition's tree does not have.
  The generator now drops the first net named like
  ``clknet_*_core_clk`` (commit 130f10b), and ``make flat-selftest`` on
  C18's build at that commit failed every bad input as it must, the
  flat-timing case with ``parasitics incomplete``.
* The insertion check reads 462.0 ps at the top's port registers against
  the specification's bound of 456.8 ps, 110 % of the least insertion
  that the floorplan allows. The bound follows the partition's own tree,
  which came 9.2 ps shallower (193.7 against 202.9 ps), while the top's
  port registers came only 1.5 ps earlier than in C16 (462.0 against
  463.5 ps). Sign-off's own figure is 424.4 ps. The miss is listed in
  signoff/pending; no attempt on it was made.

The port-budget check passes at both corners with the sweep of commit
fad7a9a. C18's top takes more than the B17 budgets on the configuration
inputs (755.2 against 750 ps, on ``cfg_resend``, which now passes the
top's keep gate), the response valids (902.4 against 870 ps), the
response data (903.6 against 815 ps) and the hub outputs (822.0 against
805 ps), each with flat slack (90.3, 42.6, 44.1 and 89.5 ps).

``signoff run --release`` was run on C18's build at commit d87087e, after
the sign-off runs of ``make signoff`` had ended, each level into a folder
of its own, the partition first. Commit d87087e adds the sequence
testbench's case ``generation_restart``, the partition's extra bench, a
proof's time limit and the recorded figures, and no input of the layout.
Both passed with the record compared:

.. code-block:: text

   SIGNOFF PASS rnc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rnc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

4. Not run or not analysed
==========================

The partition's loss of setup and hold slack, the top's hold-buffer
overshoot before the routed ECO and the shift of the top's global-route
overflow to the south edge were not analysed. No second layout was made
for the insertion miss. A landing run (``.ci/run`` from a clean clone with
an empty HOME) at commit 38b089c failed only in the proofs step, where the
bank's all-invariant induction ran past 600 s beside a sign-off run; with
its own limit (commit 04f76b4) the landing run at 9379e6a passed 27 of 27
steps.
