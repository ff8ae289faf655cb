==============================================
H: the top's hold buffers of run W6, by cause
==============================================

The final netlist of run W6 holds 11,646 hold buffers, 9,142 of them from
the repair behind the clock tree. ``flow/rnc/hold_report.tcl`` reads the
routed DEF and the extracted SPEF of W6 with the partition's views and the
top's constraints. It puts every hold buffer down to the worst early path
through it and times every scan link in the order of W6's chain list. It
was run in the layout tool on four threads, in four sessions: the
functional constraints with ``scan_en`` free, as the flow's hold repair
reads them, and the shift constraints, each at the fast and the slow
corner. The worst hold slack read at the fast corner is +6.1 ps, the
flow's own figure after the ECO of W6. Every figure below is from W6 in
the functional session at the fast corner unless the sentence says
otherwise. The shift sessions give the same counts, except that the five
buffers on ``scan_en`` are untimed there.

1. Running the report
=====================

The script takes its inputs from the variables below and writes
``hold_report.txt``, ``scan_links.csv`` (one line a link) and
``hold_buffers.csv`` (one line a buffer) into ``HOLD_OUT``.

======================  ==============================================================
Variable                Contents
======================  ==============================================================
``HOLD_LEFS``           technology, cell and partition LEFs
``HOLD_LIBS``           cell libraries of one corner and the partition's model of it
``HOLD_PARTITION_LIB``  the partition's model of that corner, for its tree tables
``HOLD_DEF``            routed DEF of the top
``HOLD_SPEF``           the top's SPEF of the same corner
``HOLD_SDC``            the top's constraints of one mode (with ``RNC_ROOT`` set, and
                        ``RNC_SCAN_FREE=1`` for the functional mode as the flow reads it)
``HOLD_CHAINS``         the stitch's chain list (``scan_chains.txt``)
``HOLD_MARGIN``         the repair's hold margin in ps (10 in the flow)
``HOLD_OUT``            output folder
======================  ==============================================================

The script stops with an error where a listed flop is missing, where a
link of the list is not a connection of the netlist, or where a driver
lacks parasitics. A copy of W6's chain list with two neighbours of chain 0
swapped stopped it at link 10, and one with an unknown flop stopped it at
that name.

2. Buffers by the path they delay
=================================

Each hold buffer is counted by the worst early path through its output,
from the start of that path to the pin that it ends on. The table below
gives W6's counts by the repair that put them in, read from the blocks of
consecutive numbers in their names. Those blocks hold exactly as many
buffers as the placement, clock-tree and global-route repairs logged. No
hold buffer of the ECO is found under that name.

===============================  =========  ==========  ============  ======  =======
Path through the buffer          Placement  Clock tree  Global route  All     Share
===============================  =========  ==========  ============  ======  =======
top flop to scan input (SI)      0          7,379       1,578         8,957   76.9 %
input port to D                  4          1,729       495           2,228   19.1 %
top flop to D                    0          30          264           294     2.5 %
top flop to partition input      0          0           103           103     0.9 %
top flop to output port          0          0           26            26      0.2 %
partition output to SI           0          2           21            23      0.2 %
partition output to D            0          0           10            10      0.1 %
``scan_en`` to scan enable (SE)  0          2           3             5       0.0 %
Total                            4          9,142       2,500         11,646
===============================  =========  ==========  ============  ======  =======

Counted by their own loads instead, 8,962 buffers drive scan inputs and
nothing else, and none drives a partition's ``scan_in`` pin.

3. Scan links
=============

