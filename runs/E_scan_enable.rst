==============================================
E1 to E3: the scan enable timed in shift mode
==============================================

Runs E1 to E3 read the release layouts of run C3 again, without a rebuild,
with shift constraints in which ``scan_en`` is free. E1 is the partition
and E2 the top, each a sign-off run of its timing checks
(``signoff run signoff/NAME.toml --only
slack,electrical,sdc,constrained,exceptions,clocks,crossings -j 4``). E3 is
the two shift sessions of flat timing (``flow/flat/flat_timing.tcl``, slow
and fast) on C3's final netlists and parasitics. The enable's tree and its
worst paths were read in a timer session of their own on each level's
sign-off database and parasitics, with the same constraints.

1. Cause
========

In C3 both modes held ``scan_en`` by case analysis, at 0 in functional
mode and at 1 in shift mode, so no path from it was timed at sign-off.
Neither were the test enables of the clock gates, nor the enable's
buffers. The sign-off timing of C3 shows the constant in each shift
session::

  sdc  set_case_analysis  1  ports:scan_en

C3's flat timing, which reads the same shift constraints, had to hold the
878 clock gates' test enables at 0 so that the timer passed their clocks.
The flow does time the enable, in functional mode only and with no outside
delay. At the top it cuts the enable's setup and repairs its hold. In the
partition both are timed at the functional period.

2. Fix
======

The shift constraints of both levels hold only ``test_mode``, and
``scan_en`` gets an input delay in their place. The top's delay is the
tester's 4,000 ps, 40% of the shift period as for ``scan_in``, with a
minimum of 0. It is given against ``link_clk`` as well, so that the top's
``link_clk`` flops and clock gates get setup and hold checks with the two
clocks in phase. The partition's pin gets 7,000 ps, which adds 30% of the
period for the top's tree. The common constraints apply the delay to
``scan_en`` alone and leave it at 0 where no mode file sets it, so the
functional constraints and the flow are unchanged. The partition's
sign-off configuration holds the pin to its budget (a ``scan_en`` entry of
7.0 ns in shift mode).

Once ``scan_en`` was free, the crossings check also searched shift mode,
which it had not done in C3. Its first run on E2 failed::

  FAIL  crossings    10 of 12 items passed, 62 s
    fail unlisted/shift: 700 crossings with no [[crossing]] entry: core_rst_n
         (asynchronous) to u_reset_ctrl.u_core_sync.stage2_q (core_clk), ...
    fail qualified/u_fifo_in.g_entry[*].data_q: in mode shift, scan_out[6]
         takes u_fifo_in.g_entry[*].data_q with no select, enable or clock
         gate that follows from a listed synchroniser out of link_clk

The crossings of shift mode are those of functional mode with the reset
synchronizers bypassed. The top's configuration now has three entries for
shift mode alone: the bypassed resets (scheme other), the synchronized
core reset into the link domain (scheme reset, as in functional mode), and
the ends of chains 3 and 6 at ``scan_out`` (scheme other). The run after
passed 15 of 15 items.

The partition's budget was first set at 5,000 ps and then at 6,000 ps. In
E2 the top's tree took 1,880 ps from the pin to ``u_bank3/scan_en`` at the
slow corner, and in E3 the enable reached that pin 5,988 ps after the
partitions' mean clock arrival. 6,000 ps would leave 12 ps, so the budget
is 7,000 ps.

A copy of the partition's shift constraints with 9,500 ps in place of
7,000 ps was run through the slack check, to see that the enable is timed
at all. It failed as it must::

  FAIL  slack        33 of 36 items passed, 101 s
    fail setup/shift/SS: -0.38718 ns (at least 0), scan_en to
         u_miss_table.g_entry[1].u_gate.u_icg/SE; 2226 of 13684 endpoints miss

3. Results
==========

The figures of the enable before and after the change are given below.
Slack is sign-off's, setup at the slow corner and hold at the fast one.
The slew is the worst on any pin of the enable's tree at the slow corner,
against the library's limit of 320 ps. C3 holds the enable constant, so it
has no figures of its own.

=================================  ===========  ================  ===========  ================
Figure                             C3 bank      E1 bank           C3 top       E2 top
=================================  ===========  ================  ===========  ================
``scan_en`` timed                  no           shift mode        no           shift mode
Enable endpoints                   0            4,352             0            10,520
Enable tree                        untimed      105 buffers,      untimed      306 buffers,
                                                13 levels                      29 levels
