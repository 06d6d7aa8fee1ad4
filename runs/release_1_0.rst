Release 1.0: clean build of commit 3b934b5
==========================================

``make -j2 -k signoff`` ran from a clean clone of commit 3b934b5 with an
empty build folder, on 15 cores, and passed end to end in 191 minutes. Both
levels signed off with the locked limits compared, and the own checks, the
stop-restart run with its failing case and the hand-off views passed inside
the target. ``signoff run --release`` then passed at both levels on the same
build. The partition's release run and the strict antenna reading of
section 6 ran beside the target once the partition had signed off.

Commit 3b934b5 holds the flow of partition runs 20 and 21 and of top run 15,
with three changes to the build. The top is placed and routed on the views
of the partition's second repair round (flow variant eco2), as top run 15
was, where the Makefile had used the routed partition before repair. The
top's DRC runs the kit's main rules and leaves out its extra rules, as
sign-off itself does at a release of over 10,000 cells, because their
latch-up part had not finished after 180 minutes on top run 15's die. The
own checks start in a make of their own once both sign-offs have ended
(section 4).

The build took these times, in minutes from its start.

=============================================  =========  ========
Step                                           Start      End
=============================================  =========  ========
stop-restart runs, full and failing            0          4
partition flow, base to round eco              0          84
top flow, synthesis to its repair round        61         160
partition sign-off                             84         149
top sign-off                                   161        184
own checks and views                           184        191
=============================================  =========  ========

1 Partition
-----------

Through routing the partition repeats run 20. The earlier clean build of
commit 4bd3888 gave the same 3_place.odb, 5_route.odb and 6_final.odb files
as run 20, and this build gives the same slack at every round. Its repair
rounds differ from run 20's, because the repair script has changed since run
20's first round (a buffer beside a clock gate's enable driver, no delay
cells in repair_design). The first round now meets both checks on its own::

    [INFO FLW-0985] Routed at sign-off's corners: setup -0.797 ns, hold -0.043 ns, setup TNS -6.57 ns
    [INFO FLW-0985] Routed at sign-off's corners: setup 0.055 ns, hold 0.005 ns, setup TNS 0.00 ns
    [INFO FLW-0985] Routed at sign-off's corners: setup 0.052 ns, hold 0.049 ns, setup TNS 0.00 ns
    [INFO FLW-0966] core_clk: window 2.582 to 2.982 ns, 1 branches moved, 28 groups delayed by 44 cells; registers now 2.566 to 3.304 ns, moved branches' not read
    [INFO FLW-0985] Routed at sign-off's corners: setup 0.005 ns, hold -0.001 ns, setup TNS 0.00 ns
    [INFO FLW-0985] Routed at sign-off's corners: setup 0.080 ns, hold 0.047 ns, setup TNS 0.00 ns

The rounds are compared with runs 20 and 21 below. Slacks are the flow's
own report at sign-off's corners, in ns.

=========  ===================  ==================  =====================
Round      Cells changed        This build          Runs 20 and 21
=========  ===================  ==================  =====================
routed                          -0.797 / -0.043     -0.797 / -0.043
eco1       145                  +0.055 / +0.005     -0.065 / -0.001
eco2       21                   +0.052 / +0.049     +0.069 / +0.039
eco_clock  48 (clock round)     +0.005 / -0.001     +0.009 / +0.020
eco        36                   +0.080 / +0.047     +0.081 / +0.048
=========  ===================  ==================  =====================

Sign-off gave +0.080 ns of setup and +0.047 ns of hold, within 2 ps of run
21, at 51.36% utilization and 33.47 mW (runs/excerpts/release_part_signoff.txt).

2 Top
-----

The top was built from synthesis on the views of round eco2, so it differs
from top run 15, which used run 20's second round. Global route had no
overflow (22.55% of the resources used) at -0.008 ns, and the routed top read
+0.160 ns at sign-off's corners, where run 15 read -0.054 ns. Its repair round
balanced the core clock on sign-off's parasitics and added 94 cells::

    [INFO FLW-0980] Partition pins latest 1.612 ns, top registers' median 3.821 ns, registers 2.263 to 2.622 ns behind the pin
    [INFO FLW-0982] Top registers' median 4.113 ns, partition registers 3.875 to 4.234 ns
    [INFO FLW-0990] Repaired, before legalization: setup 0.223 ns, hold 0.103 ns, setup TNS 0.00 ns
    [INFO FLW-0991] 94 new or resized cells, 182 nets to route again

