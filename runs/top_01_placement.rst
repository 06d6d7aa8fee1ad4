Top run 01: placement timing
============================

The first top placement on the partition's early views (written from its
clock tree database) reported a slow-corner setup slack of -11.6 ns. Every
path below -2 ns started at ``scan_en``::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_part1 (rising edge-triggered flip-flop clocked by g1_word_clk)
                                    -11.60   slack (VIOLATED)

The implementation constraints give ``scan_en`` one input delay for each
chain clock, so the timer also paired a core-clock launch with word-clock and
ring-clock captures, with no common period between them. It also held the
enable to a single core period into the partitions, whose views ask 2.8 ns of
setup at the pin behind 2.6 ns of internal clock latency. The cross-clock
pairings are now cut, and the enable is bounded to 24 ns like ``scan_in``,
because it changes only at the end of a 40 ns shift cycle. Hold stays timed
at every clock.

With the enable out of the way, real core paths of the band remained at
-1.6 ns. They were weak drivers on long wires: the crossbar's lane selects
(``u_line_seq.part_mask[3]`` to ``u_xbar.stage1_data_q``) passed an
``sg13g2_inv_1`` loaded with 0.15 pF, and ``u_xbar.done_q`` drove 0.26 pF
from the flop itself. The stock flow repairs setup only after the clock tree,
so the top now runs ``repair_timing -setup`` after detailed placement, and
global placement is timing driven.

The table compares the committed flow with this run, both at the slow corner
with ideal clocks and placement parasitics.

=================================  ============  ========
Figure                             Before        Run 01
=================================  ============  ========
Worst setup slack (ns)             -11.60        +0.29
Total negative slack (ns)          -9534         0.00
Worst core logic path (ns)         -1.60         +0.29
Worst word input path (ns)         +1.17         +1.04
=================================  ============  ========

The worst path is now ``bf_ready`` into the packetizer's output buffer
(+0.29 ns), whose 4.2 ns input delay leaves about 3.8 ns for the fan-out to
466 enables. Hold was not judged, because the partition views give negative
clock-to-output against an ideal clock. This run also showed that the word
port buffers had no row near their pins, since the partitions stood on the
core's bottom edge. The next run adds a strip of rows under the partitions.
