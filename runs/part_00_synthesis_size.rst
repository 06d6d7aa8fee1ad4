Partition synthesis and ALIGN_DEPTH
===================================

The first synthesis of rdg_part sets ALIGN_DEPTH, the alignment buffer's
entries per element, which the specification allows from 4 to 12. The flow's
synthesis (Yosys with read_slang, ABC_AREA=1, typical library) was run at
depths 8 and 4 with the full RTL and the four banks.

The counts below are from the flow's synth_stat report. Logic cells leave out
buffers and ties, and the area leaves out the four banks (602,700 um2).

=====  =========  ===========  =====  ===========  ==============
Depth  All cells  Logic cells  Flops  Clock gates  Std-cell area
=====  =========  ===========  =====  ===========  ==============
8      29,403     27,237       5,639  166          485,300 um2
4      26,326     24,313       4,626  102          418,100 um2
=====  =========  ===========  =====  ===========  ==============

Each step of depth costs about 730 cells, so no depth in the accepted range
comes near the planned 16,500 cells. Depth 4 lies nearest and was chosen. The
plan's estimate was low because the 16 delay recurrences, each with a 39-bit
position and a 28-bit rate adder, take about 11,000 cells alone.

At depth 4 the synthesized area gives a core of about 1.96 mm2 at 52%
utilization, or 1,075 x 1,827 um at 1:1.7. The flow sizes the outline after
scan replacement, which adds about 15 um2 a flop, and gave a core of
1,127.5 x 1,912.7 um.

The bench was run again at depth 4: all eight runs pass at both levels, and
the longest 2,048-deep line still takes 6,267 core cycles.