Sign-off gave +0.223 ns of setup and +0.107 ns of hold, 0.626% of IR drop and
198.9 mW with the partitions (runs/excerpts/release_top_signoff.txt). Its DRC
and LVS took each partition as a black box, since the partition's own run
passed on the same GDS, and the descriptor banks as the kit's.

3 Area at each stage
--------------------

The standard-cell area at each stage is given below in um2, without the
banks and partitions. The synthesized figures are the sum of the cells of
synth_stat.txt, and the scan figure is the floorplan's, after scan
replacement.

==============  ==========  ==========
Stage           rdg_part    rdg_top
==============  ==========  ==========
synthesis       418,500     443,500
scan            505,748     555,841
placement       501,090     602,713
clock tree      543,328     656,798
global route    556,487     682,067
detailed route  557,053     682,503
repair rounds   561,076     684,969
==============  ==========  ==========

From the scan netlist to sign-off the partition grew by 10.9%, inside the
15 to 20% that the tree and repairs usually take on this kit. The top grew by
23.2%. The clock tree figure above is the tree step's report before its
clock balance and hold repair, which the global route figure includes.

The top's growth was sorted by the kind of cell that each step adds, with
runs/area_by_kind.tcl on the floorplan and routed databases of this build
(flow variant base), which reads the kind from the instance name that the
adding step gives (runs/excerpts/release_area_by_kind.txt). The table gives
each kind's area on the routed top against the scan netlist.

=========================================  ======  ==========  ==============
Kind                                       Cells   Area (um2)  Of scan area
=========================================  ======  ==========  ==============
buffers of timing-driven global placement  6,186   54,828      9.9%
clock tree                                 1,448   53,991      9.7%
hold buffers                               847     13,831      2.5%
antenna diodes                             1,480   8,056       1.4%
port buffers                               1,004   7,316       1.3%
other repair buffers                       101     1,805       0.3%
synthesis buffers, removed at placement    -2,068  -13,724     -2.5%
logic cells, four more and resized         4       559         0.1%
repair round on the routed top                     2,466       0.4%
=========================================  ======  ==========  ==============

