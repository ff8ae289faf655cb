===================================
F1: first flat timing of the design
===================================

The project's flat timing (``make flat-timing``) linked the placed top of
run T20, with wires estimated from the placement, to the routed partition of
run R8 in all eight copies, each with its own extracted parasitics, and
timed every mode at the slow and fast corners, one session each. The top has
no clock tree yet, so its registers take the clock at the partitions' mean
insertion delay (173.5 ps slow, 99.5 ps fast), with the 5% derate kept.

==========  ==================  ==================  =================  ================
Session     All paths           Top only            Inside partitions  Crossing
            (setup / hold, ps)
==========  ==================  ==================  =================  ================
func slow   -8.7 / -30.5        58.4 / -30.5        140.0 / 23.8       -8.7 / 96.5
func fast   161.8 / -20.0       161.8 / -20.0       531.1 / 8.7        209.8 / 52.7
shift slow  5338.2 / -32.5      8058.4 / -32.5      9029.0 / 23.8      5338.2 / 96.5
shift fast  5544.1 / -20.3      8161.8 / -20.3      9420.1 / 8.7       5544.1 / 52.7
==========  ==================  ==================  =================  ================

The five setup misses at the slow corner all cross into a partition: two
walker slots from port 3's retry queue into ``u_bank6`` (-8.7 ps and
-6.0 ps) and three ``link_rst_n`` paths under their 1,000 ps bound into the
miss tables of banks 0 and 4 (-6.6 ps at worst). The hold misses all lie in
the top, which has had no hold repair yet, mostly on inputs with a minimum
input delay of 0. Hold inside the partitions equals the partition's own
sign-off figures (23.8 ps and 8.7 ps), so timing it flat costs nothing.

At the slow corner the top leaves more than the budget outside the
partition for eight of its nine port groups (fill inputs 927 ps against
660 ps at worst), and those inputs close only on the partition's own
margin. The budgets are to be set again from the routed top.

The target checks of the same run: SLVT share 0.4% in the partition, 9.1%
in the top and 3.1% over the whole design; channels at most 11.880 um; the
partition's layers within M1 to M6. The top's layers and its drop cannot be
judged until it is routed and signed off.
