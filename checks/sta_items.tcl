# ----------------------------------------------------------------------------
# sta_items.tcl: annotation and worst slack items of STA checks
# ----------------------------------------------------------------------------
# Sourced after judge.tcl, once the design is linked.

# A driver with no load (a clock tree's dummy load, a bank's unused read
# port) has no wire and so no parasitics; every driver of a loaded net must
# have them
proc judge_annotation {} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        judge 0 "annotation report not understood: [lindex [split $annotation \n] 0]"
        return
    }
    set loaded 0
    set dangling 0
    set first ""
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        # An unconnected pin's net reads as NULL
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net]] > 0} {
            incr loaded
            if {$first eq ""} {
                set first $name
            }
        } else {
            incr dangling
        }
    }
    judge [expr {$loaded + $dangling == $unannotated}] \
        "$unannotated unannotated drivers read from the report, $dangling of them with no load"
    judge [expr {$loaded == 0 && $partial == 0}] \
        "$loaded loaded nets without parasitics[expr {$first eq "" ? "" : " (first $first)"}], $partial partly annotated"
}

# Worst setup and hold path into each clock, as {clock check slack endpoint}
# with an empty slack where the clock has no constrained path. One path per
# path group, so they are sorted by slack: the first group (asynchronous, say)
# is not always the worst.
proc worst_slacks {clocks} {
    set found {}
    foreach clock $clocks {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1 \
                           -endpoint_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                lappend found [list $clock $check "" ""]
                continue
            }
            set path [lindex $paths 0]
            lappend found [list $clock $check [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $found
}
