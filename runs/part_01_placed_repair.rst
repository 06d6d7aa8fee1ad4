Partition placement: setup repair before legalization
=====================================================

The placed partition missed the core clock by 4.49 ns at the slow corner.
The worst path ran from ``u_row_output.second_beat`` through 17 buffers to
``u_row_output.row_data[40]``, and 329 endpoints failed::

    u_row_output.row_data[40]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.72   12.20   -4.49 (VIOLATED)
         8    0.235    1.470    1.356   10.576 ^ fanout5726/X (sg13g2_buf_1)

Cause
-----

Synthesis left ABC's buffers as chains on the high-fanout selects, and the
fanout repair of the resizer step split each chain's loads eight at a time
with ``sg13g2_buf_1``. The stock flow repairs setup only after the clock tree,
and the repair at the floorplan stalls on the unbuffered ``scan_en`` net, so
nothing shortened the chains before the tree was built on them.

Fix
---

``REMOVE_ABC_BUFFERS = 1`` takes out the 2,009 synthesis buffers at the
floorplan, so that ``repair_design`` builds the fanout trees from the placed
loads. ``flow/scripts/place_repair.tcl`` then runs ``repair_timing -setup``
ahead of detailed placement (``PRE_DETAIL_PLACE_TCL``), which took 12 s.
Routing tracks now follow the cell grid (``flow/scripts/make_tracks.tcl``).

The following table compares the placed database before and after, at the
slow corner with ideal clocks, scan flops, clock gates, 5% derates and the
setup uncertainty.

============================  ==============  ==============
Figure                        Before          After
============================  ==============  ==============
core_clk WNS                  -4.49 ns        -0.10 ns
word_clk WNS                  +0.78 ns        +3.19 ns
TNS, both clocks              -397.5 ns       -0.23 ns
Failing endpoints             329             3
Design area                   1,143,787 um2   1,131,658 um2
Utilization                   53%             52%
============================  ==============  ==============

The remaining worst path is true. It starts at ``u_row_output.second_beat``,
passes the credit check and the oldest-first arbitration of the bank scheduler
in the same cycle, and ends at ``B_ADDR[2]`` of bank 3 after 27 cells, with the
bank's 0.62 ns address setup. The 5% target of the core period is -0.42 ns.

Not checked here: hold, which waits for the tree, and timing with extracted
parasitics.
