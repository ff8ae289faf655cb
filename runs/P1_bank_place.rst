====================================
P1: partition synthesis to placement
====================================

The partition ``rnc_bank`` at 80 pool entries was synthesized at the slow
corner with registers kept, floorplanned at 52% starting utilization,
scan-swapped, placed with its chains stitched by location, and given a trial
global route (``make place-rnc_bank congestion-rnc_bank``).

Lines from the reports::

  Outline: cells 2150.4 um2, macros 3240.3 um2, core 125.118 x 82.890 um (307 rows of 2317 sites), utilization 51.98%
  Scan chain 0: 2126 flops from scan_in[0] to scan_out[0]
  Scan chain 1: 2126 flops from scan_in[1] to scan_out[1]
  setup_wns_slow_ps  168.1
  setup_tns_slow_ps  0.0
  hold_wns_fast_ps   -10.2
  Total          1024097        208807           20.39%             0 /  0 /  0
  equivalence of the placed netlist to the RTL: EQUIVALENT

The three worst paths start at the replay queue's read pointer and end at
the replay counter and cursor (+168.1 ps, +168.5 ps, +169.8 ps), about
880 ps of logic with a 4-bit adder. Tag macro to data macro has +327 ps and
data macro to output register +677 ps. The fast-corner hold miss of
-10.2 ps lies on a data macro's write data input before the clock tree and
is left to hold repair after the tree.

============================  ========================
Figure                        P1
============================  ========================
Cells after synthesis         13,181
Cells after placement         14,455 and 1,678 taps
Flip-flops                    4,252, all scan
Clock gates                   100
SLVT share                    0.0% (6 cells)
Worst setup slack, slow       +168.1 ps
Total negative slack          0
Trial global route            20.4% of resources, no overflow
============================  ========================

The picture shows the row-bank muxes and output registers of quarters 2
and 3 pulled toward the pin edge rather than into their channels; those
paths keep more than 650 ps of slack, so nothing was changed for them.
The placed netlist with its stitched chains was proved equal to the RTL.
