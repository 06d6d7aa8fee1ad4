Top run 05: detailed route and final report
===========================================

Run 05 was routed from its global route on four threads. Before routing, a
diode (``sg13g2_antennanp``) was placed beside each of the 840 partition
inputs and beside each of the 535 gates that a partition drives, because the
partition's abstract carries no antenna values. The router converged in eight
iterations, the first three at about 5,000 markers, most of them Metal2
shorts and spacing in the band and stem::

    [INFO DRT-0199]   Number of violations = 5024.
    [INFO DRT-0199]   Number of violations = 4552.
    [INFO DRT-0199]   Number of violations = 121.
    [INFO DRT-0199]   Number of violations = 0.

The flow's own antenna check then found 45 nets over the rule, which took 65
diodes, and 4 more in a second round, after which it found none. The route
took 24 minutes and the two antenna rounds 12 more. A probe of run 02 on three
threads had shown the same course (33 minutes, then 52 nets and 70 diodes).

The final report, with extracted parasitics at the slow and fast corners and
the flow's constraints, gives:

=====================================  ==============
Figure                                 Run 05
=====================================  ==============
Setup, worst slack (ns)                +0.019
Setup, total negative slack (ns)       0.00
Hold, worst slack (ns)                 -0.037
Hold, endpoints below zero             4
Hold, fast corner alone (ns)           +0.008
Router markers                         0
Antenna nets (flow check)              0
Signal wire length (mm)                4,044
Standard cells, fill excluded          34,932
Antenna diodes                         1,499
Static drop, VDD and VSS (flow)        0.43%, 0.31%
=====================================  ==============

The hold misses are scan ports into partition scan inputs at the fast corner.
The worst is ``scan_in[14]`` to ``u_part2/scan_in[4]``, which arrives 1.85 ns
after the edge against the view's 1.15 ns hold time behind a clock pin at
0.69 ns. The final report loads both corners in one session. Timed again with
the fast corner alone and the same parasitics, every hold path passes, the
closest being ``u_part1/desc_data[41]`` at +0.008 ns and ``u_part2/scan_in[4]``
at +0.022 ns. That margin is too thin to stand on, and the next run should
repair hold at global route with more margin on the partitions' inputs.

The standard cell count is over the top's 34,000-cell ceiling by 932. Of the
34,932 cells, 6,256 are repair and port buffers and 1,499 are antenna diodes.

The flow's drop figure uses its own feed over every top strap and a
vectorless power of 135 mW, so it does not judge the 1.0% limit. Sign-off's
``ir`` with feed points at the TopMetal2 strap ends has not been run. The GDS
was not written, because the partition has no routed layout yet, and the
kit's decks and the strict antenna deck have not been run on the top.

A partial sign-off run on this database (placement, macros, grid, routing,
antenna and the timing group, on the partition's early views) passed
placement, macros, grid, routing, antenna, corners, clocks, sdc, constrained
and exceptions, and failed three checks:

======================================  ====================================================
Item                                    Sign-off's line
======================================  ====================================================
``parasitics``, every corner            17 of 34252 loaded nets have no or partial
                                        parasitics: ``clock_pin19958`` and others
``setup/func/slow_1p08V_125C``          -0.392 ns, ``u_line_seq.state_q[1]`` to
                                        ``u_bank_b`` ``A_ADDR[4]``, 5 endpoints
``hold/func/fast_1p32V_m40C``           -0.0055 ns, to ``u_part1/desc_data[41]``, 2 endpoints
``hold/shift``, every corner            -2.268 ns (slow) to -1.339 ns (fast), word data
                                        inputs into the partitions, 456 to 460 endpoints
``removal/shift``, typical and fast     -0.049 ns, ``core_rst_n`` to the reset synchronizer
``slew/func/slow_1p08V_125C``           9 pins, ``partition_antenna_222/A`` at 3.32 ns
``capacitance/func/slow_1p08V_125C``    22 pins, ``place18888/X`` at 699 fF
``fanout``, every corner                ``clkbuf_0_ring_clk/X`` drives 32
======================================  ====================================================

The bank address miss comes from the banks' early clock, which the flow's
two-corner session did not show. The shift-mode hold on the word inputs is
the partition's own hold at its word pins (about 2.3 ns behind its clock pin)
against the zero minimum input delay that shift mode allows; the early view
predates the partition's repair of it. The ring clock's root buffer took all
32 leaf buffers once the trunk buffers were spaced 200 um apart. Power, ir,
drc, lvs and the project checks were not run.
