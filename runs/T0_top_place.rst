============================================
T0: top placement with the partition's views
============================================

The top was synthesized with the partition as a black box and placed on its
L-shaped floorplan (640.44 um by 320.22 um, notch from 320.22, 160.11) with
the partition's routed abstract and Liberty views, and given a trial global
route.

================================  ================
Figure                            T0
================================  ================
Top cells                         29,821
Design repair buffers             13,885
Global placement overflow         0.099
Worst setup slack, placement      -1,205.5 ps
Total negative slack, placement   -2,345.9 ns
Worst slack, trial global route   -1,650.2 ps
Die over capacity, global route   11.2%, worst 1,010%
================================  ================

The worst path is stage R, from bank 6 to port 0's response head::

  u_bank6/rsp_valid[0] (rnc_bank)                 92.1
  ... 16 slew and rebuffer stages ...            708.3
  _42671_/Y (AO332x1_ASAP7_75t_L)               1474.3
  _42672_/Y (OR3x1_ASAP7_75t_L)                 1686.4
  g_port[0].u_rsp_queue.head_node_q[255]/D      2265.4
  slack (VIOLATED)                              -1205.5

Diagnosis: ``rsp_valid[p]`` of each bank qualifies all 273 bits of its
response into lane ``p``, so it is a net of 273 loads, and the placer put
those gates far from the bank's pins. Design repair strung the net with
small slew buffers, and no timing repair had run. The second group of
failing paths runs from ``core_rst_n`` through the core reset synchronizer's
clear to ``walker_req_ready`` (-951 ps against the 1000 ps bound), because
the reset pin and the synchronizer sit far from the walker pins. The third
group is ``scan_en`` (-397 ps).

The fixes follow in runs T1 to T8 (T_top_closure.rst). The target of
-55 ps is not met by this run.
