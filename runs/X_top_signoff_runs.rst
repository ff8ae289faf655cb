===========================================================
W4 to W12, B5 to B8: the top to sign-off on the second plan
===========================================================

Runs W4 to W12 take the top's second floorplan through the whole flow,
scan, clock tree, routing, the routed ECO and the final stage
(``make -f flow/rnc/rnc.mk rnc-final``, six threads), and W6, W9 and W12
through a whole sign-off run of the top. Runs B5 to B8 reopen the
partition for causes that the top's reports showed on the partition's
side, each with a whole sign-off run of the partition. Sign-off figures
are the sign-off command's; flow figures are the flow's own at the slow
corner (setup) and fast corner (hold) with OCV and uncertainty.

1. Runs
=======

The table below gives each run, what changed and what it showed.

===  ====================================================  ===========================================================
Run  Change                                                Result
===  ====================================================  ===========================================================
W4   route stage of W3 again, second route pass only       the first pass ends with the same 268 markers; they are the
     where the first leaves violations                     link pins against the notch (section 2), so the second pass
                                                           runs and leaves them too; W3's route stands
B5   partition: response outputs constrained to 45 fF      driver slew at the partition pins 190 to 280 ps, not enough;
                                                           outline one site wider, so the run was not used
B6   partition: 100 ps limit on the response outputs,      sign-off PASS (28 checks); driver slew at the pins 30 to
     outline frozen, 10 % slew margin in design repair     70 ps on W3's wires
W5   top on B5, repair settings, reset false path          stopped: the partition outline had changed under it
W6   top on B6, scan_en cut for setup in the flow only,    whole sign-off run: 25 checks pass, slack passes;
     test_mode buffered, core_rst_n input buffer, ECO      fails: electrical (769 slew), ir (3.7 % and 3.9 %),
                                                           drc (M4.W.3), crossings (chain end), record
W7   mesh pitch 10.8 um, crossing entry                    stopped at the clock tree: a repair inverter pair on a
                                                           scan output (stitch error FLW-944), mended in the stitch
B7   partition: stock via between the tag memories'        sign-off PASS (28 checks); no M4 shape of twice the least
     M4 pins and M5                                        width left in its GDS
W8   top on B7, mesh 10.8 um, neighbour cures off in       setup -202.9 ps before the ECO, -205.0 ps after it; 317
     every repair, ECO frees the response nets             slew misses; not signed off
W9   W8 with the neighbour cures back in the flow and      whole sign-off run: 26 checks pass, slack passes (+23.1
     off only in the ECO                                   ps); fails: electrical (500 slew), ir (2.45 % and 2.47 %),
                                                           drc (M4.W.3, 1,912), record
W10  W9 with the chains strung gate by gate                hold buffers behind the tree 4,195 (W9: 10,084); routed, and
                                                           the ECO tested on it (+10.6 ps, hold +8.7 ps)
B8   partition: the memories' M4 supply vias kept to one   no even-multiple M4 shape left in its GDS; sign-off fails
     row of cuts                                           only on its drop share, VSS 0.501 % against 0.5 %
W11  M7 straps either side of each partition's middle,     routed, not finished: B8 came after it
     ECO aims at 205 ps of slew
W12  W11 on B8                                             see section 8
===  ====================================================  ===========================================================

2. Route
========

The router reports 268 markers after every route of the second
floorplan, end-of-line and short markers between the 134 link pins and
the notch, which it counts as an obstruction (its message: violations
between ports and a notch of the die, which no wire mends). Each link pin
ends on the notch edge, as a pin of the block must, so that the chip's
wiring reaches it from the notch side. The sign-off routing check, which
runs its own checker on the layout, passed W3 and W6 with these pins
(6 of 6 items). The route records of W3 put the 268 markers down to the
second route pass; run W4 showed that the first pass ends with them too.
Every route of W6 to W9 ended with no other marker and no open net. The
global route left 19 edges of overflow in W3, 16 in W6 and 8 in W8.

3. Timing
=========

On W3's layout with sign-off's constraints, the worst setup paths ran
from the core reset synchronizer through the AND gates of the partitions'
registered reset copies to the partitions' ``core_rst_n`` (-154 ps at
sign-off) and ``miss_ready`` pins. At the edge that releases the
synchronizer every copy still holds reset, so those paths carry no change
within the cycle. The functional constraints cut them, and the exception
proof ``bank_reset_release`` (``make exception-proofs``, a landing check)
proves it on the RTL and fails on two broken copies.

