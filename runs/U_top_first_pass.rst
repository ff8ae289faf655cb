==========================================
U1 to U5: first pass of the top to its GDS
==========================================

Runs U1 to U5 took the placed top of run T20 through scan, the clock tree,
routing and the final stage with ``make rnc-final``, six threads, on the
partition's routed views of run R8. The placement is that of T20, repeated
exactly from the committed scripts.

1. Scan and clock tree
======================

Scan goes into the placed top ahead of the clock tree
(``flow/rnc/scan_insert.tcl``): 10,434 flops are swapped for scan flops and
legalized, then strung by location into eight chains, design repair buffers
the new scan enable and setup is repaired on estimated wires. The six reset
synchronizer flops have no scan twin and stay off the chains. In U2 and U3
each chain ran from its scan input through the top's flops into its bank.
The sign-off run S4 on U3 then found the banks' scan inputs driven by other
logic than in the RTL, so from U4 on each chain enters its bank from the
port, as the RTL has it, and the top's flops follow the bank's last scan
output. Chain 3 holds the 624 ``link_clk`` flops behind the only lock-up
latch.

The partitions stay on the clock net, and the tree builder balances their
own insertion delay, which their timing models carry, against the top's
registers. The partitions' flops came within 12 ps of the top's registers'
mean arrival at the slow corner in U4:

::

  core_clk registers of the top          9822
  their mean arrival, slow, late         494.6 ps
  u_bank0    clock pin  295.9 ps, its flops  482.9 ps,  -11.7 ps from the top's mean
  u_bank4    clock pin  316.7 ps, its flops  503.7 ps,   +9.1 ps from the top's mean

After the tree, the constraints are read again with the tree built, and
setup and hold are repaired at both corners. Hold repair put in 9,714
buffers in U4, most of them on shift paths, which the flow times with the
scan enable left free.

2. Routing
==========

The global route overflows as in T20 (12.5% of the die over capacity in
U2, 13.6% in U4), and U2's detailed route did not close:

::

  [WARNING DRT-9910] 420355 violations are left after 2 rounds; this layout does not close.
  [INFO DRT-9984] Why: 136761 nets met in far more places than rounds can part.

