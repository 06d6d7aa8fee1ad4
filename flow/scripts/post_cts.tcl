# ----------------------------------------------------------------------------
# post_cts.tcl: port budgets on the built tree, then repair
# ----------------------------------------------------------------------------

# The port delays count from the mean register clock arrival, which exists
# only once the tree is built, so the constraints are read again here
set ::clock_tree_built 1
source $::env(FLOW_SDC)

repair_timing_helper
detailed_placement
