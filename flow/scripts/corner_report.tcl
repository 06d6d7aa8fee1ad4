# ----------------------------------------------------------------------------
# corner_report.tcl: routed slack at sign-off's extraction corners
# ----------------------------------------------------------------------------

# The stock final report reads its one nominal extraction at every corner,
# and read setup 0.58 ns better than sign-off on partition run 17. Sign-off
# extracts with the same rules and scales capacitance by 1.12 at the slow
# corner and 0.88 at the fast one (C_UNIT of its SPEF), so the flow's SPEF is
# read again here under those units, one copy a corner.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The scales are those of layer_rc.tcl
source $::env(LAYER_PARASITICS_FILE)
set spef $::env(RESULTS_DIR)/6_final.spef
foreach {corner scale} $::signoff_c_scales {
    set source [open $spef]
    set copy   [open $::env(RESULTS_DIR)/6_final_$corner.spef w]
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            set line "*C_UNIT [expr {$value * $scale}] $unit"
        }
        puts $copy $line
    }
    close $source
    close $copy
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
# The constraints are read on the extracted tree, so that the port budgets
# count from the register that sign-off picks (see eco.tcl)
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

utl::info FLW 985 [format "Routed at sign-off's corners: setup %.3f ns, hold %.3f ns, setup TNS %.2f ns" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
report_checks -path_delay max -group_path_count 5 -format full -fields {slew cap} -digits 3 \
    > $::env(REPORTS_DIR)/6_corner_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full -digits 3 \
    > $::env(REPORTS_DIR)/6_corner_hold.rpt
