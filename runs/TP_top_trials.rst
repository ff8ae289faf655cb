========================
TP: top placement trials
========================

Before the partition's own views existed, the top was placed three times on
provisional partition views of the planned size (136 um by 90 um), to
choose how the channels and the walker strip are kept.

====================================================  ===========  =============
Trial                                                 Worst slack  Die over
                                                                   capacity
====================================================  ===========  =============
soft blockages in the channels between partitions     -898 ps      8.6%
no blockages                                          -600 ps      14.1%
each walker port's registers fenced in its quarter    n/a          25.2%
of the walker strip
====================================================  ===========  =============

Diagnosis: without blockages the placer fills the channels with the lane
and crossbar logic, and the global route then overflows at the channel
mouths. Fences around the port registers crowded the walker strip further.

Fix: the soft blockages are kept, the fences dropped. Timing at this stage
is without any timing repair, so the trials were judged on congestion.
