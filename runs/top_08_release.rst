Top runs 08 to 10: routed on the routed partition, repaired, and signed off
==========================================================================

Runs 08 and 09
--------------

Run 08 tried the routed top on views of the partition before its repair
rounds and one repair round of its own. Its partial sign-off read setup
-0.011 ns, 39 pins over the slew limit (worst 3.11 ns) and 8 over the
capacitance limit, on wire buffers of about 450 fF. Run 09 rebuilt the top
on the views of the routed partition of part_07 run 15 (flow variant base)
and repaired it in two rounds on the views of the repaired partition (eco).
Its detailed route took 48 min 53 s on four threads and converged to no
marker; its first round read -0.158 ns of setup and -0.026 ns of hold on
sign-off's parasitics and +0.362 / +0.099 ns after its reroute. These
figures are from the logs of that session, which were not kept; run 10
repeats run 09 exactly as far as its second round.

Run 10: the release build
-------------------------

``make -j2 -k signoff`` built the top into an empty build folder on four
threads, beside the partition's repair rounds (part_07 run 16), on the views
of the routed partition before its repair. It was stopped when it reached the
top's sign-off, after two repair rounds; the third round below was then added
to the same targets and run by them (``make top-eco`` chain), and the top's
sign-off was run by hand with the command that ``make signoff-top`` gives. Synthesis to the final report
took about an hour, 40 minutes of it in detailed route.

The clock step balances each partition's core pin and delays each word clock
ahead of its partition::

    [INFO FLW-0971] u_part0/core_clk: 0 cells, arrival 1.510 ns, target 1.520 ns
    [INFO FLW-0971] u_part1/core_clk: 4 cells, arrival 1.587 ns, target 1.520 ns
    [INFO FLW-0971] u_part2/core_clk: 3 cells, arrival 1.491 ns, target 1.520 ns
    [INFO FLW-0971] u_part3/core_clk: 0 cells, arrival 1.520 ns, target 1.520 ns
    [INFO FLW-0972] Top registers: median 2.876 ns, partition registers 3.401 to 3.975 ns
    [INFO FLW-0975] Word tree 0.868 to 1.171 ns behind the pin, pin target 1.231 ns
    [INFO FLW-0971] u_part0/word_clk: 4 cells, arrival 1.210 ns, target 1.231 ns

Global route ended with no overflow (24% of the resources, 4.64 m of wire).
The detailed route converged to no marker, and again after five rounds of
antenna repair::

    [INFO DRT-0199]   Number of violations = 18119.
    [INFO DRT-0199]   Number of violations = 4533.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The repair rounds, each on sign-off's parasitics of the round before::

    round 1 (margin 0.30 ns)
    [INFO FLW-0990] Routed: setup -0.158 ns, hold -0.026 ns, setup TNS -0.98 ns
    [INFO FLW-0990] Repaired, before legalization: setup 0.195 ns, hold 0.101 ns, setup TNS 0.00 ns
    [INFO FLW-0991] 257 new or resized cells, 513 nets to route again
    round 2 (margin 0.10 ns)
    [INFO FLW-0990] Routed: setup 0.362 ns, hold 0.099 ns, setup TNS 0.00 ns
    [INFO FLW-0991] 35 new or resized cells, 63 nets to route again

Sign-off after the repair rounds
--------------------------------

``signoff run`` without drc, bench, coverage and mutants, on rounds 1 and 2,
failed in three places.

Crossings (round 1)::

    fail unlisted/func | 172 crossings with no [[crossing]] entry: g0_word_rst_n (asynchronous) to u_part0.word_rst_n (g0_word_clk), ...
    fail synchroniser/u_ring_slave.request_q | u_ring_slave.request_q: matches no crossing that an earlier entry has not taken

Where a register drives a module's output, the flattened netlist names it
after that output: ``u_registers.acknowledge``, not ``acknowledge_q``. The
entries now use the netlist's names. The word resets go straight to the
partitions' pins, where the reset check stops (``... which is no
flip-flop``); they are listed as scheme other, with the partition's own run
as the check of its synchronizer. The scan inputs reach the partitions'
scan muxes, held off by scan_en in the functional mode, and are listed as
static there. Crossings then passed 10 of 10.

Shift-mode hold on the word bus (round 2)::

    fail hold/shift/slow_1p08V_125C | -0.4566 ns, g0_word_data[108] to u_part0/word_data[108]; 288 of 10187 endpoints miss
    fail hold/shift/fast_1p32V_m40C | -0.27834 ns, g3_word_data[94] to u_part3/word_data[94]; 444 of 10187 endpoints miss

In shift mode the bus may change 0 ns after the group clock at the top's
port, and the top delays each word clock by 1.21 ns ahead of its partition
(data at the pin 0.114 ns, hold required 0.571 ns). The flow's constraints
are functional, with a minimum of 3.0 ns on the bus, so neither the flow nor
the first two rounds saw the miss.

