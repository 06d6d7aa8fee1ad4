Partition global route: traffic over the banks
==============================================

The first global route of the partition was stopped after seven minutes.
The router had met overflow while routing the clock nets alone, and then took
30 rounds for each net of the tree's double-spacing rule before dropping it::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_write_queue.g_entry\[1\].entry_gclk
    [INFO GRT-0102] Start extra iteration 1/30

Cause
-----

The rule only made the overflow visible. Routed with the clock nets at the
default rule, 2,294 of the 2,567 overflowing edges lay over the four banks,
where the router counts no capacity. The bank obstructs Metal1 to Metal3
whole and 644 of its 685 um of width on Metal4, so a net cannot cross it
upright. The placer still puts word logic in the south band below bank 0 and
in the pin channels, which are open only at their east end, and every net
between these places and another channel is drawn straight across a bank.
The worst nets are the write data (``bank_write_data``), the read data capture
(``u_read_return.word``) and the gated word clocks of the write queue.

The following table gives the global route overflow of the clock tree
database (4_cts) under the settings that were tried, each with 30 rounds.

==========================================  ========  ===============
Setting                                     Overflow  Over the banks
==========================================  ========  ===============
Metal2 0.30, Metal3 0.30, above 0.15        2,567     2,294
All layers 0.15                             702       674
PLACE_DENSITY 0.45, Metal2 and Metal3 0.30  744       557
Soft blockage over both pin channels        20,157    not counted
Word pins east of the bank column           1,624     1,532
==========================================  ========  ===============

The lower placement density halved the crowding east of the banks but spread
the core tree over 0.71 ns, and the blockage pushed the channel logic east so
that every pin net ran the length of its channel. With the word pins at a
3.36 um pitch east of the bank column, the word logic still sat below bank 0,
and the capture and write data nets still crossed the banks. None of the
three was kept.

Fix
---

``flow/scripts/global_route_setup.tcl`` takes the double-spacing rule off the
clock nets, sets the layer adjustments, and repairs slew and capacitance on
the placement estimate before the route (a ``sg13g2_buf_1`` drove the write
address of all four banks at a 2 ns slew). The global route may end with
overflow, and the stock script's later incremental routes get
``-allow_congestion`` too, since they stopped on GRT-0116. The repairs at
global route are left out because each incremental route after them ran for
more than 12 minutes on this congestion. Antennas are repaired after the
detailed route.

The global route then ended with 2,508 overflowing edges, and the timing on
its parasitics was far from the tree's:

=========================  ===============  ===============
Figure                     After the tree   Global route
=========================  ===============  ===============
Setup WNS, slow            -0.01 ns         -3.32 ns
Setup TNS                  -0.01 ns         -689.5 ns
Hold WNS                   +0.05 ns         -0.98 ns
Standard-cell area         618,995 um2      619,091 um2
=========================  ===============  ===============

The worst setup path ends in the alignment buffer's credit logic, where a
``sg13g2_nand4_1`` drives 0.21 pF of a net taken round a bank (3.19 ns). The
worst recovery path is the core reset tree, a chain of ``sg13g2_buf_1`` at a
1.6 ns slew.

Open
----

The overflow is not removed, so the detailed route has to take the nets over
the banks round the east end of the column, and the timing above is not
repaired. The cure belongs to the floorplan: keep the word band east of the
bank column, not below bank 0, and fence the write queue and capture logic so
that no net has a channel on either side of a bank. The repairs at global
route can return once the overflow is gone.
