Build of the repairs of release 1.0: commit 79b3e2f
===================================================

``make -j2 -k signoff SIGNOFF_RUN_FLAGS=--record`` ran from a clean clone of
commit 79b3e2f with an empty build folder, on 15 cores, to lay out both levels
once more after the repairs of release 1.0 (repairs_1_0_1.rst). Neither level
signed off. The partition failed one item of its clocks check, and the top,
whose sign-off the target did not start, failed setup by 0.098 ns when it was
run afterwards. The hand-off views were not built, because the target builds
them only when both levels pass, and ``signoff run --release`` was not run.

The build took these times, in minutes from its start.

=============================================  =========  ========
Step                                           Start      End
=============================================  =========  ========
stop-restart runs, full and failing            0          3
partition flow, base to round eco              0          79
top flow, synthesis to its repair round        65         164
partition sign-off                             79         138
top feed point check (failed)                  164        164
top sign-off, run by hand with commit f258e2e  173         200
own checks, run by hand                        200        212
=============================================  =========  ========

1 Partition
-----------

The partition's outline follows its scan netlist's cell area and is 0.44 um
wider than release 1.0's (die 1,175.84 x 1,985.6 um). The repair rounds are
given below with the flow's own report at sign-off's corners, in ns::

    [INFO FLW-0990] Routed: setup -0.761 ns, hold 0.039 ns, setup TNS -53.64 ns
    [INFO FLW-0990] Routed: setup -0.300 ns, hold 0.044 ns, setup TNS -0.55 ns
    [INFO FLW-0990] Routed: setup -0.037 ns, hold 0.051 ns, setup TNS -0.06 ns
    [INFO FLW-0966] core_clk: window 2.695 to 3.095 ns, 1 branches moved, 19 groups delayed by 19 cells; registers now 2.692 to 3.281 ns, moved branches' not read
    [INFO FLW-0990] Routed: setup -0.035 ns, hold 0.022 ns, setup TNS -0.04 ns

=========  ==================  ==================  ==================
Round      Cells changed       This build          Release 1.0
=========  ==================  ==================  ==================
routed                         -0.761 / +0.039     -0.797 / -0.043
eco1       97                  -0.300 / +0.044     +0.055 / +0.005
eco2       11                  -0.037 / +0.051     +0.052 / +0.049
eco_clock  22                  -0.035 / +0.022     +0.005 / -0.001
eco        17                  +0.103 / +0.051     +0.080 / +0.047
=========  ==================  ==================  ==================

The last row is sign-off's figure. Sign-off passed 28 checks and failed one
(runs/excerpts/build_79b3e2f_part_signoff.txt)::

    FAIL  clocks       14 of 16 items passed, 404 s
          fail slew/func/typ_1p20V_25C: 159.53 ps (at most 150), g_element[1].u_address_gen.accel[0]$_DFF_P_/CLK; 2 of 4626 pins over

The tree left a buf_8, the leaf of element 1's descriptor clock gate, between
two pairs of descriptor registers about 475 um apart. At the slow corner the
far pair reads 0.224 ns and the next register 0.189 ns (119 ps at the
typical corner). Commit 783bcc6 gives the last round a copy of such a leaf
buffer at the middle of its far registers. Run as the last round on this
build's round eco_clock (variant ecotest, outside make), it added one copy,
and ``signoff run --only parasitics,clocks,slack`` then passed all three
checks with a worst clock slew of 107.4 ps, setup +0.108 ns and hold
+0.051 ns (runs/excerpts/build_79b3e2f_part_leaf_copy.txt). No whole build
has run with it.

The partition's other figures against release 1.0: setup +0.103 / hold
+0.051 ns (+0.080 / +0.047), standard-cell area 563,723 um2 (561,076), power
33.83 mW (33.47), IR drop 0.050% (0.051%), DRC with the kit's extra rules,
LVS and antennas clean, bench 15 of 15, coverage 100% of 358 lines and 158
branches, mutants 27 of 30 and 20 of 20.

2 Top
-----

The top's feed points follow its die, which grew by 1.92 um with the
partitions, so ``make top-feeds-check`` failed and the target did not start
the top's sign-off. Commit f258e2e holds the regenerated feed points, and the
top's sign-off was run afterwards in the same build with that file, as
``signoff run signoff/rdg_top.toml -j 8 --record``. It passed 28 checks and
failed two (runs/excerpts/build_79b3e2f_top_signoff.txt)::

    FAIL  slack        41 of 42 items passed, 300 s
          fail setup/func/slow_1p08V_125C: -0.09789 ns (at least 0), u_part0/row_valid to u_xbar.g_gather[0].u_gather.data_q[0][64]$_DFFE_PP_/D; 2 of 11203 endpoints miss, by 0.1046 ns in all
    FAIL  levels       0 of 1 items passed, 0 s
          fail rdg_part: build/signoff/rdg_part/report.json says FAIL

The repair round read +0.142 ns before legalization, and its own report at
sign-off's corners after routing already read -0.098 ns. The failing path
leaves u_part0's row_valid pin on a 171 fF net at 1.07 ns of slew, so the
partition's view gives the pin 4.81 ns, and then runs through a chain of
buf_1 from global placement to the crossbar's data enables. The round
buffers a partition output only above 2.0 ns of load slew, so this net was
left as it was. No repair was tried in this session.

The top's other figures: hold +0.072 ns, standard-cell area 692,856 um2,
power 201.4 mW with the partitions, IR drop 0.621%, die 5,235.68 x
2,408.96 um (12.61 mm2), DRC (kit's main rules), LVS and antennas clean,
clocks 5,120 pins with a worst slew of 117 ps, bench 19 of 19, coverage 100%
of 873 lines and 425 branches, mutants 30 of 30 and 18 of 20.

3 Own checks and stop-restart
-----------------------------

The full-length stop-restart run passed (12 restarts, 12 first lines of
2,048 rows intact), and its failing case failed as it must. The own checks
ran after the top's sign-off, as ``make -f checks/checks.mk checks``
(runs/excerpts/build_79b3e2f_checks.txt). Scan shift at all three levels,
the four-state reset check and the held-register check passed. Flat timing
passed in shift mode at both corners and in the functional mode at the fast
corner, and failed in the functional mode at the slow corner::

    FAIL  core_clk     setup worst slack   -0.316 ns at u_xbar.g_gather[0].u_gather.data_q[0][64]$_DFFE_PP_/D
    FAIL  core_clk     skew 0.745 ns, sinks 3.720 to 4.465 (target at most 0.6)

The setup miss is the top's row_valid path of section 2. The core clock's
sinks spread to 0.745 ns (0.572 ns in release 1.0), with the partitions'
registers at 3.930 to 4.465 ns and the top's at 3.720 to 4.047 ns, so the
top's clock step and the partitions' clock round no longer keep the spread
inside 0.6 ns. The word clock sinks lie at 2.109 to 2.474 ns (window 2.0 to
2.5) with a skew of 0.350 ns. The floorplan targets were not checked,
because make stops the checks at the failing flat check.

With the shift-mode word ports now counted from the group clock at the
top's pin, the flat hold on them passes at the fast corner by 33 ps::

    PASS  g0_word_clk  hold  worst slack    0.033 ns at u_part0/u_word_capture.beat_data[94]$_DFF_P_/D

4 Not run
---------

The hand-off views, ``signoff run --release``, the floorplan targets, the
strict antenna reading and the kit's extra DRC rules at the top were not run
on this build. The recorded
figures that ``--record`` wrote to runs/signoff.csv in the build's clone were
not committed, because neither level signed off.
