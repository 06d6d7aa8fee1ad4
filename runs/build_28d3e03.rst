Build of the repaired design: commit 28d3e03
============================================

``make -j2 -k signoff SIGNOFF_RUN_FLAGS=--record`` ran from a clean clone of
commit 28d3e03 with an empty build folder, on 15 cores. Both levels gave
SIGNOFF PASS (partition 29 checks, top 30, both comparing the locked limits),
the project's own checks passed, the stop-restart run on 2,048-row lines
passed with its failing case failing, and the hand-off views were built and
read back. ``signoff run --release`` then passed at both levels on the same
build, 30 checks at the partition and 31 at the top
(runs/excerpts/build_28d3e03_*_release.txt).

The build of commit 79b3e2f (build_79b3e2f.rst) had left one clock slew at
the partition, one setup path at the top and the flat core skew open. This
build adds three flow changes to the repairs of release 1.0. None of them
touches the RTL or the constraints.

======  ====================================================================
Commit  Change
======  ====================================================================
783bcc6 The partition's last round copies a clock leaf buffer beside
        registers whose clock slew at the slow corner exceeds 0.20 ns.
fc3b8a5 The top's round puts a buf_8 at each partition output whose net
        reaches 0.8 ns of slew at a load (was 2.0 ns).
28d3e03 The partition's slow and fast views read the extraction scaled to
        sign-off's capacitance at their corner, and the top's clock balance
        compares nominal arrivals.
======  ====================================================================

1 Causes
--------

The top's failing path in the build of commit 79b3e2f started at u_part0's
row_valid, whose net of 171 fF reached 1.07 ns of slew. The partition's
view gives that pin 3.85 ns at 1 fF and 4.81 ns at its load. The resizer
could not rebuffer a hardened block's output (RSZ-0075), and the round's
own estimate of the pin-swapped gates behind it, whose new nets had no
parasitics, read +0.142 ns where the routed result read -0.098 ns. A
threshold of 0.8 ns buffers that net and 205 others in this build.

The flat core skew of 0.745 ns had two causes. The partition's views were
written from the flow's nominal extraction at every corner, so the slow
view gave the core registers 2.155 to 2.728 ns behind the pin where
sign-off's extraction gives more. The top's balance then set the median of
its own registers, read with the late OCV derate, against the middle of the
view's range, whose ends carry the early and the late derate. Together they
left the top's registers about 0.2 ns ahead of the partitions'. The views
now read the scaled copies that the corner report writes (2.203 to 2.812 ns
on the same layout), and the balance takes every figure back to nominal.

Both changes were tried first on the top's routed database of the build of
commit 79b3e2f (runs/excerpts/build_79b3e2f_top_trials.txt). With the
threshold alone, sign-off's slack read +0.388 / +0.072 ns. With the
threshold, the scaled views and the nominal balance together it read +0.401 / +0.072 ns, clocks passed, and the flat check
passed in both modes at both corners with a core skew of 0.540 ns.

2 Timeline
----------

The build took these times, in minutes from its start. The hand-off views
followed the own checks. The partition's ``--release`` run started by hand at
minute 166 and the top's at minute 196, both on the build folder.

=============================================  =========  ========
Step                                           Start      End
=============================================  =========  ========
stop-restart runs, full and failing            0          4
partition flow, base to round eco              0          93
top flow, synthesis to its repair round        70         166
partition sign-off                             93         157
top sign-off                                   166        189
own checks                                     189        195
=============================================  =========  ========

3 Partition
-----------

The partition's flow repeats the build of commit 79b3e2f up to its clock
round, since nothing that it reads changed. The last round added the one
leaf copy::

    [INFO FLW-0997] g_element\[1\].u_address_gen.accel\[0\]$_DFF_P_/CLK: clock slew 0.224 ns
    [INFO FLW-0997] g_element\[1\].u_address_gen.accel\[1\]$_DFF_P_/CLK: clock slew 0.224 ns
    [INFO FLW-0998] clkbuf_2_0_0_g_element\[1\].u_address_gen.descriptor_gclk: copy eco_leaf_0 for 2 far registers

The rounds are given below with the flow's report at sign-off's corners.

