Top run 07: routed on the routable partition's clock-tree views
================================================================

Run 07 rebuilt the top from synthesis on timing views of the new partition's
clock-tree database (part_07), written one corner a session without the
inputs' driving cell (``flow/scripts/write_views.tcl``). The partition's word
pins now stand under its east column, and the top's group pins followed them,
since ``pins_top.tcl`` places each group pin under the partition pin that it
feeds. The clock step's cells and nets took different names, and the top's
shift constraints cut hold on the word bus (``checks/shift_word_paths.tcl``).
It was meant to find the top's own problems while the partition was routed,
so it has no GDS.

Flow
----

Global route ended with no overflow and a worst setup slack of +0.03 ns. The
detailed route took 33 minutes on four threads and converged to no marker,
also after two rounds of antenna repair::

    [INFO DRT-0199]   Number of violations = 17245.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The flow's final report (slow and fast corner in one session, nominal
extraction) gave a worst setup slack of +0.32 ns and no setup miss.

Partial sign-off
----------------

``signoff run`` with placement, parasitics, electrical, slack, corners,
antenna, grid, routing, macros, clocks, constrained, exceptions and sdc::

    fail setup/func/slow_1p08V_125C: -0.096535 ns, u_line_seq.a0[2] to u_line_seq.desc_data_q[2][29]; 2 of 10372 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.085006 ns, u_line_seq.desc_data_q[1][48] to u_part1/desc_data[48]; 18 of 10314 endpoints miss
    fail slew/func/slow_1p08V_125C: 16 pins over; worst partition_antenna_222/A 6.948 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 25 pins over; worst place18462/X 366.6 fF (at most 300)

Against run 06:

* The parasitics check passes. In run 06, 15 nets of the clock step read as
  unannotated, because ``insert_buffer`` had given a cell and a net the same
  name, and the parasitics reader took the cell's pins for nodes of the net.
* The shift-mode hold miss of -2.27 ns on the word bus is gone, by the cut
  and its proof.
* The worst slew is on ``scan_mode``: its net runs from the port across
  4.6 mm to all four partitions with no buffer, because the resizer leaves a
  net under case analysis alone, and ``scan_mode`` is held in both modes.
* Hold into a partition's descriptor input and the capacitance of a few
  placement buffers that drive two partitions miss at sign-off while the
  flow's report met them: the flow reads nominal parasitics, sign-off the
  slow corner with maximum RC and the fast one with minimum RC.

Fixes for the next run
----------------------

* ``place_repair_top.tcl`` lifts the case analysis of ``scan_mode`` and
  ``scan_en`` for one design repair after placement.
* The routed top is repaired on sign-off's own parasitics by
  ``flow/scripts/eco.tcl`` (``make top-eco``), as the partition is.
* ``macro_place_top.tcl`` rounds each partition's x down to the row sites, so
  that a 30 um channel no longer comes out at 30.4 um.
* ``clock_balance_top.tcl`` delays each word clock ahead of its partition so
  that every word sink lies in the window of 2.0 to 2.5 ns: the partition's
  word tree is now 0.85 to 1.17 ns long in its slow view.
