# ----------------------------------------------------------------------------
# place_repair_top.tcl: setup repair of the placed top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] connect_supplies.tcl]

# ----------------------------------------------------------------------------
# Test control nets
# ----------------------------------------------------------------------------
# scan_mode and scan_en are held by case analysis in every mode, and the
# resizer leaves such nets alone: scan_mode crossed 4.6 mm from its port to all
# four partitions with no buffer, at a slew of 6.9 ns (top run 07). Their case
# analysis is lifted for one design repair, then the constraints are read again.
unset_case_analysis [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
repair_design
set ::clock_tree_built 0
source $::env(FLOW_SDC)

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
