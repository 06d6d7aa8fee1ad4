Clean build of commit f1a475d
=============================

``make -j2 -k signoff`` ran from a clean clone of commit f1a475d with an empty
build folder, at a low scheduling priority beside the runs of part_09 and
top_10. That commit holds the flow of partition run 19 and the RTL with the
acceptance rule, before any fix of part_09. It had reached the top's DRC when
the runs of this commit were recorded, and its end is not recorded here.

The partition repeated run 19 figure for figure: the routed layout, both
repair rounds and the sign-off misses are the same to the picosecond::

    [INFO FLW-0985] Routed at sign-off's corners: setup -0.396 ns, hold -0.077 ns, setup TNS -16.73 ns
    [INFO FLW-0985] Routed at sign-off's corners: setup -0.444 ns, hold -0.214 ns, setup TNS -1.38 ns
    [INFO FLW-0985] Routed at sign-off's corners: setup -0.002 ns, hold 0.032 ns, setup TNS -0.00 ns
    fail setup/func/slow_1p08V_125C: -0.02924 ns (at least 0), row_ready to u_row_output.u_skid_gate.u_gate/GATE; 1 of 9552 endpoints miss
    fail slew/func/typ_1p20V_25C: 263.6 ps (at most 150), u_row_output.skid_data[2]$_DFF_P_/CLK; 39 of 4626 pins over
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout9169/X 339.4 fF (at most 300), output5424/X 308.5 fF (at most 300)

The partition's flow and sign-off took about two hours, and the top reached
its GDS two and a half hours after the start. The top, on the new RTL and the
flow before top run 12's fixes, routed at -1.496 ns of setup and -0.504 ns of
hold, and its repair round ended at -1.562 ns and -0.323 ns, the weak gates
on long nets of runs/top_10_line_sequencer.rst.
