# ----------------------------------------------------------------------------
# write_views.tcl: the partition's timing view of one corner, and its LEF
# ----------------------------------------------------------------------------
# Run once a corner, each in a session of its own (CORNERS = that corner, or
# empty for the typical one): with several corners loaded, every view gets the
# slow corner's clock-to-output, which hides hold misses at the top.

source $::env(SCRIPTS_DIR)/load.tcl

set stem $::env(ABSTRACT_SOURCE)
set sdc  [lindex [find_sdc_file $stem.odb] 1]

# The model must count no driving cell on any input: the partition's
# constraints drive every input by a buffer, whose delay would otherwise enter
# each arc from a port, the clock ports' arcs too. The stage's constraints are
# read without those lines.
set source [open $sdc]
set target [open $::env(RESULTS_DIR)/views.sdc w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[string match "set_driving_cell *" [string trimleft $line]]} {
        incr dropped
        continue
    }
    puts $target $line
}
close $source
close $target
utl::info FLW 970 "[file tail $sdc]: $dropped driving cell lines left out of the views"
if {$dropped == 0} {
    utl::error FLW 971 "[file tail $sdc] has no set_driving_cell line: its drivers are unknown"
}

load_design $stem.odb views.sdc

if {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
    read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The model counts no source latency
set_clock_latency -source 0 [all_clocks]

if {[env_var_exists_and_non_empty CORNERS]} {
    set corner $::env(CORNERS)
    write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
} else {
    write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_typ.lib
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
