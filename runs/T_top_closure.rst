======================================
T1 to T8: top placement timing closure
======================================

Runs T1 to T8 closed the top's placed timing from -1,205.5 ps (run T0) to
+65.3 ps at the slow corner, with ideal clocks, OCV and uncertainty, on the
partition's routed views. Each run adds to the one before it unless the
table says otherwise. "Over capacity" is the share of the die above 100% at
the trial global route, with 55% of each layer's tracks usable as the wire
plan assumes. All figures rest on typical-only SRAM views inside the
partition and are estimates.

====  ==============================================  =========  ===========  ========  ===========================
Run   Change                                          Placed     Routed WNS   Over      Cells, area, SLVT
                                                      WNS (ps)   (ps)         capacity
====  ==============================================  =========  ===========  ========  ===========================
T1    setup repair after legalization; core reset     -86.0      -465.5       18.0%     n/c
      synchronizer fixed beside its pin
T2    lane segments (RTL) held in regions across      -742.7     -1,433.2     32.4%     74,355, 8,832 um2, 13.8%
      the whole corridors
T3    strip regions cut to 5 um bands                 -1,032.6   -1,510.4     21.4%     68,787, 8,401 um2, 10.1%
T4    port queues and arbiter kept as modules and     -671.8     -1,220.2     19.6%     71,149, 8,557 um2, 10.4%
      held in the walker strip
T5    regions released after global placement         +33.2      -374.4       13.6%     55,409, 8,214 um2, 21.5%
T6    fill assembler and miss arbiter at the foot of  +65.3      -317.3       10.5%     56,339, 7,920 um2, 23.9%
      the leg channel; north strip 34 um, notch
      strip 31.9 um (die 664.2 um by 332.1 um)
T7    T6 with banks 6 and 7 facing south and a        -61.9      -334.3       10.6%     57,369, 7,740 um2, 17.8%
      30 um south strip; reverted
T8    T6 again on the committed scripts               +65.3      -317.3       10.5%     as T6
====  ==============================================  =========  ===========  ========  ===========================

Diagnoses:

- T0 to T1: synthesis had merged the responses of banks at opposite corners
  into single gates (banks 4, 5 and 7 in one gate of lane 0, placed in the
  north strip), port 0's response store sat 300 um east of its pins, and
  the core reset synchronizer sat at the notch corner. A timing repair
  after legalization and a fixed synchronizer took the slack to -86 ps.
- T2 to T4: the response lanes became kept segments beside the banks they
  read (RTL commit "Response lanes built from segments"), so synthesis can
  no longer merge far banks. Holding them in placement regions stranded the
  repair buffers of every net that left a region, because the placer keeps
  a net's buffers inside its driver's region.
- T5 to T6: the regions are released after global placement. Tracing the
  global route's nets to their drivers showed channel 1 overloaded by the
  fill bus and the slot buses, so the fill assembler and miss arbiter moved
  to the foot of the leg channel and the north and notch strips widened.
- T7: turning banks 6 and 7 south moved the crowding under bank 6.

The three worst placed paths of T8 are ``link_rst_n`` to ``link_in_ready``
(+65.3 ps), ``link_rst_n`` to ``link_out_valid`` (+70.2 ps) and ``u_bank7``
to ``scan_out[7]`` (+82.9 ps); stage R has +117.6 ps (bank 2 to port 3's
response head). Hold before any hold repair is -4.8 ps.

Open after T8: channel 1 carries 599 nets against 420 usable tracks under
each column, so the trial global route still overflows (the design
review's R7).
