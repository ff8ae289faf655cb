=================================
M2: mutants after the added cases
=================================

After the cases added for the survivors of runs M1 and S2, both levels'
mutant draws were run again with ``--only mutants``.

==============================  ===========  ===========  ====
Draw                            Before       After        Bar
==============================  ===========  ===========  ====
partition, over all modules     23 of 30     29 of 30     26
partition, control logic        14 of 20     15 of 20     14
top, over all modules           26 of 30     26 of 30     26
top, control logic              16 of 20     16 of 20     14
==============================  ===========  ===========  ====

Caught counts include mutants that made a run hang, which the sign-off
command counts as caught. The cases that did it: merges onto a held miss in
every bank and onto each of bank 0's entries (mutants 16, 18, 20 and 21 of
the partition's draw), pseudo-LRU victims chosen while earlier ways are
reserved (4 and 108), and the reserved way of entry 8 (27).

Survivors of the partition's draw, as read from the netlist: 8 and 101 only
change one bank's sweep status, which the top waits out for all eight banks
together, so they look invisible at the ports; 90 looks equivalent, because
a sweep slot is asked for only when no miss-table entry is in use and a
pending fill always holds one; 97 shows only if a resend pulse lands in the
first cycle of the bank's reset while entry 6 is waiting; 102 frees entry 12
at its fill write, and a case for it was written but not yet run; 104 was
not analysed. None of these readings is a proof.
