Top run 15: the corridor under the descriptor banks
===================================================

Top run 14, the first on the line sequencer's two-cycle multiply, stopped in
global route with 1,363 overflowed edges, where run 12 on the one-cycle RTL
had none (runs/top_10_line_sequencer.rst). Run 15 finds the cause, changes
the floorplan, and routes and repairs the top on partition run 21's views
(runs/part_10_clock_round.rst). It runs from synthesis on four threads; its
log names are those of flow variants r15base and r15eco under the build
folder.

Cause
-----

Every overflowed edge of run 14 lay between x = 1,200 and 1,800 um, at the
north edge of u_part1 and in the corridor between it and descriptor bank A::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          338430        141891           41.93%             0 /  1 / 179
    Metal3          588599        215853           36.67%             3 /  0 / 826
    Metal5          758616        159942           21.08%             4 /  0 / 284

Nets such as ``_00017_`` (a nor2 at x = 1,778 um into a line sequencer flop at
x = 1,223 um, both in the band) were routed down across the partition, where
every layer is blocked, for want of room in the corridor. On run 14's failed
route 449 signal nets crossed x = 1,400 um in the band, almost all of them
the top's own nets: the outer partition's buses, buffered near its pins, and
the logic that the placer spread west of the stem. Under a bank the corridor
was 100 um, which the specification had sized at 476 tracks. The layer
adjustments (0.30 on Metal3, 0.15 on Metal5) and the bank's straps leave
about 370 of them, so run 12 had fitted by chance, and run 14, whose
placement spread 11% more wire, did not. Its north pins, placed by the pin
placer within the edge, had also moved from run 12's places.

Fix
---

* The corridor under each bank is 160 um (``BANK_UNDER``) and the band 380 um
  (``BAND_HEIGHT``), so the die grows from 5,233.8 x 2,348.5 um to
  5,233.8 x 2,409.0 um (12.61 mm2, ceiling 13.0). Specification, section 9.7.
* ``pins_top.tcl`` places every north pin: each partition's scan pins straight
  above the partition's own, and the ring, resets, scan controls and the
  top's own chains in a fixed order east of core_clk. It fails on any signal
  pin left unplaced.
* The sign-off feed points follow the taller grid (``make top-feeds``).

Results
-------

The table compares the runs at each stage. Setup is the flow's own figure
up to global route and sign-off's extraction at the slow corner after it.

=========================  ==============  ==============  ==============
Figure                     Run 12b         Run 14          Run 15
=========================  ==============  ==============  ==============
Placed wire length (HPWL)  3.78 m          4.21 m          3.93 m
Placer's inflation         23%             52%             30%
Global route overflow      0               1,363           0
Global route setup         -0.824 ns       (stopped)       -0.048 ns
Routed setup / hold        -0.531 / +0.013                 -0.054 / +0.040
Repair round setup / hold  -0.390 / +0.097                 +0.358 / +0.101
Routed wire length         4.291 m                         4.299 m
=========================  ==============  ==============  ==============

Run 12b's repair round ran on partition run 20's views, run 15's on partition
run 21's. Standard-cell area of run 15 by stage: 555,841 um2 at the scan
netlist, 600,343 placed, 651,018 after the tree, 676,797 at global route,
677,330 routed and 679,821 after the repair round (102 cells changed, 198
nets routed again). The detailed route took 28.6 minutes (run 12, 39.5).

The repair round balanced the partition pins on sign-off's extraction::

    [INFO FLW-0980] Partition pins latest 1.617 ns, top registers' median 3.823 ns, registers 2.260 to 2.620 ns behind the pin
    [INFO FLW-0982] Top registers' median 4.115 ns, partition registers 3.878 to 4.238 ns

Sign-off
--------

``signoff run signoff/rdg_top.toml -D top_variant=r15eco -D part_variant=r21eco``
was started once the partition's whole run had written its report, since the
top counts each partition at that run's power. A first start, made while the
partition's run was still going, counted the partitions at 0 mW and was
stopped. The whole run passed every check but DRC::

    ERROR drc          2 of 3 items passed, 11361 s
          error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra4.log
    SIGNOFF FAIL rdg_top (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, faults

The GDS matched the database (no missing shape, no differing cell), and the
deck's other parts ended, but one part had not finished, so DRC is not
judged. Top run 10's whole deck took 163 minutes on a smaller die. The
configuration now sets patience = 5, and the run has to be made again.

Its other figures: setup +0.358 ns and hold +0.101 ns in both modes, clock
slew 103 ps at the typical corner, LVS and antenna clean, static drop 0.609%
on VDD and 0.613% on VSS (limit 1.0%), 197.2 mW on test=workload with the
four partitions at 33.46 mW each, coverage 100%, mutants 30 of 30 and 18 of
20. The excerpt is runs/excerpts/top_run15_signoff.txt, and the own checks'
lines runs/excerpts/checks_run15_21.txt.