=========  =============  ==================  ==================
Round      Cells changed  This build          Build of 79b3e2f
=========  =============  ==================  ==================
routed                    -0.761 / +0.039     -0.761 / +0.039
eco1       97             -0.300 / +0.044     -0.300 / +0.044
eco2       11             -0.037 / +0.051     -0.037 / +0.051
eco_clock  22             -0.035 / +0.022     -0.035 / +0.022
eco        18             +0.108 / +0.051     +0.103 / +0.051
=========  =============  ==================  ==================

Sign-off passed all 29 checks that apply
(runs/excerpts/build_28d3e03_part_signoff.txt): setup +0.108 ns and hold
+0.051 ns, clock slew 107.4 ps at the typical corner, IR drop 0.050%,
standard-cell area 563,796 um2, power 33.83 mW, DRC with the kit's extra
rules, LVS and antennas clean, bench 15 of 15, coverage 100% of 358 lines
and 158 branches, mutants 27 of 30 and 20 of 20. The DRC took 64 minutes.

4 Top
-----

The top was placed and routed on the partition's eco2 views, now from the
scaled extraction, and its routed layout read -0.022 / +0.083 ns at
sign-off's corners (-0.295 / +0.094 ns in the build of commit 79b3e2f). Its
repair round balanced the core clock::

    [INFO FLW-0980] Partition pins latest 1.535 ns, top registers' median 3.821 ns, registers 2.327 to 2.679 ns behind the pin, nominal
    [INFO FLW-0981] delaybuf_0_core_clk/A: 3 cells, arrival 1.307 ns, target 1.246 ns
    [INFO FLW-0982] Top registers' median 4.099 ns, partition registers 3.862 to 4.214 ns, nominal

It buffered 206 partition outputs at their pins, changed 267 cells in all
and ended at +0.120 / +0.102 ns at sign-off's corners. ``make
top-feeds-check`` passed with the feed points of commit f258e2e. Sign-off
passed all 30 checks that apply (runs/excerpts/build_28d3e03_top_signoff.txt):
setup +0.121 ns (bf_ready to u_packetizer.spare_q[323]), hold +0.091 ns
(shift mode, fast corner), clock slew 98.0 ps, IR drop 0.619%,
standard-cell area 684,350 um2, power 199.1 mW with the partitions, die
5,235.68 x 2,408.96 um (12.61 mm2), DRC with the kit's main rules, LVS and
antennas clean, bench 19 of 19, coverage 100% of 873 lines and 425 branches,
mutants 30 of 30 and 18 of 20.

5 Own checks
------------

Every own check passed (runs/excerpts/build_28d3e03_checks.txt). Flat timing
met setup and hold in both modes at both corners. The functional mode at
the slow corner read setup +0.108 ns, and the worst hold was +0.039 ns, on
the word bus in shift mode at the fast corner, counted from the group clock
at the top's pin. The flat clock targets read as below.

=============  ==============  ==========  =================  ==============
Clock          Insertion (ns)  Skew (ns)   Sinks (ns)         Build 79b3e2f
=============  ==============  ==========  =================  ==============
core_clk       4.425           0.511       3.914 to 4.425     0.745 (fail)
g0_word_clk    2.464           0.350       2.115 to 2.464     0.350
g3_word_clk    2.474           0.350       2.124 to 2.474     0.350
=============  ==============  ==========  =================  ==============

The top's registers lie at 3.914 to 4.190 ns and the partitions' at 3.914
to 4.425 ns. The floorplan targets passed: partition 1,175.8 x 1,985.6 um
(1:1.689) at 51.5% utilization, channels of 29.9 um. Scan shift passed
through all 25 chains (23,536 flops) at all three levels, and the four-state
reset and held-register checks passed.

6 Not run
---------

The top's DRC ran the kit's main rules only. The kit's antenna deck, with
no diode counted that only a higher metal joins, was run on the top's GDS
after the build, outside ``make signoff``, in 31 minutes
(runs/excerpts/build_28d3e03_strict_antenna.txt). It marks 14 gates over
the ratio of 200 and 10 above 220: one inside u_part1 (339.9, Metal2, as on
release 1.0) and the inputs of nine of the 206 buf_8 that the top's round
put at partition pins (220.9 to 250.9, Metal4). The input net of such a
buffer is the partition's output wire, whose driver joins it only through a
higher metal, so the 0.8 ns threshold that closed setup brought these
markers with it. Sign-off's antenna check and the kit's own deck pass them,
and no repair was made.
