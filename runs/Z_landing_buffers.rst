=====================================================
W17 and W18: landing buffers and the top's last slew
=====================================================

Runs W17 and W18 take the top through the whole flow on the partition of
run C1 (``make -f flow/rnc/rnc.mk rnc-final``, eight threads), and each has
a sign-off run of its slack and electrical checks
(``signoff run signoff/rnc.toml --only slack,electrical``). Sign-off
figures are the sign-off command's; flow figures are the flow's own at the
slow corner (setup) and the fast corner (hold), with OCV and uncertainty.

1. Cause
========

Run C1 failed the top's electrical check on 50 pins over the slew limit of
320 ps at the slow corner, worst 446 ps. The pins were read on C1's sign-off
parasitics (``parasitics/SS.spef``) and final DEF, net by net:

=================================  ==========  ========  ======  ============================================
Pin (C1 slew)                      Driver      R         C       Route
=================================  ==========  ========  ======  ============================================
lane gates of bank 3's             partition   5.0 kOhm  52 fF   232 um of M7 for a drop of 187 um, then
rsp_node[192] (368 ps)             output                        M4 to M6 to four lane gates 50 um east of
                                                                 the M7 wire
bank 2's fill_node[193]            fill tap    4.1 kOhm  25 fF   tap 58 um east of its pins; that part on M2
(365 ps)                           (BUFx4f)                      (58 um, 2.9 kOhm), then 86 um of M7
load_slew33974/A (446 ps)          repair      5.4 kOhm  52 fF   a drop of 108 um beside bank 6 routed with
                                   buffer                        248 um of M7 and 52 um of M6
=================================  ==========  ========  ======  ============================================

The first kind made up 39 of the 50 pins, the fill taps 8 (bank 2's and
bank 4's fill pins), and two repair buffers' nets the last 3: the responses of the middle row,
and those of the north row behind their relays in channel 2, fan out below
the south row to four lane gates that stand up to 50 um to the side of the
M7 wire, and the fan-out runs on M2 to M6 with a via at every turn. More
than half of the resistance lies in that short part. The fill taps are put
over their pins when they are built, but global placement then drew them
along their band towards the fill's source: at the end of C1's placement
203 of the 598 taps stood more than 10 um from their pins, up to 64 um.

2. Fixes
========

* A held landing buffer (BUFx4f) ends each of the 1,092 responses in the
  south strip, at the x of its M7 wire and the mean height of its lane
  gates (``flow/rnc/row_crossings.tcl``). The wire over the rows carries
  one input pin, and the buffer drives the lane gates over the short part;
  its output net is left to repair.
* Each fill tap goes back over its pins after global placement, at the
  height that placement gave it (``flow/rnc/regions_release.tcl``).
* The third kind is a repair buffer's net, which the routed ECO repairs;
  it needed no change of its own (W17 passed it).

3. Results
==========

===================================  ==============  ==============  ==============
Figure                               C1              W17             W18
===================================  ==============  ==============  ==============
flow setup after the ECO             +11.9 ps        +19.7 ps        +52.7 ps
flow hold after the ECO              +8.8 ps         +8.6 ps         +8.6 ps
global route overflow                14 edges        15 edges        15 edges
sign-off setup (func, SS)            +0.4 ps         -4.1 ps         +37.5 ps
sign-off hold (func, FF)             +8.8 ps         +8.4 ps         +8.4 ps
sign-off slew pins over 320 ps       50              0               0
worst slew at SS                     446 ps          288 ps          271 ps
===================================  ==============  ==============  ==============

W17 passed every electrical check, but its setup missed by 4.1 ps on two
endpoints (bank 3's rsp_valid[0] to port 0's retry queue), where the
flow's ECO had read +19.7 ps on the same path. The flow's extraction reads
this path 24 ps faster than sign-off's. Setting the via resistances of the
platform in the database before the flow's extraction changed nothing
(+19.7 ps both ways), so the gap is not the vias. W18 raises the ECO's
setup margin from 10 ps to 35 ps (``flow/rnc/rnc.mk``), with that gap as
its reason; its ECO ended at +52.7 ps, and sign-off read +37.5 ps.

Sign-off excerpt, W18::

  FAIL  electrical   13 of 14 items passed, 239 s
          fail pending/*: nothing fails under the pending row rnc:electrical: remove the row
  PASS  slack        42 of 42 items passed, 240 s
  figures: period_ns=1.111 setup_slack_ns=0.037461 hold_slack_ns=0.008407

The pending row was removed with these changes. The rest of the top's
sign-off was not run on W17 or W18; it ran on the same commit in the
clean-checkout run C2 (C2_clean_checkout.rst).

4. Not changed
==============

* The global route still ends with an overflow of 15 gcell edges beside
  the walker strip's south end (pending row rnc_global_route).
* On bank 3's rsp_valid[0] path, nine hold buffers stand after the merge
  of the lanes' OR gates, on the common part of the far bank's setup path
  and the near banks' hold paths; they were left as they are.
