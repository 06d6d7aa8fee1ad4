# ----------------------------------------------------------------------------
# post_cts.tcl: port budgets on the built tree, then repair
# ----------------------------------------------------------------------------

# The port delays count from the mean register clock arrival, which exists
# only once the tree is built, so the constraints are read here and again
# once the tree below has changed
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Clock gates beside their subtrees
# ----------------------------------------------------------------------------
# The tree builder roots a gated subtree up to 460 um from its gate, and the
# weak gate then took 0.5 ns to drive that wire. Each gate moves next to the
# one buffer that it drives. This and the leaf trimming below run only where
# CLOCK_SKEW_TARGETS is set, so that a tree balanced by hand stays as it is.
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_SKEW_TARGETS)]} {
    foreach inst [$block getInsts] {
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 1 && [[lindex $loads 0] findITerm X] ne "NULL"} {
            $inst setLocation {*}[[lindex $loads 0] getLocation]
        }
    }
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
if {[info exists ::detached_clock_pins]} {
    source [file join [file dirname [info script]] attach_macro_clocks.tcl]
    detailed_placement
}

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------
# Gated and free branches still came out up to 0.1 ns wider apart than the
# skew limit allows. Each leaf buffer whose registers all arrive more than the
# clock's target before its latest register is made one size weaker, twice
# at most. CLOCK_SKEW_TARGETS holds the targets, in ns, by clock.
if {[info exists ::env(CLOCK_SKEW_TARGETS)]} {
    set weaker {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4}
    foreach round {1 2} {
        estimate_parasitics -placement
        set latencies [::clock_arrival::latencies]
        dict for {clock target} $::env(CLOCK_SKEW_TARGETS) {
            set earliest {}
            set latest   0.0
            dict for {pin corners} [dict get $latencies $clock] {
                set latency [dict get $corners slow]
                set latest  [expr {max($latest, $latency)}]
                set leaf    [[sta::sta_to_db_pin $pin] getNet]
                if {![dict exists $earliest $leaf] || $latency < [dict get $earliest $leaf]} {
                    dict set earliest $leaf $latency
                }
            }
            set count 0
            dict for {leaf latency} $earliest {
                if {$latency >= $latest - $target * 1e-9} {
                    continue
                }
                foreach iterm [$leaf getITerms] {
                    set driver [$iterm getInst]
                    set name   [[$driver getMaster] getName]
                    if {[$iterm isOutputSignal] && [dict exists $weaker $name]} {
                        $driver swapMaster [[ord::get_db] findMaster [dict get $weaker $name]]
                        incr count
                    }
                }
            }
            utl::info FLW 954 "$clock: $count early leaf buffers made weaker in round $round"
        }
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
source $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
