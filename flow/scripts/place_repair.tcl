# ----------------------------------------------------------------------------
# place_repair.tcl: setup repair ahead of legalization
# ----------------------------------------------------------------------------

# The stock flow repairs setup only after the tree, so the placed database
# kept the fanout chains of buf_1 that repair_design had built (4.5 ns on one
# select). Repairing here gives the tree its final sinks, and the detailed
# placement that follows legalizes the new cells.
source [file join [file dirname [info script]] ties.tcl]

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
