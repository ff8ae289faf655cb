=============================
Klangor-RNC design review
=============================

1. Findings
===========

The plan was reviewed for faults in ordinary operation, at limits, errors
and mode changes, and against its budgets. Each finding below has a
failing case, the fix taken into the plan, and the test or run that covers
it. No requirement was eased.

===  ==========================================  ========  ==========================================  ==========================================
ID   Failing case                                Severity  Fix                                         Covered by
===  ==========================================  ========  ==========================================  ==========================================
R1   A registered ready over a one-deep port     serious   two-entry input queue per port; ready       workload run (``hit_nodes_per_cycle``);
     register accepts one request every other              means fewer than two held                   back-to-back run on one port
     cycle: 2.0 nodes per cycle at most
R2   A reset in mid-fill loses flit framing;     serious   link-side framer cleared only by the link   reset-at-every-flit run, both resets,
     data flits are then read as headers                   reset, first flit marked in the 65-bit      fill and configuration packets
                                                           FIFO; the assembler drops flits until a
                                                           marked one
R3   A stale registered own-slot request         serious   four-entry own-slot queue per bank with     long replay list run with mixed ports;
     reserves the wrong port; two banks drive              credits, granted and executed in order      lane assertion in the top; pipeline model
     one lane
R4   A port accepts a transfer in the cycle in   serious   ready and valid outputs gated by the        resets at several phases under full
     which a reset starts                                  asynchronously asserted reset; link ports   traffic, with the no-handshake-in-reset
                                                           from ``link_clk`` registers (see N1)        assertion
R5   After a core reset the ports open before    serious   configured flag set by the chip ID write,   core-reset-alone run with a request in
     the chip ID is written; requests carry the            cleared by core reset, holds the ports      the first cycle after it; source field
     reset chip ID                                         closed                                      of every request flit checked
R6   A fifth miss to one set shares a way with   serious   victim reserved at allocation, never        five-misses-to-one-set run with fills
     a replaying line, or a fill holds the                 chosen again until the entry is freed; a    out of order; pipeline model
     only fill buffer                                      miss with four reserved ways retries
R7   M7 over the second column and the           serious   top grows to about 650 um by 325 um;        floorplan document's wire budget;
     horizontal cut there are over capacity                banks 6 and 7 reach lanes 2 and 3 by a      global routing of the top without
                                                           strip of 16 um or more on the notch's       overflow
                                                           west edge
R8   Stage X and R distances understated         minor     register-to-register distances quoted       placed and routed top timing; flat timing
                                                           (760 um and 820 um)
R9   The top's own cells exceed 18,000           minor     plan estimates about 25,000; trial          cell count of the first synthesis
                                                           synthesis corrects the size
R10  Partition outline off the site grid and     minor     outline set on the site grid from trial     floorplan check script (52%)
     under 52%; SRAM setup derated is 55 ps                synthesis; 55 ps used
===  ==========================================  ========  ==========================================  ==========================================

2. Later findings
=================

A second reading of the plan found the cases below. Each one that held for
the plan is listed with its fix.

===  ==========================================  ========  ==========================================  ==========================================
ID   Failing case                                Severity  Fix                                         Covered by
===  ==========================================  ========  ==========================================  ==========================================
N1   A core reset gates ``link_in_ready`` just   serious   ``link_in_ready`` and ``link_out_valid``    core reset just before a ``link_clk`` edge
     before a ``link_clk`` edge; the router,               from ``link_clk`` registers; the core       in mid-fill; link messages model
     sampling late, sends the next flit and                reset closes them through a synchronizer
     the framer stays one flit short                       and resets the FIFO link side one edge
                                                           later
N2   A duplicate fill after a link reset is      serious   3-bit generation per entry in the request   duplicate fill after link reset, then
     accepted after an invalidate and a new                and fill, changed at every allocation and   invalidate and reallocation; link
     allocation of the same entry                          resend; 4-bit epoch written with the chip   messages model
                                                           ID after every core reset
N3   The host cannot tell when an invalidate     serious   acknowledge flit on ``link_out`` when the   invalidate run checks the acknowledge;
     has taken effect, or that it was lost at              ports open; walkers start the new step      lost-invalidate run
     a link reset                                          after it; the host repeats an
                                                           unacknowledged invalidate
N4   The top's drop check has no power figure    minor     each bank counts at the top with its own    top sign-off power report (eight bank
     for the hardened banks                                sign-off run's power, SRAMs included        loads)
N5   A walker port that never takes responses    minor     liveness rule in the interface manual: each stalled-port run that releases the port;
     holds its replays and stalls every port's             port takes its responses within bounded     link messages model (fairness)
     misses                                                time
===  ==========================================  ========  ==========================================  ==========================================