The flow's setup repair after global routing in W3 spent itself on
``scan_en``, which the flow leaves free for hold repair on the shift
paths: its worst 893 ends were mostly the enable's. Sign-off holds
``scan_en`` constant in both modes, so the flow now cuts its setup paths.
The repair also stopped at six resized cells, since the default price of
period in area is set for crowded cores; the top holds several times its
cell area free, so the price is raised (the tools' repair settings).

The routed ECO (``flow/rnc/eco.tcl``) runs between the fill step and the
final report with sign-off's constraints: slew and load, setup at the
slow corner and hold at the fast one, each round routed and extracted,
and kept only if it gains. On W6 it took setup from -31.1 ps to +11.2 ps
and hold from +5.0 ps to +9.2 ps in a test run (the sign-off run of W6 was
made before the ECO had its design step). In W12 it took setup from
-64.9 ps to +11.8 ps; sign-off then read +3.0 ps of setup and +9.1 ps of
hold (42 of 42 slack items). Flat timing with both levels' netlists and
SPEF (``make flat-timing``) passes every session on W12: functional slow
corner +1.7 ps setup and +22.5 ps hold, fast corner +9.1 ps hold, shift
+5.9 ps hold at the fast corner. On W9 it had failed by -68.6 ps on the
reset paths into the partitions' registers, which the exception covered
only at the partitions' pins; the constraints now pass through them when
the partitions are timed flat.

4. Electrical
=============

W3's sign-off electrical check found 4,706 pins over the slew limit at
the slow corner. Two causes were read from the reports:

- The partitions' response outputs were constrained for a load of 4 fF,
  while those of the middle and north rows drive 260 um of M7 and up to
  eight lane gates at the top (38.4 fF of wire and 5.6 fF of gates on
  bank 4's ``rsp_node[100]``). Their drivers left 300 to 440 ps at the
  pins. The partition now constrains them to 45 fF and 100 ps (B6), and
  they leave at 30 to 70 ps.
- ``test_mode`` reached the eight partitions unbuffered, with 5.7 ns of
  slew, since a net under case analysis keeps its loads in design repair.
  The flow frees it for the repair after placement.

On W6, 769 pins were still over the limit, almost all lane gates on
response nets of the upper rows that the router took round the lane band
through the walker strip (414 um of wire for 300 um of span on bank 4's
``rsp_node[48]``, 630 ps at the gates). These nets are kept from repair
until the ECO, which frees them, so that its design step puts repeaters
where the wires went. In the test on W6 no pin was left over the limit.
The tool's cures of nets that neighbours throw took 16,956 buffers there;
sign-off times no crosstalk, so the ECO leaves them out. W8 left them out
in every repair of the flow as well, and setup before the ECO fell from
-31 ps to -203 ps on the port valids' long nets, so W9 keeps them in the
flow.

5. Power
========

W6's static drop was 3.69 % on VDD at ``u_bank7`` and 3.94 % on VSS at
``u_bank2``, against 2.0 %. The sign-off command feeds each net over its
M9 straps and draws each partition's power at nodes along its middle; the
largest currents, about 9 mA each, ran along M8 from the nearest M9 strap
of the net, 5 um away, into the M7 straps above each partition's middle.
M8 and M9 carry 0.4 ohm a square in sign-off. The mesh pitch was halved
to 10.8 um, with the same 1.6 um straps, so that each partition's middle
has an M9 strap of each net within 5.4 um. W9 then read 2.45 % and
2.47 %; most of the drop now ran along each partition's M6 straps from its
middle to the nearest M7 strap, 2.7 um away, at 3.5 mA a strap. The
partitions' middles lie 128.304 um apart, twelve M7 pitches of 10.692 um,
so W11 and W12 set the M7 straps at that pitch with a VDD and a VSS strap
either side of each middle. W12 reads 1.41 % on VDD and 1.84 % on VSS.

6. Physical
===========

W6's DRC found 1,965 markers of rule M4.W.3 (an M4 width that is an even
multiple of the least width), all inside the partitions: the grid's
generated vias between the tag memories' M4 supply pins and the M5 straps
drew M4 at 0.048 um. The partition's own DRC, which ran on 36 of 117
windows, had not met them. The stock via VIA45 of B7 still took the
pins' height of 0.096 um (1,912 markers in W9), as did the memories' data
vias. Since B8 a hook after the grid keeps every M4 supply via to one row
of cuts with M4 no higher than the cut; the partition's GDS holds no M4
shape of an even multiple of the least width, and W12's DRC passes. The
partition's VSS drop rose to 0.501 % against its 0.5 % (B8), which stands
in signoff/pending. LVS passed on W6, W9 and W12 (7 of 7).

7. Crossings and scan
=====================

The stitch ends each chain that holds ``link_clk`` flops on whichever of
them lies last by placement: a link FIFO entry in W3, an outbound flit
register in W6. The crossing entry for the chain ends now names every
module of the top, since each pattern of an entry must match, and only
``link_clk`` flops can form a crossing to ``scan_out``. In W7 placement
repair had put an inverter pair between a partition's scan output and the
top's ``scan_out[0]``; the stitch now removes inverters as well and keeps
the cell beside the port as a buffer.

The top's 11,646 hold buffers of W6 were sorted by cause in run record H
(``flow/rnc/hold_report.tcl``): 8,957 sit on scan links between flops under
different clock gates, where the derates on the unshared clock paths take
about 10 ps of the check. Stringing each chain gate by gate is estimated
to leave about 500 on the links. The stitch now strings each chain gate
by gate: the repair behind the tree put in 4,195 hold buffers in W10 and
1,983 in W12, against 10,084 in W9, and crossings and sign-off's hold
checks pass on W12.

8. Sign-off runs
================

W6, whole run (``signoff run signoff/rnc.toml``), excerpt::

    FAIL  crossings    9 of 10 items passed
    FAIL  electrical   1 of 13 items passed
            fail slew/func/SS: 769 pins over; worst g_port[3].g_corridor.u_lane_near_a/remap30670/A1 0.624 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst g_port[2].u_lane_leg/remap57187/Y 23.63 fF (at most 23.04)
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.6904 % (at most 2), 25.8 mV at u_bank7 (508.032, 97.113)
            fail drop/VSS: 3.9396 % (at most 2), 27.6 mV at u_bank2 (123.12, 182.223)
    PASS  routing      6 of 6 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M4.W.3: 1965 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    figures: setup_slack_ns=0.032169 hold_slack_ns=0.0057 power_mw=419.51 cell_area_um2=9794.7
    SIGNOFF FAIL rnc (not signed off): 25 passed; failed: crossings, ir, drc, electrical, record

W12, whole run, excerpt::

    PASS  crossings    10 of 10 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 767 pins over; worst g_port[3].g_corridor.u_lane_near_a/_0082_/B2 0.6036 ns (at most 0.32)
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD pass 1.4131 % (at most 2); drop/VSS pass 1.8401 % (at most 2)
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    FAIL  levels       0 of 1 items passed
            fail rnc_bank: build/signoff/bank_B8/report.json says FAIL
    figures: setup_slack_ns=0.002992 hold_slack_ns=0.009072 power_mw=420.32 cell_area_um2=9344.5
    SIGNOFF FAIL rnc (not signed off): 27 passed; failed: electrical, levels

B7 and B8, whole runs of the partition::

    SIGNOFF PASS rnc_bank: 28 passed (B7)
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 0.50129 % (at most 0.5), 3.51 mV at rebuffer3781 (70.2, 80.73)
    SIGNOFF FAIL rnc_bank (not signed off): 27 passed; failed: ir (B8)

9. Not run or not checked
=========================

- No ``make signoff`` run from a clean checkout was made; W12 and B8 ran in
  the working tree, on the committed flow of 09e5c52 and the constraints
  of 9739a63.
- The scan-shift simulation and the four-state reset simulation of the
  top's final netlist, the hand-off views of the top and the own target
  checks other than flat timing were not run on these layouts.
- The DRC runs of both levels sample windows of the die (456 of 2,278 at
  the top); the windows not drawn were not checked.
- The trial route's gate of -20 ps before detailed routing was not met
  (W2) when the second floorplan was first routed.
