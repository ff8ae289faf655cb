==========================
Klangor-RNC memory note
==========================

1. Withdrawal
=============

The current memory release withdraws every single-port SRAM shape of 256
words or more, and the 64x256, after a bitline yield finding. The
withdrawal is applied at build time: a script builds a run-time copy of the
installed ASAP7 platform without the withdrawn shapes, and the flow reads
only that copy. A check fails on any netlist, DEF or GDS that names a
withdrawn shape.

2. Shapes per bank
==================

The table below gives each bank's SRAM shapes before and after the
withdrawal. Areas are the macros' LEF outlines. They are estimates, because
the fakeram views are abstracts without a drawn array.

============================  =====  ===================  ===============  ===================
Shape                         Count  Outline (um)         Area each (um2)  Area per bank (um2)
============================  =====  ===================  ===============  ===================
**Before**
``fakeram_256x64`` (data)     4      16.72 x 42.00        702.2 (est.)     2,809 (est.)
``fakeram7_64x28`` (tags)     4      14.63 x 6.00         87.8 (est.)      351 (est.)
Total                         8                                            3,160 (est.)
**After**
``fakeram7_128x64`` (data)    8      16.72 x 21.60        361.2 (est.)     2,889 (est.)
``fakeram7_64x28`` (tags)     4      14.63 x 6.00         87.8 (est.)      351 (est.)
Total                         12                                           3,240 (est.)
============================  =====  ===================  ===============  ===================

The design holds eight banks, so 96 macros in all: 64 data macros and 32
tag macros. The data array grows by 80 um2 per bank (2.8%), and the macro
count per bank rises from eight to twelve.

3. Organization after the withdrawal
====================================

Each bank's data array is split into two row banks. Row bank ``r`` holds
ways ``2r`` and ``2r+1``. Within a row bank, macro ``q`` holds node bits
``64q+63:64q``, addressed by ``{way[0], set}``. A read enables the four
macros of the hit way's row bank only, so the read power per access is that
of four macros, as before. The data stage gains a 2:1 row-bank mux in front
of the output register, and the hit latency stays at six cycles.

The tag array is unchanged: one ``fakeram7_64x28`` per way, with the valid
bit in bit 27 and the 27-bit tag below it.

4. Placement
============

Before the withdrawal, each 64-bit quarter of the node was one 42 um tall
``fakeram_256x64`` holding all four ways at address ``{way, set}``, with the
quarter's output register beside its pin edge and no row-bank mux. After
it, the eight data macros stand in four facing pairs, one pair per 64-bit
quarter. Each pair's pin edges face a shared channel
that holds that quarter's row-bank mux and output register, so each output
bit is fed from two macros at a short and equal distance. The four tag
macros sit together beside the compare and miss-table logic. The placed
coordinates are given in the partition's floorplan notes (Cache-bank
partition floorplan).

5. Power
========

The power model takes 1.5 mW for each ``fakeram7_128x64`` and 0.6 mW for
each ``fakeram7_64x28`` at full rate, so one bank's SRAMs take
8 x 1.5 + 4 x 0.6 = 14.4 mW and the eight banks 115 mW, before standard
cells. These figures are estimates from the specification, not from the
macro views.