Slew at partition outputs (round 2)::

    fail slew/func/slow_1p08V_125C | 20 pins over; worst place18104/A 2.856 ns (at most 2.507), partition_antenna_1189/A 2.856 ns

Each of the ten nets runs from a partition's row_data pin 720 to 1,000 um to
the crossbar, with a gate and an antenna diode at its end and no buffer on
the way. The resizer can't size the partition's driver, and with no wire
estimates on the routed database repair_design sees no long net
(EST-0027).

Fixes, in a third round (``make top-eco``):

* ``flow/rdg_top/eco_word_hold.sdc`` sets the shift mode's minimum of 0 ns on
  the word bus for the round's hold repair.
* ``eco_block_drivers`` in ``flow/scripts/eco.tcl`` puts a buf_8 at each
  partition output whose net reaches more than 2.0 ns of slew at a load.

Round 3::

    [INFO FLW-0993] Constraints added: /work/main/flow/rdg_top/eco_word_hold.sdc
    [INFO FLW-0990] Routed: setup 0.365 ns, hold -0.457 ns, setup TNS 0.00 ns
    [INFO FLW-0994] u_part0/row_data[19]: load slew 2.128 ns, buf_8 at the pin for 2 loads
    ...
    [INFO RSZ-0046] Found 456 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 680 hold buffers.
    [INFO FLW-0990] Repaired, before legalization: setup 0.365 ns, hold 0.101 ns, setup TNS 0.00 ns
    [INFO FLW-0991] 720 new or resized cells, 1439 nets to route again

36 partition outputs took a buf_8 at their pin. The detailed route of the
1,439 nets went 1,676, 486, 409, 13, 8, 8 and 0 violations, with no antenna
violation after it; the round took 15 minutes.

Sign-off of run 10
------------------

The whole ``signoff run`` on flow variant eco (one earlier start was stopped
after four minutes: the pending rows of run 07's slack and electrical misses,
under which nothing failed any more, made those checks fail)::

    PASS  crossings    10 of 10 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        8 of 8 items passed
    PASS  ir           2 of 2 items passed, 496 s
    PASS  mutants      2 of 2 items passed, 548 s
    PASS  lvs          11 of 11 items passed, 722 s

    PASS  drc          3 of 3 items passed, 9807 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rdg_top: 31 passed; not applicable: frozen, rebuilt, faults

The whole list is in runs/excerpts/top_run10_signoff.txt. The DRC deck took
2 h 43 min on ten threads: all but two of its rule sets ended 32 minutes in,
and those two took 2 h 11 min and about 2 h 35 min (31 and 37 minutes on the
partition). The record figures were written by a shorter run with --record
beside it.

=============================  ===================  ===================
Figure                         Round 1, routed      Round 3, sign-off
=============================  ===================  ===================
Setup, slow corner             -0.158 ns            +0.311 ns
Hold, fast corner              -0.026 ns            +0.066 ns
Shift-mode hold, word bus      -0.457 ns (round 2)  met
Worst slew over the limit      34 pins (round 1)    none
Static IR drop, VDD / VSS      0.653% / 0.601%      0.65% / 0.60%
Power, test=workload (typ)                          222.2 mW
Wire length                                         4.00 m
=============================  ===================  ===================

The project's own checks on the final netlists and sign-off's parasitics of
both levels (``make checks-scan checks-xprop checks-flat checks-targets``):

* Scan shift: every chain of the partition, of the top over stand-in
  partitions and of the whole top shifts its patterns (all passed).
* Flat timing: shift mode at the slow corner passes. The functional mode
  misses setup by 0.037 ns at the slow corner inside u_part1, at the
  endpoint whose slack is +0.131 ns in the partition's own run: flat, the
  partition's clock pin carries the top's tree (u_part1 is balanced to
  1.587 ns against a target of 1.520 ns), with its OCV derate. Hold misses
  by 0.008 ns at the fast corner into u_part1/desc_data_q[16], in both modes.
* Targets: the word trees meet every target flat (insertion 2.34 ns at most,
  skew 0.303 ns, every sink between 2.03 and 2.34 ns). The core tree's
  insertion is 4.02 ns (limit 5.1), but its skew is 0.863 ns (limit 0.6):
  the top's registers sit at 3.16 ns and the partitions' at up to 4.02 ns,
  and the partition alone spreads 0.610 ns. Partition utilization at
  sign-off is 57.2% (target 52%; 50.4% at the floorplan). Both plain
  channels are 29.9 um.

What the next pass needs: a partition core tree of less than 0.5 ns skew,
with the top's register tree delayed to the partitions' mean; the shift-mode
word-bus minimum in the top's flow constraints from the start, in place of
the third round; and a partition core sized for the final cell area.
