# ----------------------------------------------------------------------------
# timing_view.tcl: a level's timing view at one corner, and its LEF
# ----------------------------------------------------------------------------
# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output, which hides hold misses at the next level. The
# constraints come without set_driving_cell, whose delay would otherwise
# enter every arc from a port, the clock ports' arcs too.

foreach file $env(VIEWS_LIBS) {
    read_liberty $file
}
read_db  $env(VIEWS_ODB)
read_sdc $env(VIEWS_SDC)
read_spef $env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

# The model counts no source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $env(VIEWS_LIBRARY) $env(VIEWS_OUTPUT)
if {[info exists env(VIEWS_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $env(VIEWS_LEF)
}
