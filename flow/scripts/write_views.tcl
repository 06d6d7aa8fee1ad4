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

# The slow and fast views read the copies of the extraction that the corner
# report scales to sign-off's capacitance at that corner (corner_report.tcl):
# from the nominal extraction, the slow view of the build of commit 79b3e2f
# gave the core registers 2.155 to 2.728 ns behind the pin, where the flat
# check, on sign-off's extraction, read about 0.2 ns more.
set spef $::env(RESULTS_DIR)/$stem.spef
if {[file exists $spef] && [env_var_exists_and_non_empty CORNERS]} {
    set spef $::env(RESULTS_DIR)/${stem}_$::env(CORNERS).spef
    if {![file exists $spef]} {
        utl::error FLW 972 "[file tail $spef] is missing: run the corner report of this variant first"
    }
}
if {[file exists $spef]} {
    read_spef $spef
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
