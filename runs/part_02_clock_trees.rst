Partition clock trees: bank clocks on the register tree
========================================================

The first tree of the partition missed three targets at the slow corner. The
core tree spread its registers and bank clocks over 0.65 ns, with each bank's
``B_CLK`` on a macro tree of its own and 0.64 ns after the capture flops of
its read data. The word tree spread over 1.42 ns::

    1.87         network latency g_bank[3].u_read_return.word[9]$_DFF_P_/CLK
            2.51 network latency g_bank[3].u_bank.u_bank/B_CLK
    1.80         network latency u_word_capture.even_low[47]$_DFF_P_/CLK
            3.22 network latency u_write_queue.g_entry[0].pair[11]$_DFF_P_/CLK

Cause
-----

The tree builder clocks macro pins from a separate tree whose latency it
balances only roughly against the registers. The word tree's late sinks were
all behind clock gates. The builder roots each gated subtree up to 460 um
from its gate, so the weak ``sg13g2_slgcp_1`` drove 0.085 pF at a 0.55 ns slew
and took 0.45 to 0.52 ns, which the builder's balancing did not foresee.

Fix
---

``flow/scripts/pre_cts.tcl`` moves each clock gate to the centre of its
registers and takes the banks' clock pins off their nets before the tree is
built. ``flow/scripts/post_cts.tcl`` then

* moves each gate next to the one buffer that it drives,
* hangs each bank clock pin on a buffer of its own at the pin
  (``attach_macro_clocks.tcl``), fed from the lowest net above its port's
  registers that brings ``B_CLK`` no later than the earliest capture flop, or
  ``A_CLK`` no later than the middle of the write registers,
* makes a leaf buffer one size weaker where all its registers arrive more
  than the clock's target (``CLOCK_SKEW_TARGETS``, 0.55 ns core and 0.45 ns
  word) before the clock's latest register, in two rounds,

and only then reads the constraints again and repairs setup and hold.
Moving the gates to their registers alone took the word tree from 3.08 to
2.93 ns at its latest sink. The moves after the tree took it to 2.47 ns.

The following table gives the latencies of every register and bank clock pin
at the slow corner with placement parasitics, as the sign-off constraints
compute them (``at_mean_arrival``). OpenROAD's ``report_clock_skew`` reads
1.7 ns because it counts the clock gates as sinks.

==================================  =================  =================
Figure                              Before             After
==================================  =================  =================
core_clk latency                    1.87 to 2.51 ns    2.26 to 2.81 ns
core_clk skew                       0.65 ns            0.55 ns
word_clk latency                    1.80 to 3.22 ns    2.02 to 2.47 ns
word_clk skew                       1.42 ns            0.45 ns
B_CLK before earliest capture flop  -0.64 ns (bank 3)  0.01 to 0.19 ns
A_CLK latency                       in the word tree   2.02 to 2.10 ns
Setup WNS after repair              not recorded       -0.01 ns
Hold WNS, fast corner               not recorded       +0.05 ns
==================================  =================  =================

Bank 2 keeps only 11 ps between ``B_CLK`` and its earliest capture flop, so
the figure is to be read again on the routed layout. The tree's
``CTS_BUF_DISTANCE`` of 200 um was tried once beside this run. It shortened
the core tree by 0.4 ns but spread the word tree over 1.0 ns, so it was not
kept.