Two kinds make up most of it. The top's tree is built with the flow's
default buffer list, which holds sg13g2_buf_16 alone, so root and sink
buffers are buf_16 (the tree step's CTS-0050 to CTS-0052): 1,110 of its
1,448 cells are buf_16 (45.4 um2 each, 50,350 um2), where the partition's
tree, limited to sg13g2_buf_8, uses 1,404 buf_8. The timing-driven global
placement keeps the buffers of its repair_design passes, 4,455 in 633 nets
at its first pass (its log, 3_3_place_gp: 412 long wires, 345 slew, 167 fanout and 97 capacitance
violations), mostly sg13g2_buf_1 (4,420 of the 6,186 on the routed top) on
the long nets across the 5.2 mm die. Top run 16 built the top's tree from sg13g2_buf_8 on this
build's placement. It took 23,912 um2 off the finished top but failed the
flat core skew and flat setup, so this build keeps buf_16
(runs/top_12_buf8_tree.rst).

4 Own checks, stop-restart and views
------------------------------------

The stop-restart run on 2,048-row lines and its failing case ran first,
beside the partition's flow (34.4 s for the full run). The own checks
started once the top had signed off, and the views after them. Every item
passed, with these figures.

===========================================  =======================  ==================
Check                                        Result                   Limit
===========================================  =======================  ==================
flat core_clk insertion / skew               4.321 / 0.572 ns         5.1 / 0.6 ns
flat word clock sinks (each group)           2.131 to 2.499 ns        2.0 to 2.5 ns
flat setup / hold, both modes                +0.090 / +0.045 ns       0 ns
scan shift                                   25 chains, 23,532 flops  every chain
four-state reset                             no unknown output        none
partition utilization / outline              51.4%, 1:1.689           52% +-2, 1:1.7
channels                                     29.9 and 29.9 um         30 um
stop-restart, 2,048-row lines                12 of 12 intact          every restart
views read-back                              no miss at either level  no miss
===========================================  =======================  ==================

The flat word clock sinks end 1 ps inside the window, and the flat core skew
is 28 ps inside its limit (run 15 over run 21 had 0.555 ns and 2.482 ns).

5 Release runs
--------------

``signoff run signoff/NAME.toml --release`` ran on the same build at both
levels, each with an output folder of its own, and both passed
(runs/excerpts/release_part_release.txt, release_top_release.txt). Every run
compared the project's lock. At a release sign-off leaves out the kit's
extra DRC rules above 10,000 cells at both levels, and counts the mutants of
the design's own bench only.

=========  ======================  =============================
Level      make signoff            --release
=========  ======================  =============================
rdg_part   SIGNOFF PASS, 30        SIGNOFF PASS, 30
rdg_top    SIGNOFF PASS, 31        SIGNOFF PASS, 31
=========  ======================  =============================

6 Not run or not judged
-----------------------

* The kit's extra DRC rules at the top. They were run instead on top run
  15's GDS, at low priority beside this build, by ``signoff run --only drc``
  with the configuration of commit 7fa4e76. Every part found nothing, with
  the partitions as black boxes, and the latch-up part (LU.c, LU.c1) took 229
  minutes.
* The kit's density rules, at both levels (no metal fill is drawn).
* The kit's antenna deck, changed to count no diode or driver that only a
  higher metal joins, was run on this build's top GDS (partitions merged)
  outside ``make signoff``, in 27 minutes, and gave the same markers as on
  the build of 4bd3888. It marks the gates of 7 cells over the ratio of 200,
  which sign-off's antenna check and the kit's own deck pass.

  ======================================================  ==============
  Gate and net                                            Ratio
  ======================================================  ==============
  u_part1 hold8689 (dlygate4sd3_1), input desc_data[4]    383.7
  u_part1 input5099 (buf_1), input desc_data[27]          264.4
  wire22813 (buf_8) at the top, u_gather row_data[67]     261.0
  u_part3 hold8879 (dlygate4sd3_1), input desc_data[44]   204.2
  three more in u_part0 and the stem                      200.8 to 201.5
  ======================================================  ==============

  The first three lie above the 220 that may stand on this kit. The two in
  u_part1 are Metal2 ratios at gates about 18 um inside its north edge, and
  the buf_8's is a Metal4 ratio. On none of these nets does a diode join the
  gate on that metal or below. The two u_part1 nets carry the top's diode
  beside the partition pin, which is therefore joined only through a higher
  metal. They were not repaired in this release.

7 Earlier clean build
---------------------

A clean build of commit 4bd3888, whose Makefile started the own checks as
plain prerequisites, ran the same flow. Under ``make -j2`` their input copies
ran beside the partition's flow before its final database existed::

    cp: cannot stat '.../rdg_part/eco/6_final.odb': No such file or directory
    make: *** [checks/checks.mk:52: checks-part-inputs] Error 1

Both sign-offs passed in that build, but the target failed at its end and
built no views, and its partition run compared no lock, which was not at
hand for that clone. Commit 28c89eb starts the checks in a make of their own
after both sign-offs. Every figure of both sign-off reports (runs/signoff.csv)
and every line of the own checks in runs/excerpts/checks_release.txt is the
same in the two builds, as are the routed pictures, file for file.

8 Records
---------

The sign-off and release excerpts are runs/excerpts/release_*.txt, the own
checks' lines runs/excerpts/checks_release.txt, and the worst paths after the
clock tree (placement parasitics, slow corner) of both levels, written on the
build of 4bd3888, runs/excerpts/release_paths_after_tree.txt: +0.110 ns setup and +0.030 ns
hold at the partition, +0.162 ns and +0.260 ns at the top. The pictures
runs/pictures/part_release_routed.png and top_release_routed.png are drawn by
flow/scripts/picture.tcl and picture_top.tcl from each level's eco database,
and top_release_small.png is the top's scaled to 800 pixels with ImageMagick's
convert. runs/signoff.csv was recorded from the build of 4bd3888 (``signoff
run --record --only bench,size,placement,routing,power,slack,exceptions,constrained,timing``
at each level), and each of its 28 figures equals the figures line of this
build's report.json at its level.