Most of them are shorts on M6 and M7 (703,664 and 530,800 in the second
round, before the router put the first round's wiring back). The stock
flow then stops on the open nets. From U3 on, the wiring is kept with its
violations (``flow/rnc/post_detail_route.tcl``), the open nets are counted
(241 of 136,759 signal nets in U3), and the final stage writes the
database, DEF and netlist and merges the partitions' GDS although
extraction stops on the shorts (69,958 faults, RCX-0577). U3 is therefore
a GDS, but not a routed design.

Design repair on the global route's parasitics added 144,749 buffers in U2
and U3, and 653,437 in U4, which overfilled the rows (DPL-0038) and stopped
the run. The detours it repaired are artefacts of the overflow, so from U5
on no repair runs on the global route (``SKIP_INCREMENTAL_REPAIR``).

U5 is the first pass that stands: post-tree repair ends at +24.5 ps on
estimated wires with the scan enable free, the global route overflows on
13.6% of the die, and the detailed route leaves 288,583 violations and 224
of 74,526 signal nets without wiring. Most of the violations are end-of-line
keep-outs and cut spacing on M2 to M6, where the corridors are full. The
final stage writes the database, DEF, netlist and merged GDS, and
extraction stops on 36,909 faults. The top's standard cells take 94,735 um2
of 220,401 um2 of core with the partitions (43%).

===  ======================================  ==========  ===========  =============  ==========
Run  Change                                  Overflow    Detailed     Open nets      Stage
                                             (die)       route                       reached
===  ======================================  ==========  ===========  =============  ==========
U1   tree with the partitions' pins hung on  13.3%       stopped      n/a            routing
     by hand                                                          
U2   tree balancing the partitions' models,  12.5%       420,355      stock flow     routing
     scan into the banks                                 violations   stops
U3   U2, wiring kept                         12.5%       420,355      241            GDS
U4   chains through the banks first          13.6%       n/a          n/a            global
                                                                                     route
U5   U4, no repair on the global route       13.6%       288,583      224            GDS
===  ======================================  ==========  ===========  =============  ==========

U1 hung each partition's clock pin on a trunk buffer chosen by hand, which
left bank 7 at 380 ps against an aim of 195 ps; the partitions' models
carry their insertion delay, which the tree builder balances itself, so U1
was stopped in detailed routing and the hand-hung taps were dropped.

The picture of U5 (below) shows where the wiring goes: M7 over the west
leg's two columns is full from edge to edge, while bank 7, the east half of
bank 6 and the east strip carry almost nothing. A later floorplan has room
to spread the lanes into the south leg.

.. image:: ../doc/images/rnc_final.png

3. Sign-off run S4 on U3
========================

``signoff run signoff/rnc.toml --record`` in a clean clone of commit
074fd21, with the build folder linked in. The lock item found no lock in
that clone's surroundings and was not applicable.

::

  PASS  size, structure, design, bench, placement, coverage, grid, gatesim,
        macros, mutants, levels, goals
  FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 4531 crossings with no [[crossing]] entry
  FAIL  equiv        5 of 6 items passed
          fail macros: 8 of 2920 macro inputs differ from the synthesised netlist: u_bank7/scan_in[0], ...
  FAIL  rtl          5 of 6 items passed (the same eight macro inputs)
  ERROR parasitics, slack, clocks, electrical, sdc, constrained, exceptions, corners, power, ir
          error run: [ERROR STA-1670] .../parasitics/SS.spef line 1028446, syntax error
  FAIL  lvs          5 of 7 items passed
          fail shorts: 2410 shorts; fail opens: 2047 of 136761 nets open
  FAIL  routing      3 of 49 items passed
          fail opens: 2078 of 136759 signal nets open; rules on M2 to V6
  FAIL  drc          3 of 16 items passed
          M4.S.2 14,827, M5.S.2 7,592, M6.S.2 4,865, V4.S.1-2-3 4,851, V5.S.1-2-3 3,632 and 7 more rules
  SIGNOFF FAIL rnc (not signed off): 12 passed; failed: equiv, rtl, crossings, routing,
    power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions

Two of these were the design's own faults and are fixed. The crossings
were not listed: signoff/rnc.toml now lists the reset synchronizers, the
Gray pointers, the FIFO words and the asynchronous assertion of both
resets, and the crossings check passes on its own on U3. The chains entered
the banks from the top's flops, so the banks' scan inputs were no longer
the ports that the RTL gives them; from U4 on the chains enter the banks
from the ports. The rest follows from the route: the extracted SPEF holds
nets without connections, which stops every timing check, and the shorts
and opens fail LVS, routing and DRC. The partition's own run (S3) is the
one that the top's levels check reads, and it passes.

4. Sign-off run S5 on U5
========================

``signoff run signoff/rnc.toml --record`` in a clean clone of commit
8cac084, with the build folder linked in; the lock item was checked apart
in the working tree (``--only lock``, 2 of 2 passed). It wrote the top's
figures to runs/signoff.csv.

::

  PASS  size, structure, placement, design, bench, coverage, equiv, rtl, grid,
        macros, gatesim, mutants, levels, goals
  FAIL  crossings    8 of 9 items passed
          fail unlisted/func: 1 crossings with no [[crossing]] entry:
          u_fifo_out.u_write_ptr_sync.stage2_q[1] (link_clk) to scan_out[3] (core_clk)
  ERROR parasitics, slack, clocks, electrical, sdc, exceptions, constrained, corners, power, ir
          error run: [ERROR STA-1670] .../parasitics/SS.spef line 608130, syntax error
  FAIL  lvs          5 of 7 items passed
          fail shorts: 447 shorts; fail opens: 1926 of 74528 nets open
  FAIL  routing      3 of 48 items passed
          fail opens: 2033 of 74526 signal nets open; rules on M2 to V6
  FAIL  drc          3 of 17 items passed
          M4.S.2 6,453, M5.S.2 3,910, V4.S.1-2-3 3,572, M6.S.2 3,046, M7.S.2 1,258 and 9 more rules
  SIGNOFF FAIL rnc (not signed off): 14 passed; failed: crossings, routing, power, ir, drc,
    lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions

The chain order and the crossing entries cleared equiv and rtl, and all
crossings but one. The remaining one is made by the stitch: chain 3 ends
on a ``link_clk`` flop, and its scan output is timed against ``core_clk``
in functional mode. It is now listed with its reason (commit c28dc93), and
the crossings check passes on U5 alone with it. Everything else that fails
follows from the route. The extracted SPEF again holds nets without
connections, which stops every timing, power and drop check, so neither
the top's slack behind its tree, its hold, nor its drop has been measured.
The levels check passes on the partition's run S3.
