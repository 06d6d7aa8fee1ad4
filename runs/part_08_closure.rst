Partition runs 17 to 19: area, correlation and the core clock tree
===================================================================

The first signed-off partition (part_07, run 16) grew from 487,000 um² of
cells at the scan netlist to 631,900 um² at sign-off, finished at 57.2%
utilization, spread its core clock over 0.61 ns and needed three repair
rounds on the routed database. These runs find the causes and fix them in
the flow's own stages. Each is named by its log under the build folder of the
commit that records it.

Causes
------

The clock tree step added 82,700 um², of which 75,600 um² were 1,680
``sg13g2_buf_16``: the tree builder takes the largest buffer of its list at
every level. A run of the tree step alone on run 16's placement with
``CTS_BUF_LIST = sg13g2_buf_8`` gave the same latencies and skew for half the
area::

    buf_16 (run 16):  core_clk 2.324 to 2.885 ns, skew 0.561 ns   75,600 um2
    buf_8:            core_clk 2.323 to 2.869 ns, skew 0.546 ns   39,169 um2

Tie cells took 29,300 um²: every register without a reset holds its reset
pin with a ``sg13g2_tiehi`` of its own (4,650 of them). ``ties.tcl`` lets
up to eight pins within 60 um share one, which removed 4,248 tie cells.

Sign-off extracts with the flow's own rules and scales capacitance by 1.12 at
the slow corner and 0.88 at the fast one (the ``*C_UNIT`` of its SPEF); the
resistance is unchanged. The flow estimated and reported nominal wires, which
accounts for the whole gap of run 12 (-0.56 ns in the flow, -1.20 ns at
sign-off). On run 16's placement, the estimate with the scaled capacitance
read -0.67 ns where the nominal one read -0.07 ns. ``layer_rc.tcl`` now sets
the scaled tables for every stage, and ``corner_report.tcl`` reads the flow's
routed SPEF under both scalings. On run 17 it gives exactly what sign-off's
own extraction gave the repair round::

    [INFO FLW-0985] Routed at sign-off's corners: setup -0.508 ns, hold -0.066 ns, setup TNS -10.59 ns
    [INFO FLW-0990] Routed: setup -0.508 ns, hold -0.066 ns, setup TNS -10.59 ns

Timing-driven global placement (off in the partition) was tried once more. It
stops in its virtual repair on this design, with or without the scaled
wires, so it stays off::

    [CRITICAL RSZ-2008] buffering pin _39990_/X: wire step options empty

Run 17
------

Run 17 took all of the above, a leaf balance of the core tree after it is
built (``post_cts.tcl``), one repair round on the routed database, and an
outline sized for 52% of the finished cell area with a growth factor of 1.18
(1,155.4 by 1,965.6 um core, 2.334 mm² die). The cell area by stage is given
below.

=================================  =============  ===========
Stage                              Cell area      Utilization
                                   (um²)
=================================  =============  ===========
synthesis                          418,100
floorplan, scan flops in           505,700        49%
placement, ties shared             501,100        49%
clock trees and their repair       543,300        51%
global route and its repair        554,900        51%
detailed route                     555,500        51%
repair round on the routed layout  559,100        51.3%
=================================  =============  ===========

The clock trees hold about 36,000 um² of buffers against 78,000 in run 16.
Global route ended with no overflow at -0.096 ns of setup (one endpoint) and
+0.050 ns of hold on its own estimates. The detailed route took 17 min 36 s on
eight threads. The routed layout read -0.508 ns of setup and -0.066 ns of
hold at sign-off's corners, so the estimate at global route still fell 0.41 ns
short of the extraction. The one repair round put a buf_8 beside 99 weak
drivers above 1.5 ns of slew, resized 28 cells and added 72 hold buffers, and
ended at +0.039 ns of setup before its reroute.

Sign-off of run 17 (eco) failed four checks::

    fail hold/func/slow_1p08V_125C: -0.17978 ns (at least 0), u_write_queue.g_entry[1].odd[78]$_DFF_P_/Q to g_bank[1].u_bank.u_bank/A_DIN[24]; 11 of 9528 endpoints miss
    fail slew/func/typ_1p20V_25C: 222.7 ps (at most 150), u_row_output.skid_data[2]$_DFF_P_/CLK; 48 of 4626 pins over
    fail slew/func/slow_1p08V_125C: 2 pins over; worst _39588_/B_N 2.785 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst load_slew9008/X 359.2 fF (at most 300)

and the record, whose figures it changed. Setup passed at +0.005 ns, DRC,
LVS, antenna, IR and the rest passed, and the power at test=workload fell
from 40.52 to 34.02 mW with the smaller tree.

* The hold miss at a bank's write data came from the repair round. It routed
  again every net of a resized cell, clock nets included, so a resized flop's
  whole clock net was rerouted and bank 1's A_CLK moved. The round now
  reroutes a clock net only where a new cell sits on it.
