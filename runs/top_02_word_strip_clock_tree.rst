Top run 02: word strip and first clock tree
===========================================

The partitions stood on the core's bottom edge in run 01, so the buffers
that the flow puts on the word inputs found no row near their pins and were
legalized into the stem or the band, up to 2 mm away. Sign-off wants a buffer
on every switching port, so the buffers stay, and the floorplan now keeps a
strip of six rows (22.68 um) under the partitions. Two of them go to the
keep-out, which shrinks from 10 um to 7.56 um around every macro. The run
also took routing tracks on the cells' grid (0.48 um across, 0.42 um up on
Metal1 to Metal5) in place of the platform's.

Placement and the tree then gave the figures below, at the slow corner. The
placed figures use ideal clocks, the tree's use the propagated clock.

===================================  ========  ========  ============
Figure                               Run 01    Run 02    Run 02 tree
===================================  ========  ========  ============
Worst core setup slack (ns)          +0.29     +0.05     +0.04
Worst word input slack (ns)          +1.04     +4.41     +6.36
Placed wire length, HPWL (mm)        4,867     3,689     3,800
Worst hold slack (ns)                                    +0.23
===================================  ========  ========  ============

The tree missed the insertion limit. The clock report gives::

    2.13         network latency u_desc_store.u_bank_b.u_bank/A_CLK
            2.60 network latency u_part3/core_clk
    0.00    3.09 internal clock latency
    2.13    5.69 latency

The partition's own tree takes up to 3.09 ns, so its clock pin must be reached
within about 2.0 ns, and the top's registers were pushed to 4.37 ns to match.
The pin placer had put ``core_clk`` at x = 4850 um on the north edge, 4.3 mm
from partition 0's clock pin, and the tree builder placed a buffer every
100 um along that trunk. The next run fixes ``core_clk`` at the middle of the
north edge and spaces the trunk buffers 200 um apart.

Hold repair inserted 287 buffers, mostly on the descriptor inputs of the
partitions (``u_part3/desc_data[33]`` was the last), and closed hold at both
corners with the flow's 0.05 ns margin. The descriptor banks hang on the
macro tree and are clocked 2.2 ns before their capture flops, which meets
the rule that a bank's clock arrives no later than its capture flops.
