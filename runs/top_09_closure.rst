Top run 11: the resized partition, one repair round and the clock balance on extracted parasitics
===================================================================================================

Run 11 is the top's flow on partition run 17 (part_08_closure), with the
sources of the commit that records it. Its floorplan, pins, feed points and
grid follow from the partition's new outline by the same scripts: the core is
5,213.8 by 2,328.5 um (12.12 mm², die 12.29 mm², against the outline ceiling
of 13.0 mm²), with 29.9 um channels and the 450 um stem. The feed points were
regenerated from this floorplan (``make top-feeds``).

Changes
-------

* The shift mode's minimum of 0 ns on the word buses now stands in the top's
  flow constraints (``flow/rdg_top/flow.sdc``), so the first hold repair
  covers it. Release run 10 needed a third repair round for it alone.
* The flow estimates wires at sign-off's corner capacitance, as the
  partition's does, and its final report reads the routed extraction the
  same way.
* One repair round on the routed database (``eco.tcl``) in place of three.
  It first balances the core clock on sign-off's parasitics
  (``eco_clock_top.tcl``). In release run 10 the four partition pins, balanced
  on placement estimates, came 0.29 ns apart once extracted (1.26 to
  1.56 ns).

Results
-------

The flow took 47 minutes to its final report on four threads, 28 of them in
detailed routing. At sign-off's corners the routed top read +0.301 ns of
setup and +0.062 ns of hold before the repair round. The round balanced the
clock pins as below::

    [INFO FLW-0980] Partition pins latest 1.633 ns, top registers' median 3.771 ns, registers 1.986 to 2.799 ns behind the pin
    [INFO FLW-0981] u_part0/core_clk: 3 cells, arrival 1.609 ns, target 1.633 ns
    [INFO FLW-0981] u_part1/core_clk: 0 cells, arrival 1.607 ns, target 1.633 ns
    [INFO FLW-0981] u_part2/core_clk: 0 cells, arrival 1.633 ns, target 1.633 ns
    [INFO FLW-0981] u_part3/core_clk: 3 cells, arrival 1.657 ns, target 1.633 ns
    [INFO FLW-0981] delaybuf_0_core_clk/A: 3 cells, arrival 1.381 ns, target 1.343 ns
    [INFO FLW-0982] Top registers' median 4.063 ns, partition registers 3.619 to 4.432 ns

It then repaired 157 cells and rerouted 301 nets with no marker left. The
round's script was changed on disk while it ran, and the round stopped with a
Tcl error after it had written its database; its final report, GDS and corner
report were then run by hand with the make target's commands. Its
final slack at sign-off's corners was +0.277 ns of setup and +0.100 ns of
hold.

``signoff run`` was run on the result with every check but DRC, which takes
about 2 h 45 min at the top and was left for the clean build. The checks
passed but three: electrical (11 pins over the slew limit, the worst an
antenna diode at a partition pin at 2.58 ns, and 2 drivers over 300 fF),
levels (the partition's own run failed, part_08) and the record::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    FAIL  electrical   11 of 19 items passed
    fail slew/func/slow_1p08V_125C: 11 pins over; worst partition_antenna_1101/A 2.58 ns (at most 2.507), place19948/A 2.54 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout21836/X 400.6 fF (at most 300), wire21831/X 393.6 fF (at most 300)

Setup is +0.251 ns and hold +0.077 ns over both modes and corners, with the
shift mode's word-bus hold met without a round of its own. IR drop is 0.64%
against the top's 1.0% share, and power at test=workload 198.4 mW (222.2 mW in
run 10, with the partition's buf_16 trees).

Flat checks
-----------

The project's own checks on both levels' netlists and sign-off parasitics
(``make checks-flat checks-targets checks-scan checks-xprop``):

=====================================  =====================  =======================
Check                                  Run 10 on part run 16  Run 11 on part run 17
=====================================  =====================  =======================
flat setup, func slow                  +0.125 ns              +0.085 ns
flat hold, func fast                   +0.042 ns              -0.045 ns (bank write)
core_clk flat skew                     0.929 ns               0.927 ns
core_clk top flops                     3.169 to 3.467 ns      3.720 to 3.998 ns
core_clk partition flops (widest)      3.508 to 4.098 ns      3.682 to 4.538 ns
word windows 2.0 to 2.5 ns             2.085 to 2.387 ns      2.025 to 2.532 ns
partition utilization                  57.2%                  51.3%
scan shift, four-state reset           pass                   pass
=====================================  =====================  =======================

The run-10 column is the release build read again with the flat check of
this commit, which reads the platform's cell Liberty as sign-off does.

The top's part of the skew is closed: its flops lie inside the partitions'
window and the four pins within 0.05 ns. The miss lies inside the partition,
whose flops spread from 2.31 to 3.21 ns behind its pin at sign-off's slow
corner (2 to 98 percent: 2.34 to 2.92 ns), where the tree step's estimate
gave 2.61 to 3.07 ns. The early end is a gated align-buffer subtree, the late
end the banks' read capture flops. The word windows miss by 32 ps at their
late end, also inside the partition, and the word hold miss is the
partition's own (part_08, run 17).
