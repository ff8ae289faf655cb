==========================
Klangor-RNC memory note
==========================

1. Memory of a bank
===================

Each cache bank keeps its tags in four ``fakeram7_64x28`` macros, one per
way, and its node data in eight ``fakeram7_128x64`` macros in two row banks.
Row bank ``r`` holds ways ``2r`` and ``2r+1``, and its macro ``q`` holds node
bits ``64q+63:64q`` at address ``{way[0], set}``. A read enables the four
macros of one row bank. The data stage gains a 2:1 row-bank mux, and the hit
latency stays at six core cycles.

The data array was planned as four ``fakeram_256x64`` macros, one per
64-bit quarter of the node, each holding all four ways at address
``{way, set}``. The current memory release withdraws every single-port shape
of 256 words or more, and the 64x256, after a bitline yield finding, so that
arrangement was dropped before any layout was made. The flow reads only a
run-time copy of the installed ASAP7 platform from which a script has
removed the withdrawn shapes.

2. Shapes and counts
====================

The table below gives each bank's SRAM shapes before and after the
withdrawal. Areas are the outlines of the macros' LEF views. They are
estimates, because the SRAM models are abstracts without a drawn array.

===========================  =============  =====================  ========  ========
Shape                        Outline (um)   Area each (um2, est.)  Before    After
===========================  =============  =====================  ========  ========
``fakeram_256x64`` (data)    16.72 x 42.00  702.2                  4         none
``fakeram7_128x64`` (data)   16.72 x 21.60  361.2                  none      8
``fakeram7_64x28`` (tags)    14.63 x 6.00   87.8                   4         4
Macro area (um2, est.)                                             3,160.1   3,240.3
===========================  =============  =====================  ========  ========

The eight banks hold 96 macros, 64 for data and 32 for tags. The withdrawal
adds four macros and 80.3 um2 (2.9%) of estimated data-array area to each
bank.

3. Placement
============

The data macros stand in four facing pairs, one per quarter. Row bank 0 is
mirrored (DEF orientation FN) with its pins to the east, and row bank 1 is
not (N) with its pins to the west, so both face a 10.0 um channel. Quarters
0 and 1 lie along the north edge, which carries the partition's pins, and
the pairs of one row back onto each other across 2.0 um. The table below
gives the lower-left corners in um from the final DEF of the release run
C3, whose die is 126.144 um by 83.430 um. They are the same as in runs S3,
C1 and C2.

=======  ==============  ==============  ================
Quarter  Row bank 0, FN  Row bank 1, N   Channel x (um)
=======  ==============  ==============  ================
0        0.540, 61.536   27.260, 61.536  17.260 to 27.260
1        45.980, 61.536  72.700, 61.536  62.700 to 72.700
2        0.540, 0.288    27.260, 0.288   17.260 to 27.260
3        45.980, 0.288   72.700, 0.288   62.700 to 72.700
=======  ==============  ==============  ================

The tag macros of ways 0 to 3 stand in one column on the east edge at
x = 110.974 um and y = 28.080, 35.136, 42.240 and 49.296 um, orientation N,
with their pins to the west and the way compare just beside them. In run
C3 each quarter's row-bank mux stands in its channel, except 7 of the 64
bits of quarter 1, which lie just below the row bank 0 macro within 1.2 um
of the channel. The response registers of quarters 0 and 1 stand beside
their channels, 4 to 6 um from the mux (median), but those of quarters 2
and 3 are drawn to the pins on the north edge, 54 to 62 um from the mux.

4. Withdrawn-shape check
========================

The check reads every name in a netlist or DEF and every cell name in a
GDS, and fails on a withdrawn shape or on a file that it cannot read. The
GDS holds each SRAM as an empty cell of its own name. The table below
gives the results of the release run C3, whose ``make signoff`` runs the
check on each level's final files (``check-withdrawn-final-rnc_bank`` and
``check-withdrawn-final-rnc``).

===================  ======================================  =======================================
File                 ``rnc_bank``, run C3                    ``rnc``, run C3
===================  ======================================  =======================================
synthesized netlist  not checked by the run                  not checked by the run
placed netlist       not checked by the run                  not checked by the run
placed DEF           not checked by the run                  not checked by the run
final netlist        pass, 32,448 identifiers                pass, 71,693 identifiers
final DEF            pass, 42,401 components of 100 masters  pass, 308,214 components of 191 masters
final GDS            pass, 123 cells                         pass, 229 cells
===================  ======================================  =======================================

``make signoff`` runs no target that reads the synthesized and placed
files. The landing checks read them: ``check-withdrawn-rnc_bank`` the
partition's synthesized netlist and its placed netlist and DEF, and
``check-withdrawn-rnc`` the top's synthesized netlist. The same script,
run on those files of C3's build after the run, passed all four (22,559,
27,920 and 19,330 identifiers in the netlists, 16,702 components of 87
masters in the DEF). No target reads the top's placed files. The check
fails, as it must, on the netlist case kept for it
(``check-withdrawn-selftest``, a landing check), and in run W1 it failed
on copies of the final netlist, DEF and GDS into which a withdrawn shape
had been written.
