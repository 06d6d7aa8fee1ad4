Partition run 21: the clock round on the routed layout
======================================================

Partition run 20 signed off, but its core registers spread 2.363 to 3.267 ns
on sign-off's extraction at the slow corner (nominal, no OCV derate), where
the tree step had estimated 2.72 to 3.12 ns. Flat, with the top, that made
0.973 ns of core skew against the limit of 0.6 ns (top run 12's round). Run 21
starts from run 20's final database, which is the flow's round eco2, and adds
a clock round and one repair round on eight threads. Its log names are those
of flow variants r21clk and r21eco under the build folder.

Causes
------

Per leaf, on sign-off's slow SPEF of run 20, two groups stood out of a
2.55 to 2.99 ns body that held 95% of the 3,751 core registers:

* Late: the 23 registers on four leaves of ``clkbuf_5_3_0_core_clk_regs``,
  at 3.20 to 3.27 ns against 2.96 to 2.98 ns on the leaves of its sibling.
  The tree builder had stood that branch buffer at its H-tree tap,
  (413.8, 306.2) um, with a dummy load ``clkload2`` beside it, while its leaves
  lay at (443, 832) and (801 to 853, 608 to 661) um: 694 um from the middle
  of its loads, so about 1.3 mm of wire hung on one buf_8.
* Early: 240 registers behind the align buffers' entry gates of elements 0,
  4, 8 and 12, at 2.363 to 2.43 ns, and a few other gated subtrees at
  2.43 to 2.58 ns.

Neither shows on the tree step's placement estimate, which is why four
attempts at the tree itself had missed.

Fix
---

``flow/scripts/eco_clock_part.tcl``, which ``eco.tcl`` runs as a round of its
own where ``ECO_CLOCK_SPREAD`` is set (``core_clk 0.40 word_clk 0.40``, in
``flow/flow.mk``). It reads sign-off's parasitics of the routed layout with the
derate off, as the flat check does, and repairs nothing:

1. A branch buffer whose registers end more than 50 ps past the window and
   which stands more than 200 um from the middle of its loads moves there,
   and its dummy loads are removed.
2. Each clock gate's subtree, and each free leaf, whose earliest register is
   before the window gets buffers ahead of it, one at a time, while its
   latest register stays inside. The window ends at the 99th percentile of
   the registers that no moved branch drives.

Then only the new and moved cells are legalized, and the moved buffer's clock
nets and the new cells' nets are routed again. The repair round that follows
reads its own extraction of the result. The log of the clock round::

    [INFO FLW-0960] core_clk: 3751 registers, 2.363 to 3.267 ns, 99th percentile 2.983 ns
    [INFO FLW-0963] clkbuf_5_3_0_core_clk_regs: moved 694 um to the middle of its 4 loads
    [INFO FLW-0966] core_clk: window 2.579 to 2.979 ns, 1 branches moved, 27 groups delayed by 43 cells; registers now 2.569 to 3.267 ns, moved branches' not read
    [INFO FLW-0960] word_clk: 879 registers, 1.063 to 1.557 ns, 99th percentile 1.551 ns
    [INFO FLW-0966] word_clk: window 1.151 to 1.551 ns, 0 branches moved, 3 groups delayed by 3 cells; registers now 1.072 to 1.544 ns, moved branches' not read
    [INFO FLW-0991] 47 new or resized cells, 61 nets to route again

The first attempt of the round unlocked 31,631 cells for legalization: the
new script, sourced at top level, overwrote ``eco.tcl``'s record of the cells.
It was stopped before its detailed route, and the script's steps now run
inside a procedure.

Results
-------

The table gives the core registers' arrivals on sign-off's extraction at the
slow corner, nominal, and the slack at sign-off's corners.

==========================  =====================  ==========  ==========  ============
Database                    Core registers (ns)    Setup (ns)  Hold (ns)   Cell area
==========================  =====================  ==========  ==========  ============
run 20, round eco2          2.363 to 3.267         +0.069      +0.039      559,884 um2
run 21, clock round         2.582 to 2.983         +0.009      +0.020      560,446 um2
run 21, repair round        2.582 to 2.983 (a)     +0.081      +0.048      560,847 um2
==========================  =====================  ==========  ==========  ============

(a) read on the clock round's extraction; sign-off's clock check of the repair
round gives 0.393 ns of skew.

The repair round changed 26 cells and routed 58 nets again, and its corner
report read +0.081 ns of setup and +0.048 ns of hold, the figures that
sign-off then gave.

Sign-off
--------

``signoff run signoff/rdg_part.toml -D part_variant=r21eco`` on the flow of
commit e8583df passed every check, DRC included (2,985 s), with the record
written beside it by a ``--record --only`` run::

    SIGNOFF PASS rdg_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures: setup +0.081 ns and hold +0.048 ns (func, slow and fast), core
clock skew 0.393 ns, clock slew 95 ps at the typical corner, 51.35%
utilization, 33.46 mW on test=workload and 0.050% of static drop. The
excerpt is runs/excerpts/part_run21_signoff.txt.

Flat, with top run 15's repair round (runs/top_11_bank_corridor.rst) on both
levels' sign-off parasitics, every own check passes: core skew 0.555 ns (3.776
to 4.331 ns), word windows 2.102 to 2.482 ns, setup +0.081 ns and hold
+0.048 ns in both modes (runs/excerpts/checks_run15_21.txt).

Experiment: run 22, slew margin at global route
-----------------------------------------------

Run 22 repeats run 20 from its placement with ``GRT_SLEW_MARGIN = 50``, the
top's setting, in place of 20, to see whether repair to half the slew limit
at global route closes the gap between the global route and the routed
layout. It was judged at the routed corner report only and is not adopted:
the flow keeps run 20's setting, so that a clean build repeats runs 20 and
21.

==========================  ==============  ==============
Figure                      Run 20 (20%)    Run 22 (50%)
==========================  ==============  ==============
Global route setup          -0.310 ns       -0.355 ns
Routed setup / hold         -0.797 / -0.043 -0.491 / -0.065
Routed setup TNS            -6.57 ns        -2.35 ns
Routed cell area            557,053 um2     558,109 um2
==========================  ==============  ==============

The gap from global route to the routed layout falls from 0.49 to 0.14 ns,
for 0.2% more area, but routed hold is 22 ps worse and setup still misses,
so the layout would still take repair rounds. The next partition run should
take the margin with its tree rebuilt.

Not done
--------

The partition now takes three rounds after routing, two of repair and the
clock round, and one more repair after that. The aim of one repair
round is not met, and the clock round's causes lie in the tree step, which
was not run again. The routed picture of run 20 (runs/pictures) stands for
run 21, which moved one buffer and added 46 in its clock round, and changed
26 cells in its repair round.
