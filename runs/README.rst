Implementation runs
===================

Each run that decided something has a record beside this table. Slack is at
the slow corner with OCV and uncertainty (setup) and at the fast corner (hold),
in nanoseconds. Area is the standard-cell area without the banks.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS core / word
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - synth_d8
     - rdg_part
     - synthesis, ALIGN_DEPTH 8
     -
     -
     -
     -
     -
     - 485,300
   * - synth_d4
     - rdg_part
     - synthesis, ALIGN_DEPTH 4
     -
     -
     -
     -
     -
     - 418,100
   * - part_01_placed_repair
     - rdg_part
     - placement
     - -0.10 / +3.19
     - -0.23
     -
     -
     -
     - 529,057
   * - part_02_clock_trees
     - rdg_part
     - clock tree
     - -0.01 / +2.00
     - -0.01
     - +0.05
     -
     -
     - 618,995
   * - part_03_global_route
     - rdg_part
     - global route
     - -3.32 (core)
     - -689.5
     - -0.98
     - 2,508
     -
     - 619,091
   * - part_04_detailed_route
     - rdg_part
     - detailed route, stopped in round 4
     -
     -
     -
     - 2,508
     - 9,767
     - 619,091
