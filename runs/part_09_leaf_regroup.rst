Partition run 20: gated subtrees, repair margins and the repair round
=====================================================================

Run 19 failed sign-off on clock slew at the typical corner (264 ps on 39
pins, limit 150), on two loads over 300 fF and on one clock gate's enable
(runs/part_08_closure.rst). Run 20 finds the causes, fixes them in the flow's
own stages, and ends with two repair rounds that leave the routed partition at
+0.069 ns of setup and +0.039 ns of hold at sign-off's corners. It starts from
run 19's placement (unchanged inputs) on eight threads; its log names are those
of flow variants r20base, r20eco1 and r20eco under the build folder.

Causes
------

*Clock slew.* Every register pin over the limit sat below one of the row
output's two clock gates, on leaves such as::

    clknet_5_16_0_u_row_output.skid_gclk drv sg13g2_buf_8 at (890.9, 1255.0) sinks 5 maxdist 1157.5 um

The tree builder clusters registers under leaf buffers only on a net of more
than 200 sinks (its ``min_clustering_sinks_``). Below a clock gate of 22 to
133 registers it builds a bare H-tree whose leaves take a fixed share of the
registers each, so with the row output's registers in a column from
y = 143 to 1,956 um, one leaf served registers 1,400 um apart, and the tree
step's own report gave 1,065 um of average sink wire for the gate. The tree
step of run 19 had 34 leaves longer than 300 um.

*Loads over 300 fF.* Both were ``sg13g2_buf_1`` cells that the repair round's
``repair_design`` had put on nets that it saw with no wire: the nets that it
rebuffers have no parasitics (EST-0027), so it split a net of 1.6 mm with a
buf_1. The top's two loads over the limit in run 11 have the same cause.

*Setup at the skid gate.* The enable from the ``row_ready`` port reached the
gate through a nor2_2 over 88 fF at 0.6 ns of slew, and the repair round's
constraints still named the register nearest the mean clock arrival that the
flow had last seen, so it read -0.002 ns where sign-off read -0.029 ns.

Fixes
-----

* ``post_cts.tcl``: within each gate's subtree the registers are dealt out
  again, nearest pair first, to leaves of at most eight loads, and each leaf
  with its dummy loads moves to the middle of its registers; three passes.
  On run 19's placement 1,607 registers of 102 subtrees moved, and the
  longest leaf is 214 um (7 leaves over 150 um). The leaf balance then ends
  at 2.719 to 3.019 ns for 98% of the registers, as in run 19.
* ``eco.tcl`` and ``corner_report.tcl`` read the constraints again on the
  extracted tree, so that the port budgets count from the register that
  sign-off picks. On run 19's round 2 the corner report now reads -0.026 ns
  where sign-off read -0.029 ns.
* ``eco.tcl``: the repair round's ``repair_design`` may use neither buf_1 nor
  buf_2 nor a delay cell. A driver with less than 0.3 ns of hold gets no strong
  buffer beside it, and a clock gate enable that the setup repair leaves gets
  a buf_8 beside its driver.
* ``grt_margins.tcl``: ``repair_design`` works 20% inside the capacitance and
  slew limits from global route on.

Two of these were found by run 20 itself and the stages after them were run
again. Margins set at placement changed the placement enough that the tree
builder's arrivals came 0.3 ns later at the 98th percentile (window 3.031 to
3.331 ns against 2.719 to 3.019), and the leaf balance added about 2,000 delay
buffers to meet them. A tree step of that placement without the regrouping
gave the same window, so the margins now start at global route and run 20
kept run 19's placement. In the repair round, barring buf_1 and buf_2 made
``repair_design`` take ``sg13g2_dlygate4sd3_1`` as its smallest buffer, which
drove a 125 fF net for 1.38 ns and left -0.586 ns after the second round;
both rounds were run again with delay cells barred as well.

Results
-------

The repair rounds read as below, at sign-off's corners, each after the
round's own reroute.