The eight chains of W6 hold 10,434 top flops, which make 10,426 links from
one top flop to the next. Two of them pass the lock-up latches of chains 3
and 6 into ``link_clk`` and have no hold check, which leaves 10,424. For
each link the report gives the nominal skew (the capture flop's clock
arrival less the launch flop's, without derates), the clock term of the
hold check (capture late less launch early less the credit for the common
path, with the constraints' 5 % derates) and the slack without its hold
buffers, which is estimated as its slack less their cell delay. Its
summary of W6 reads:

::

  Scan links between top flops: 10426, of one clock 10424
    capture later than launch (nominal skew > 0)    4603
    hold check's clock term > 0                   10167
    with hold buffers                              7482
    hold buffers on them                           8964
    short of the margin without them (estimate)     6929
  Leaves
    same      leaf:   2261 links,     18 buffers,  0.01 a link, mean skew    0.0 ps nominal,    0.3 ps in the check
    different leaf:   8163 links,   8946 buffers,  1.10 a link, mean skew    0.0 ps nominal,   10.5 ps in the check
  Clock gates nearest the two leaves
    same      gate:   2132 links,     36 buffers,  0.02 a link
    different gate:   7826 links,   8850 buffers,  1.13 a link
    none      gate:    466 links,     78 buffers,  0.17 a link

The table below sets W6's links against the nominal skew and against the
clock term of the check. Buffers a link do not follow the nominal skew,
and they rise with the clock term.

=============  ====================  =====================  ====================  =====================
Range (ps)     Links, nominal skew   Buffers, nominal skew  Links, clock term     Buffers, clock term
=============  ====================  =====================  ====================  =====================
below 0        4,625                 3,880                  133                   1
0 to 5         5,535                 4,557                  2,607                 70
5 to 10        252                   491                    3,420                 3,200
10 to 15       10                    36                     3,259                 3,855
15 to 20       0                     0                      930                   1,612
20 and over    2                     0                      75                    226
=============  ====================  =====================  ====================  =====================

The next table counts W6's links by the stages between each leaf and the
last stage of the tree that the two clock paths share.

================  ======  ========  ==============
Stages apart      Links   Buffers   Buffers a link
================  ======  ========  ==============
0 (one leaf)      2,261   18        0.01
1                 279     23        0.08
2                 27      6         0.22
3                 4,189   4,080     0.97
4                 1,535   1,602     1.04
5                 1,391   1,947     1.40
6 and 7           692     1,155     1.67
8 and 9           48      133       2.77
10 and more       2       0         0
================  ======  ========  ==============

Of W6's links, 10,259 (98.4 %) are shorter than 5 um, and the buffers a
link do not rise with length.

4. Links at the partitions
==========================

At the fast corner the clock reaches the partitions' pins at 167 ps to
198 ps (early), and their model gives 53 ps to 111 ps of tree inside. With
the mean of the two tables, the first top flop of each chain is clocked
18 ps to 42 ps after the partition's flops in W6, and 11.7 ps before them
in chain 6. The partition's arcs hold its own tree, so these links keep
50 ps to 272 ps of slack. Three of them carry hold buffers, 4 in chain 0,
15 in chain 2 and 4 in chain 3. Chain 2's fifteen add 201 ps where about
30 ps would reach the margin. The loops from each partition's
``scan_out[0]`` to its ``scan_in[1]``, the scan inputs into the partitions
and the top's scan outputs carry none. The skew between the partitions'
and the top's clocks therefore accounts for 23 of W6's buffers.

5. Cause
========

The scan links carry 77 % of W6's hold buffers, and the cause is the chain
order against the clock gates. The stitch runs ahead of the tree and
strings each chain nearest first by placement. Placement puts the same bit
of a queue's entries side by side (chain 0 runs through ``node_q[109]`` of
entries 3, 2, 1, 0 and 4 of port 0's response queue), and each entry has a
clock gate of its own. Three links in four therefore join flops under
different gates, three or more stages apart in the tree. The tree balances
them (a mean nominal skew of 0.0 ps, and within 10 ps for 99.8 % of the
links), so the skew as built is not the cause. The 5 % derates on the
unshared part of the two clock paths are. They put a median 10.1 ps into
the check of a link between leaves (6.4 ps to 15.4 ps for the middle
80 %), against 0.3 ps on one leaf. A link on one leaf has a median 16.2 ps
of slack with no buffer, so a link between leaves falls under the repair's
10 ps margin and takes one buffer, and more where it is five stages
apart or more. At the slow corner the clock term doubles (20.0 ps between
leaves), but the flops' own delay grows as well, and only 413 links would
be short without their buffers, against 6,929 at the fast corner.

The second class, 2,228 buffers, delays the walker requests (2,038 on
``walker_req_ptr`` and ``walker_req_tag``) and the link's inbound flits
(143) on their way into the ports' input queues. These inputs change at
the mean clock arrival with a minimum delay of zero, the queues' registers
are clocked later than the mean, and a path from a port gets no credit for
a common clock path. The clock term of these checks is therefore 40.6 ps
on average, and the paths through these buffers carry 71 ps of hold
buffers on average. Chain order plays no part here, and no change is
proposed for it in this record.

6. Proposed change
==================

Stringing each chain clock gate by clock gate removes most of the scan
links' buffers. The stitch can do it ahead of the tree, since the gates
are in the netlist. Within each run of one clock, the flops behind one gate
go together, nearest first, and the next gate is the nearest one by place.
Stringing leaf by leaf after the tree gains little more. The report prices
each link of the new order at the buffers that W6's links as far apart in
the tree carry now, on W6's own tree. The table below compares the
estimates with W6.

=====================================  ======  =======================  =======================
Figure                                 W6      Gate by gate (estimate)  Leaf by leaf (estimate)
=====================================  ======  =======================  =======================
groups within the runs of one clock    n/a     258                      841
hold buffers on the scan links         8,964   501                      357
chain wire, point to point (um)        21,246  30,356                   31,952
all hold buffers                       11,646  about 3,180              about 3,040
=====================================  ======  =======================  =======================

The chains get 43 % more wire by gate (9.1 mm over the eight chains). The
stitch's other rules (lock-up latches, the ends of each chain, no
synchronizer's first stage last) would stay as they are.

7. Not checked
==============

No layout was run with a changed stitch, and the estimates assume W6's
tree. The tree is built after the stitch, so its leaves can come out
differently. The slack without buffers leaves out the change of load and
slew that removing them brings. The partition's tree delay is the mean of
its model's two tables, and the flops behind its ``scan_out[1]`` and
``scan_in[1]`` were not looked up in the partition's layout. The
partition's views were read as they now stand in the build folder, written
after W6's layout, and the top's worst hold slack read with them equals
W6's own. The shift timing of the longer chains was not estimated, and the
input-port class has no proposed change. No sign-off run was made, and the
run table has no row for this record because no layout was run.
