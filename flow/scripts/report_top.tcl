# ----------------------------------------------------------------------------
# report_top.tcl: worst top paths at the slow corner
# ----------------------------------------------------------------------------

foreach lib $env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $env(REPORT_ODB)

# Once the tree is built the port budgets count from its mean arrival
set ::clock_tree_built $env(REPORT_TREE)
read_sdc $env(REPORT_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -$env(REPORT_PARASITICS)

# ----------------------------------------------------------------------------
# Paths by clock
# ----------------------------------------------------------------------------
set report $env(REPORT_FILE)
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_latency -include_internal_latency >> $report
foreach clock [get_clocks *] {
    set name [get_name $clock]
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
        -to [get_clocks $name] -format full_clock_expanded -fields {fanout cap slew} \
        -digits 3 >> $report
}

# ----------------------------------------------------------------------------
# Summary by clock
# ----------------------------------------------------------------------------
set summary [open $env(REPORT_FILE).summary w]
foreach clock [get_clocks *] {
    set name  [get_name $clock]
    set paths [find_timing_paths -path_delay max -to [get_clocks $name] -group_path_count 1]
    foreach path $paths {
        puts $summary [format "%-12s %8.3f  %s -> %s" $name [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $summary