=======  ==============  ==============  =====================================
Round    Setup (ns)      Hold (ns)       Cells new or resized, nets rerouted
=======  ==============  ==============  =====================================
routed   -0.797          -0.043
1        -0.065          -0.001          144, 313
2        +0.069          +0.039          18, 38
=======  ==============  ==============  =====================================

Round 1 put a buf_8 beside 50 drivers above 1.5 ns of slew and left 22 alone
for their hold (FLW-0993), so none of its cells broke hold once routed, where run 19's first round broke
it by 0.214 ns. Round 2 buffered the skid gate's enable (FLW-0996), which
then met with the rest. The routed layout read -0.797 ns before the rounds,
against -0.120 ns at the end of global route: the flow's placement estimate of
wire capacitance agrees with the extraction (extracted over estimated 1.01
below 30 fF, 1.00 from 30 to 100 fF and 1.08 above, over 29,275 nets), so the
gap lies in a few long nets whose weak drivers the global route repair did not
see; the worst routed path had a buf_1 over 222 fF and an a21oi_1 over 132 fF.

On sign-off's typical extraction of the routed layout no clock pin is over
150 ps (39 in run 19). The core registers' arrivals on sign-off's slow
extraction (flops only) are::

    run 19, round 2:  2.412 to 3.178 ns, 2nd to 98th percentile 2.428 to 2.935 ns
    run 20, routed:   2.363 to 3.304 ns, 2nd to 98th percentile 2.389 to 2.981 ns

The regrouping did not narrow the spread that flat timing sees. The latest
registers sit on three leaves of the ungated tree (3.26 to 3.30 ns), and the
earliest on gated leaves of the align buffers (2.36 ns), where the tree step's
estimate gave 2.72 to 3.12 ns for all of them.

Cell area by stage, banks excluded:

=================================  =============
Stage                              Cell area (um²)
=================================  =============
placement (run 19)                 501,100
clock trees and their repair       543,300
global route and its repair        556,500
detailed route                     557,100
repair round 1                     559,600
repair round 2                     559,900
=================================  =============

Sign-off
--------

``signoff run signoff/rdg_part.toml -D part_variant=r20eco`` on six threads
passed every check (runs/excerpts/part_run20_signoff.txt)::

    PASS  slack        42 of 42 items passed, 165 s
    PASS  clocks       16 of 16 items passed, 573 s
    PASS  electrical   19 of 19 items passed, 163 s
    PASS  drc          3 of 3 items passed, 3360 s
    PASS  lvs          10 of 10 items passed, 482 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rdg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures were recorded by a run of every check but DRC, LVS, gatesim and
mutants with ``--record`` beside it (runs/signoff.csv).

The table sets run 20 beside runs 17 and 19, at sign-off.

=============================  ==========  ==========  ==========
Figure                         Run 17      Run 19      Run 20
=============================  ==========  ==========  ==========
setup (ns)                     +0.005      -0.029      +0.069
hold (ns)                      -0.180      passed      +0.039
clock slew, typical (ps)       223         264         95
loads over 300 fF              3           2           0
repair rounds                  1           2           2
cell area (um²)                559,100     561,200     559,900
utilization                    51.3%       51.4%       51.3%
power, test=workload (mW)      34.02                   33.30
static IR drop                 0.055%                  0.051%
core clock skew (ns)                                   0.903
=============================  ==========  ==========  ==========

The partition's own core skew of 0.903 ns is sign-off's figure over its
registers, banks included; it passes at this level and counts against the flat
limit of 0.6 ns (signoff/pending). The routed picture is
``runs/pictures/part_run20_routed.png``.

Not done here: the partition was not rebuilt from synthesis in one piece, as
``make signoff`` builds it, and run 20's repair rounds ran from the flow of
commit 0d923a7 while its tree and route ran from 4558059; the stages in
between changed only the repair round's script.
