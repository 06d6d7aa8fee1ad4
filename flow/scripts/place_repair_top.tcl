# ----------------------------------------------------------------------------
# place_repair_top.tcl: setup repair of the placed top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] connect_supplies.tcl]

# The crossbar's lane selects and the gather controls run across the band on
# weak drivers, and the stock flow repairs setup only after the tree. Hold
# waits for the tree, since the partitions' views give negative clock-to-output
# against an ideal clock.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100

detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
