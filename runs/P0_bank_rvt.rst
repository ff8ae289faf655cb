======================================
P0: partition placement with RVT cells
======================================

The partition was synthesized and placed with RVT cells allowed beside LVT
and SLVT, to learn whether the slower flavour could take most of the cells
and save leakage without costing the clock.

Synthesis then built about 95% of the cells in RVT. The placed worst slack
at the slow corner fell from +168 ps (run P1, without RVT) to +72 ps.

Diagnosis: the 900 MHz clock at SS leaves the replay list walk and the
stage T paths with only a few gate levels to spare, and RVT cells are slow
enough there to spend about 100 ps of that margin. No limit asks for lower
leakage, and the SLVT share is far under its 32% bound.

Fix: the flow names LVT first and SLVT second, and leaves RVT out. The
reason is written beside the setting in the platform settings.

===========================  ==========  ==========
Figure                       P0 (RVT)    P1
===========================  ==========  ==========
Worst setup slack, slow      +72 ps      +168.1 ps
RVT share of cells           about 95%   0%
===========================  ==========  ==========

Not recorded from this run: its cell counts and its hold slack.
