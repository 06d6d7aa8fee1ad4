# ----------------------------------------------------------------------------
# clock_view.tcl: partition tree latency and top register median
# ----------------------------------------------------------------------------

# Shortest and longest clock tree path behind a clock pin of the partition,
# from the min_clock_tree_path and max_clock_tree_path arcs of its view
proc view_tree_latency {view pin} {
    set stream [open $view]
    set text   [read $stream]
    close $stream
    set group [string range $text [string first "pin(\"$pin\")" $text] end]
    regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $group -> shortest
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $group -> longest
    return [list $shortest $longest]
}

# Median core_clk arrival over the top's own registers
proc top_register_median {} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "rdg_part"} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}
