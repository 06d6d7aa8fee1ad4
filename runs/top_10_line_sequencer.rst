Top runs 12 to 14: the line sequencer's RTL and the repair round
=================================================================

Top run 11 ran on the RTL before the line sequencer's acceptance rule. These
runs build the top on the new RTL, over partition run 20's views from the
repair round on (runs/part_09_leaf_regroup.rst), on four threads. Log names
are those of the flow variants under the build folder.

Run 12: weak gates on long nets
-------------------------------

Run 12 ran from synthesis on partition run 17's views. Its routed layout read
-1.268 ns of setup at sign-off's corners, TNS -22.3 ns, on paths from the line
sequencer into the crossbar with a weak gate on a long net at every other
stage::

    0.261    1.651    1.823    6.649 ^ _21974_/Y (sg13g2_inv_1)
    0.178    2.399    1.970   10.176 v _25313_/Y (sg13g2_nand3_1)
    0.039    1.029    1.447   11.623 ^ _25315_/Y (sg13g2_o21ai_1)

Each of these is inside the library's slew limit of 2.5 ns, so the repair at
global route left them. Run 12b took run 12's tree and repaired slew to half
the limit from global route on (``GRT_SLEW_MARGIN = 50``, grt_margins.tcl);
the routed layout then read -0.531 ns and TNS -4.39 ns. Its repair round on
partition run 20's views balanced the partition pins to 1.648 ns and ended at
-0.390 ns, all of it in one path::

    fail setup/func/slow_1p08V_125C: -0.39 ns (at least 0), u_line_seq.multiplier_a_q[4]$_DFFE_PP_/Q to u_line_seq.half_q[26]$_DFF_P_/D; 8 of 11095 endpoints miss, by 2.019 ns in all

That sign-off of run 12's round (every check but DRC and levels) passed
electrical, clocks, IR (0.50%) and power: the repair round's ``repair_design``
no longer uses buf_1, and the eleven slews and two loads over the limits of
run 11 are gone. It failed slack (above), macros (run 12 was placed on
partition run 17's LEF, sign-off read run 20's), LVS (the partition's own
sign-off was still running, so nothing showed it clean) and the record.

Run 13: Booth mapping
---------------------

The path is the 11 x 16 multiply of the acceptance rule, about 50 gates from
the operand registers to ``half_q``. Run 13 mapped it with Yosys's Booth pass
(``SYNTH_ARGS = -booth``). The repair at global route read -0.808 ns on the same
endpoint, against -0.755 ns in run 12, for 3,150 um² more, so the run was
stopped in its detailed route and the setting taken back.

Run 14: the two-cycle multiply
------------------------------

The RTL now reduces the multiply's 16 rows to a sum and a carry word in one
cycle and adds them into ``half_q`` in the next, with the product schedule one
cycle later at each step. Every result of the acceptance rule is as before,
two cycles later: the load takes 33 cycles (was 31), FIGURE line_cycles stays
at 6,376, and coverage and mutants pass at the top. On the synthesized netlist
without wires, the slowest path into the multiply's registers fell from
4.52 to 3.75 ns. Run 14 ran from synthesis on partition run 20's views; its
tree step ended at +0.009 ns of setup.

Its global route then failed with congestion, where run 12's had none::

    Metal2          338430        141891           41.93%             0 /  1 / 179
    Metal3          588599        215853           36.67%             3 /  0 / 826
    Metal4          578047        169765           29.37%             0 /  3 / 72
    Metal5          758616        159942           21.08%             4 /  0 / 284
    Total          2370954        695594           29.34%             7 /  5 / 1363
    [ERROR GRT-0116] Global routing finished with congestion.

The synthesized area is the same as run 12's (9,534,253 against 9,531,426 um²
with the banks), but the placement is not: its wire length came 11% longer
(HPWL 4.21 m against 3.78 m after legalization), global placement took 3,005
iterations against 1,364, and the routed estimate 5.97 m against 5.04 m. The
placement pictures (``runs/pictures/top_run12_placed.png`` and
``top_run14_placed.png``) show the top's pins on its north edge in other
places and the cells of the north band spread wider. The cause has not been
found, and run 14 stopped there.

Scan shift through every chain and the four-state reset check passed on
partition run 20 with top run 12's round (``make checks-scan checks-xprop``).
Not run: the top's DRC, and any sign-off of the top on the two-cycle multiply.
