Top runs 03 to 05: clock tree balanced to the partitions
========================================================

Run 02's tree put partition 3's clock pin at 2.60 ns, which with the view's
3.09 ns of internal latency gave 5.69 ns, past the 5.1 ns insertion limit.
Run 03 fixed ``core_clk`` at the middle of the north edge (x = 2654 um, where
the pin placer had chosen 4850 um) and spaced the trunk buffers 200 um apart.
The pins then came within the limit, but the tree builder had left two other
faults, seen at the slow corner with placement parasitics:

===============================  ==============  ==============
Clock arrival (ns)               Run 03          Run 05
===============================  ==============  ==============
Partitions 1 and 2, clock pin    1.12, 1.14      1.60, 1.60
Partitions 0 and 3, clock pin    1.54, 1.55      1.52, 1.54
Top registers, 5% to 95%         3.24 to 3.37    4.35 to 4.48
Top registers, latest            3.57            4.67
Partition registers (view)       3.70 to 4.64    4.10 to 4.70
Descriptor bank clock pins       1.32, 1.30      1.37, 1.36
Slew at partition 0 clock pin    0.91            0.10
Slew at bank A clock pin         0.71            0.07
===============================  ==============  ==============

The macro tree's six sinks were clustered unevenly, so the inner partitions'
pins were 0.4 ns early. The tree builder then set the top's registers 0.8 ns
ahead of the partitions' shortest internal path, which left the flat skew at
about 1.4 ns. The macro tree also ended in long leaf wires, with 0.9 ns of
slew at the outer partitions' clock pins and 0.7 ns at a bank's, which
stretched the bank's clock-to-output from 6.63 to 6.98 ns.

A top-only step before timing repair now puts a buffer beside every macro
clock pin above 0.15 ns of slew, adds buffers ahead of the earlier partition
pins until they meet the latest, and delays the register tree at the head of
the tree builder's own delay chain until the top's median register sits at
the middle of the partitions' register window (the view's shortest and
longest clock tree paths behind the pin). Its log reads::

    [INFO FLW-0971] u_part1/core_clk: 4 buffers, arrival 1.588 ns, target 1.546 ns
    [INFO FLW-0972] Top registers: median 3.294 ns, partition registers 4.125 to 4.639 ns
    [INFO FLW-0971] delaybuf_0_core_clk/A: 11 buffers, arrival 1.263 ns, target 1.195 ns

Hold repair then needed 28 buffers, against 216 in run 03 and 287 in run 02.
Setup after repair was +0.014 ns (``u_desc_store.u_bank_b.u_bank/A_MEN``),
since the banks hang on the macro tree and are clocked 3.0 ns before their
capture flops. That meets the rule that a bank's clock arrives no later than
its capture flops and gives the bank read 3.4 ns of slack.

The largest core insertion is now 4.70 ns at the slow corner. The flat core
skew, estimated from the views, is about 0.59 ns, of which 0.51 ns is the
partition's own tree. It has not been measured on routed parasitics nor at
the fast corner, and the word trees are the partition's own (1.25 ns of skew
in the current early view).