* The clock slew came from the leaf balance, which weakened early leaves down
  to buf_2. It now stops at buf_4.
* The leaf balance also made late leaves buf_16, which loaded their parents so
  much that the latest flops moved from 3.12 to 3.18 ns at placement. Leaves
  now stay at buf_8 or below.

Run 18
------

Run 18 tried two more changes on the same sources: a flow slew limit of
1.0 ns (``set_max_transition`` in the flow's constraints only), aimed at the
weak drivers on long nets that the repair round buffered, with the growth
factor lowered to 1.15 for the area it would add, and leaves held at buf_8 or
below. The slew repair added 29,500 um² at placement, and with leaves that
could no longer be made stronger, the leaf balance put a buf_2 ahead of 1,570
leaves to bring the early ones up to the late ones. Global route then read
-0.45 ns of setup on 266 endpoints, and the router stopped in the repair's
incremental route::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (96, 142) usage=65535 limit=3400

Both changes were taken back. Leaves stay at buf_8 or below (run 19), but
without the slew limit.

Run 19
------

Run 19 is run 17's flow with the fixes above: leaves between buf_4 and buf_8,
clock nets rerouted only under new cells, and a pass in the repair round that
buffers every driver still over a slew or capacitance limit. It ran on the
flow of commit 05f03fd. The leaf balance ended at 2.704 to 3.121 ns on
placement estimates (run 17: 2.705 to 3.180 ns). Global route ended at
-0.109 ns of setup and +0.051 ns of hold, and the routed layout read -0.396 ns
and -0.077 ns at sign-off's corners.

The repair rounds read as below, each line at sign-off's corners after the
round's own reroute.

=======  ==============  ==============  =====================================
Round    Setup (ns)      Hold (ns)       Cells new or resized, nets rerouted
=======  ==============  ==============  =====================================
routed   -0.396          -0.077
1        -0.444          -0.214          197, 410
2        -0.002          +0.032          68, 138
3        -0.002 (before  +0.050 (before  23, 43
         its reroute)    its reroute)
=======  ==============  ==============  =====================================

The first round's own cells undid it. It put a buf_8 beside 91 weak drivers
on long nets, and once routed one of them sped up a bank's write data, which
needs 0.96 ns of hold at the slow corner::

    0.163    1.978 ^ eco_drive_buf9055/X (sg13g2_buf_8)
    0.198    2.176 ^ wire5562/X (sg13g2_buf_2)
    0.001    2.178 ^ g_bank[1].u_bank.u_bank/A_DIN[24] (RM_IHPSG13_2P_512x32_c2_bm_bist)
    0.960    2.392   library hold time
            -0.214   slack (VIOLATED)

The second round repaired that, so the partition's flow now takes two rounds
(``flow/flow.mk``). The third gained nothing: the last endpoint is a clock
gate's enable from the row_ready port, whose gate is clocked about 0.8 ns
before the flops it gates.

``signoff run`` on round 2 (variant r19eco2) failed::

    fail setup/func/slow_1p08V_125C: -0.02924 ns (at least 0), row_ready to u_row_output.u_skid_gate.u_gate/GATE; 1 of 9552 endpoints miss
    fail slew/func/typ_1p20V_25C: 263.6 ps (at most 150), u_row_output.skid_data[2]$_DFF_P_/CLK; 39 of 4626 pins over
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout9169/X 339.4 fF (at most 300), output5424/X 308.5 fF (at most 300)

Hold, DRC (52 minutes), LVS, antenna, IR, gatesim, mutants and the rest
passed, and the record failed, since these figures are not yet recorded. The clock slew miss is a
leaf that the balance weakened to buf_4 over flops spread along the row
output: holding leaves at buf_4 did not cure it, so the balance has to check
each weakened leaf's slew at the typical corner. The corner report read
-0.002 ns where sign-off read -0.029 ns on the enable from row_ready: the
report reads the port budgets as the flow wrote them, and sign-off counts them
again from the mean register arrival of the routed tree.

Figures
-------

The table sets the three runs beside run 16.

=============================  ==========  ==========  ==========  ==========
Figure                         Run 16      Run 17      Run 18      Run 19
=============================  ==========  ==========  ==========  ==========
cells at sign-off (um²)        631,900     559,100                 561,200
utilization                    57.2%       51.3%                   51.4%
clock tree buffers (um²)       78,000      36,000
flow against sign-off, setup   +0.64 ns    0.00 ns                 0.00 ns
repair rounds                  3           1           none        2
sign-off setup (ns)            +0.131      +0.005                  -0.029
sign-off hold (ns)             +0.053      -0.180                  passed
power, test=workload (mW)      40.52       34.02
core flop spread (ns, slow,    0.59        0.89
sign-off's parasitics)
=============================  ==========  ==========  ==========  ==========

Run 18 stopped at global route. Run 19's figures come from its second round.
The routed pictures are ``runs/pictures/part_run19_routed.png`` and, at the
top, ``runs/pictures/top_run11_routed.png``.