Worst enable setup                 n/a          +2,112.8 ps       n/a          +2,255.1 ps
Worst enable hold                  n/a          +29.3 ps          n/a          +29.4 ps
Worst enable slew                  n/a          143.7 ps          n/a          203.8 ps
Shift setup, every path            +5,800.3 ps  +2,112.8 ps       +4,618.7 ps  +2,255.1 ps
Shift hold, every path             +8.7 ps      +8.7 ps           +8.4 ps      +8.4 ps
Shift port registers, core_clk     903          4,252             1,662        9,811
Shift port skew, core_clk, slow    19.1 ps      19.1 ps           9.7 ps       34.1 ps
Timed endpoints                    19,326       23,678            49,985       60,505
Excepted endpoints                 0            0                 4,298        25,338
=================================  ===========  ================  ===========  ================

The partition's endpoints are its 4,252 scan flops and 100 clock gates.
Its worst setup is the clock gate ``u_miss_table.g_entry[1].u_gate.u_icg``,
whose enable arrives about 700 ps after the pin, and its worst hold is
``u_fill.ptr_q[6]``, two buffers from the pin. The top's endpoints are its
10,434 scan flops, 78 clock gates and the eight partition pins. Its worst
setup is ``u_bank3/scan_en`` under the 9 ns bound between the clocks, on
the delay against ``link_clk``. Against ``core_clk`` that pin has
+3,147.0 ps, and the ``link_clk`` clock gates have +3,978.0 ps. The
worst hold is ``g_port[1].u_rsp_queue/g_entry[1].node_q[127]``, three
buffers from the pin. The partition pins keep +637.0 ps of hold and the
``link_clk`` flops +532.8 ps. Functional mode is unchanged at both levels.

The top's tree starts with nine hold buffers in a row from the flow's
functional hold repair (about 270 ps at the slow corner), followed by a
chain of seven repair buffers that drive 15 to 66 loads each. Its setup is
cut in the flow, which leaves it about 1.9 ns long to the far banks. That is well
inside the shift period, so the flow needs no change for this target.

E3 times the whole path from the top's pin to the flops and clock gates
inside the partitions. Its shift sessions read:

==================================  ===========  ===========  ===========  ===========
Figure                              C3 slow      E3 slow      C3 fast      E3 fast
==================================  ===========  ===========  ===========  ===========
setup, every path                   +4,619.0 ps  +2,078.5 ps  +4,734.5 ps  +3,295.5 ps
setup through partition pins        +5,494.6 ps  +2,078.5 ps  +5,658.3 ps  +3,295.5 ps
hold, every path                    +25.4 ps     +25.4 ps     +6.4 ps      +8.5 ps
hold through partition pins         +90.5 ps     +90.5 ps     +30.8 ps     +30.8 ps
clock gates held at test enable 0   878          0            878          0
==================================  ===========  ===========  ===========  ===========

Its worst setup is the enable against ``link_clk`` into bank 3's clock gate
``u_miss_table.g_entry[1].u_gate.u_icg``, under the 9 ns bound. Against
``core_clk`` the same gate has +3,082.1 ps at the slow corner. The flat
summary gives no hold figure of the enable alone. Its worst hold through
the partition pins lies on other paths. The fast session's worst hold is
now +8.5 ps, where C3's +6.4 ps was read with the clock gates' test
enables held at 0.

4. Open and unchecked
=====================

* The changed shift constraints move recorded figures. The next whole run
  fails the record check until ``runs/signoff.csv`` is renewed: timed
  endpoints 19,326 to 23,678 in the partition and 49,985 to 60,505 at the
  top, and excepted endpoints 4,298 to 25,338 at the top. The excepted
  ones are the enable's endpoints, each counted under the 9 ns bound and
  the cut hold between the clocks, on the delay of the other clock.
* The ``link_clk`` flops are timed with the clocks in phase. Their setup
  of +3,978.0 ps sets the 3.9 ns within which ``link_clk`` must stay of
  ``core_clk`` while the enable changes.
* The minimum delay of 0 assumes that the tester never changes the enable
  before the clock reaches the block's registers. The worst hold of
  +29.3 ps rests on it.
* Not run: a whole sign-off run of either level, the flow, and the flat
  functional sessions, which read constraints that did not change.
