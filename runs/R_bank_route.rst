=========================================
R1 to R8: partition from placement to GDS
=========================================

Runs R1 to R8 took the partition from its placement (run P1) through the
clock tree, routing, fill and GDS, and read the result with the sign-off
command (``--only`` groups between layouts, whole runs at R2, R6 and R8).
Slack is the sign-off command's at the slow corner in ``func``; hold is at
the fast corner.

====  ==========================================  ========  =====  ========  ==============================
Run   Change                                      Setup     Hold   Overflow  Result
====  ==========================================  ========  =====  ========  ==============================
R1    SRAM clock pins 80 ps ahead of the flops    +121.4    +7.4   0         electrical fails: scan_out
                                                                             unbuffered
R2    a buffer at each scan output                +118.8    +9.1   0         whole run: netlist checks fail
                                                                             to parse (buffer and net share
                                                                             a name); drc, lvs, slack pass
R3    net renamed; SRAM lead 60 ps; pin-edge      +122.4    +8.6   0         ir fails at 1.16%
      strip over the SRAMs closed below M5
R4    trial: tag macro straps 0.12 um             n/a       n/a    1         ir fails, VSS 0.60%
R5    trial: tag macro straps 0.216 um            n/a       n/a    1         ir 0.463%
R6    M5 and M6 routing reserve 15%               +106.3    +9.0   0         whole run: 25 pass; structure,
                                                                             mutants, record fail
R7    trial: tree skew bound 20 ps                +112.0    +9.5   n/a       skew 18 ps, insertion 202 ps,
                                                                             594 clock buffers; not kept
R8    M5 straps over the data macros              +118.0    +8.7   0         whole run: 25 pass; structure,
                                                                             mutants, record fail
====  ==========================================  ========  =====  ========  ==============================

Diagnoses, in order:

- R1: the scan outputs had no port buffer, because the stitch connected the
  last flop straight to the pin. The stitch now adds a buffer at each pin.
- R2: that buffer and its net had one name, which broke every check that
  reads the netlist. The net was renamed.
- R3: the static drop reached 1.16% (8.1 mV) at the tag macros, whose thin
  M4 supply bars met the M5 straps only every 5.4 um. Each SRAM now gets
  straps of its own (R4 and R5 tried two widths), and the SRAM clock
  buffers stand on a supply strap. One global-route overflow at the corner
  where the quarter-1 node nets turn into the east channel was removed by
  closing the 0.29 um strip over the near SRAMs below M5 and by a 15%
  reserve on M5 and M6 in place of 25% (R6).
- R7: a 20 ps skew bound halved the skew but doubled the clock buffers and
  lengthened the insertion delay, so the 25 ps bound stays.
- R6 and R8: ``structure`` fails on the unread input ``test_mode``, which
  the partition keeps to complete its scan port set. It is now listed with
  its reason. ``record`` failed because no record existed yet.

The clock tree of R8, measured on the routed and extracted layout:

=========  ==============================  =========  ==================
Corner     Flop insertion (min/mean/max)   Skew       SRAM clock pins
=========  ==============================  =========  ==================
slow       171 / 187 / 197 ps              25.8 ps    102 to 134 ps
typical    126 / 137 / 144 ps              18.2 ps    77 to 101 ps
fast       100 / 108 / 114 ps              14.3 ps    63 to 82 ps
=========  ==============================  =========  ==================

R8 layout: 17,400 cells (2,674 hold buffers, 337 clock buffers), cell area
2,842 um2, utilization 59.1%, static drop 0.39% of the 0.5% budget, power
49.2 mW of which 45.0 mW in the SRAMs. The SRAM figures rest on typical-only
views and are estimates. The DRC deck found no marker beyond the rules that
stock blocks break (15,277 such markers).
