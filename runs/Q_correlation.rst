===================================================
Q1 to Q3: the flow's timing against sign-off's, top
===================================================

The routed ECO of the top times its repairs on the flow's own extraction,
and in run W17 it read +19.7 ps where sign-off read -4.1 ps on bank 3's
rsp_valid[0] to port 0's queues. Runs Q1 to Q3 read the routed top of the
clean-checkout run C3 (commit 057e490) again to find where the two readings
part.
Nothing was rebuilt. Each figure is at the slow corner in the functional
mode, with the constraints of ``constraints/func/rnc.sdc`` and their
derates.

Four readings were compared: OpenSTA in OpenROAD 26Q2, the timer that
sign-off runs, and the flow's timer, each on sign-off's parasitics
(``parasitics/SS.spef`` of C3's sign-off run) and on the flow's own
(``final/rnc_slow.spef``, written after the ECO). The flow's SPEF gives its
timer exactly what the ECO's own extraction gives it. Set up as the ECO is,
with both corners, the timer reads +52.685 ps setup and +8.572 ps hold on
it, and the last line of C3's ECO report reads +52.7 ps and +8.6 ps.

1. Worst path and worst slews
=============================

The table below gives the slack of sign-off's worst setup path, bank 3's
rsp_valid[0] to ``g_port[0].u_rsp_queue/head_node_q[99]``, and the slew at
sign-off's worst slew pin and at the pin of widest gap, in each timer with
each set of parasitics. The flow's timer had the libraries that sign-off
reads and one corner. OpenSTA on sign-off's parasitics repeats sign-off's
figures to the last digit.

===============================  ============  ============  ============  ============
Figure                           OpenSTA,      OpenSTA,      flow timer,   flow timer,
                                 sign-off's    flow's        sign-off's    flow's
                                 parasitics    parasitics    parasitics    parasitics
===============================  ============  ============  ============  ============
setup slack, worst path          +37.46 ps     +58.09 ps     +36.94 ps     +57.43 ps
slew at load_slew120897/A        270.78 ps     235.24 ps     270.80 ps     235.25 ps
slew at rsp_landing_423255/A     266.00 ps     167.27 ps     266.01 ps     167.46 ps
===============================  ============  ============  ============  ============

The parasitics make the whole gap, 20.5 ps of slack on the path and up to
1.59 times the slew, while the two timers agree within 0.7 ps and 0.2 ps on
the same file. On the path, the flow's parasitics bring the launching clock
12.4 ps earlier and the data 10.0 ps faster, and the capturing clock with
its pessimism removal 1.9 ps earlier.

These were ruled out on the way:

* Totals. On the path's long nets the two extractions give the same
  resistance and capacitance within 1% (``net16831``: 3,178 against
  3,162 ohm and 37.9 against 37.7 fF).
* Vias. The flow's extractor takes the via resistances that sign-off sets
  (17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6 and V7, in
  its own layer report), and the 17.2 ohm via at each pin stands in both
  files. Run W17 had already seen no change from setting them in the
  database.
* Layer resistance. Sign-off's total resistance per net is 1 to 2% over
  the flow's (medians by net size).
* Corner scaling. The kit has one model of extraction rules, both sides
  extract with it, and sign-off's SS, TT and FF files are identical.
* Derates and pessimism removal. Both timers take the SDC's 1.05 and 0.95
  on cells and nets. The path's clock pessimism removal is 11.39 ps in
  OpenSTA and 11.43 ps in the flow's timer.
* Delay calculation and reduction of the RC trees. On the same file the
  timers differ by 0.7 ps at most, as the table shows.

2. Cause
========

Sign-off's extractor puts the whole coupling capacitance of each routed
segment on the segment's far node, the one away from the driver, and shares
only the ground capacitance between both ends. A straight run of M7 across
the rows is one segment. The flow's extractor cuts the same wire into
pieces of about 50 ohm with the capacitance spread along them. On the long
responses, where most of the capacitance couples to the next wire of the
bus, sign-off's reading therefore holds the load at the end of the wire.

The net that feeds ``rsp_landing_423255/A`` shows it. Both files give it
the same totals (2,449 against 2,442 ohm, 43.4 against 41.0 fF), but the
sign-off file has one segment of 2,144 ohm with 2.9 fF of ground at each
end and 36.7 fF of coupling at the far one, where the flow's has 51 pieces.
The Elmore delay to the landing buffer is 93.6 ps in sign-off's file and
50.9 ps in the flow's, and the far-end slew 266.0 ps against 167.5 ps. The
net of ``load_slew120897/A`` has one segment of 2,148 ohm with 15.9 fF of
coupling at its far end (Elmore 115.0 against 98.5 ps), and the path's
``net16831`` one of 1,265 ohm with 15.7 fF (Elmore 67.9 against 57.8 ps).

The whole design was checked with a scratch script that computes the
Elmore delay of each of the 151,213 load pins from both files. Moving half
of each node's coupling to its neighbour towards the driver brings
sign-off's delays onto the flow's, as the table below shows.

==================================  =================  ==================
Elmore delay, sign-off less flow    sign-off's file    half the coupling
(52,988 pins of 2 ps or more)                          moved back
==================================  =================  ==================
95th percentile                     +3.30 ps           +0.09 ps
largest                             +42.72 ps          +3.39 ps
ratio, 95th percentile              1.34               1.01
==================================  =================  ==================

A smaller difference runs the other way. The flow's extraction holds 6.7%
more capacitance than sign-off's over the design (369.9 against 346.5 pF),
most of it on short nets (sign-off's is 17% lower on nets under 0.5 fF).
The flow therefore reads short paths slower than sign-off does.

3. Settings of the flow tried
=============================

No setting of the flow's extraction or timer places the coupling as
sign-off's extractor does. The table below gives the worst path's slack in
the flow's timer with each setting tried, against sign-off's +37.46 ps.

============================================  ============
Extraction setting                            Worst path
============================================  ============
as the ECO extracts                           +57.43 ps
without the platform's wire values            +57.43 ps
resistance from the technology LEF            +54.40 ps
coupling threshold 100 fF                     +57.43 ps
context depth of one layer                    +67.55 ps
coupling search of one track                  +74.08 ps
resistors of at most 1,000 ohm                +55.18 ps
resistors of at most 2,000 ohm                +50.39 ps
one resistor for each net                     +48.14 ps
the tool's older extraction engines (three)   +44.98 ps
sign-off's parasitics read                    +36.94 ps
============================================  ============

Longer resistors bring the path closer, because the tool then lumps each
stretch of wire into fewer sections that keep its Elmore delay, but they
widen the slew gap (run Q3 below). The older engines read more capacitance
on long nets and keep it spread, so their long-net delays stay as low
against sign-off's. Neither was taken.

What does match is the open extractor itself. OpenROAD's extract_parasitics
with the kit's rules file, after the platform's via resistances are put on
the cut layers of the technology, writes from C3's final DEF a SPEF that is
identical to sign-off's but for its date and divider lines, in 65 s on
four threads. The flow's timer reads it as it reads its own (run Q2). The
ECO's repair rounds extract inside the tool, so the repair itself keeps the
flow's extraction and needs its margin.

4. Correlation over the worst endpoints and slews
=================================================

``flow/rnc/correlation.tcl`` and ``flow/rnc/correlation.py`` measure the
residual over sign-off's 100 worst setup endpoints (from its
``timing/func/SS/sta.tsv``) and its 100 worst slew pins, which OpenSTA
lists from sign-off's parasitics and which must begin with the worst pin of
sign-off's own ``max_slew.rpt``. The flow's timer, set up as the ECO's,
then reads the same endpoints and pins. The whole measurement took 86 s on
four threads. Run Q1 is the flow as it stands, Q2 the flow's timer on the
open extractor's SPEF and Q3 the flow's extraction with one resistor for
each net. Q1 printed::

                                          mean    median       p90       p95       min       max
  setup slack, flow less sign-off         8.86     15.15     21.53     22.19    -17.81     23.97  ps
  slew, sign-off less flow               40.35     65.38     72.42     73.08    -28.96     98.53  ps
  slew, sign-off over flow                1.28      1.43      1.52      1.54      0.87      1.59

  widest setup gap   g_port[0].u_rsp_queue/head_node_q[5]$_DFF_P_/D: flow 101.5 ps, sign-off 77.6 ps
  widest slew ratio  rsp_landing_423255/A: flow 167.5 ps, sign-off 266.0 ps
  setup margin that covers every endpoint here   24.0 ps
  flow slew that stays within every limit here   201.5 ps
  pins held constant, not timed by the flow: 5, sign-off up to 217.8 ps at load_slew24365/A

The three runs compare as follows.

=====================================  ============  ============  ============
Residual, 100 endpoints and 100 pins   Q1            Q2            Q3
=====================================  ============  ============  ============
setup, flow less sign-off, mean        +8.86 ps      -1.83 ps      +2.33 ps
setup, flow less sign-off, p95         +22.19 ps     -0.15 ps      +15.22 ps
setup, flow less sign-off, largest     +23.97 ps     -0.07 ps      +17.13 ps
slew, sign-off over flow, median       1.43          1.00          1.48
slew, sign-off over flow, largest      1.59          1.00          1.63
flow slew within every limit           201.5 ps      305.3 ps      195.9 ps
=====================================  ============  ============  ============

In Q1 the flow reads the response paths (bank to the ports' response and
retry queues, 73 of the 100) 0.6 to 24.0 ps faster than sign-off, and the
walker input paths (25 of them) 6.7 to 17.8 ps slower. The ECO's setup
margin of 35 ps covers the largest gap of C3 (24.0 ps, W17's 23.8 ps) by
11 ps. Its slew aim of 205 ps is 3.5 ps over the 201.5 ps at which every
listed pin would stay within its limit at sign-off's ratio; the partitions'
inputs have limits of 305 to 315 ps.

In Q2 the flow is never more than 0.1 ps optimistic. The walker input
paths still read 2.4 to 8.1 ps slower there, because their input delays
count from a reference clock pin that the constraints' helper picks when
the constraints are read. Sign-off reads its parasitics first and gets
``g_port[3].u_retry_queue/g_entry[3].tag_q[4]``; the ECO reads them after
the constraints, and the helper picks other registers in the flow's timer.
Read in sign-off's order, ``first_ptr_q[7]`` of port 3 comes 2.7 ps closer
(75.7 against 81.1 ps).

5. Failure cases
================

Each input fault below stopped the measurement with exit status 1 and
the message shown.

=============================================  ===========================================================
Input                                          Message
=============================================  ===========================================================
flow SPEF missing                              ``.../rnc_none.spef is missing or empty``
flow SPEF cut after 20,000 nets                ``parasitics of ... are incomplete: Found 39177
                                               unannotated drivers.``
sign-off's facts without slack rows            ``no_slack.tsv holds no setup slack rows``
slew row without its verdict                   ``cannot read the slew row 'load_slew120897/A ... MET'``
worst slew not sign-off's                      ``worst slew load_slew120897/A 265.00 ps here, ...
                                               270.78 ps in .../max_slew.rpt``
flow side with half the pins                   ``flow.tsv lacks 50 of 100 pins``
=============================================  ===========================================================

The first version of the sign-off side asked for OpenSTA's divider command
from inside its own namespace, found none, and read sign-off's SPEF with
20,947 drivers bare; its annotation check stopped it.

6. Not run and open
===================

* Hold at the fast corner and the scan-shift mode were not compared.
* The ECO's repair rounds extract only part of the nets exactly; their own
  reading was not compared, only the full extraction after them.
* The ECO was not run again, neither with other margins nor with the open
  extractor's SPEF. The databases of W9 and W17 were not at hand; their
  figures are those of their records.
* The walker input paths depend on the session as well: with one corner
  and the constraints read first, the flow's timer reads port 3's
  ``first_ptr_q[33]`` 3.4 ps faster than sign-off, where the ECO's
  two-corner session reads it 2.7 ps slower. Only the two-corner reading
  was measured over the 100 endpoints.
* Five of sign-off's 100 worst slew pins lie on nets that case analysis
  holds constant (up to 217.8 ps, under the limit of 320 ps). The flow's
  timer gives them no slew, so the ECO's repair cannot see them.
* Sign-off's placement of the coupling is pessimistic against a spread
  wire, by up to 1.8 times the Elmore delay on a single M7 run. It is
  sign-off's reading and stays the one that the flow aims at.
