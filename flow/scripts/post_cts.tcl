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
# Leaf balance
# ----------------------------------------------------------------------------
# The tree builder leaves gated and free branches up to 0.55 ns apart. A
# window of the clock's target (CLOCK_SKEW_TARGETS, ns) is set below the 98th
# percentile of the built tree's register latencies, and held for all rounds.
# In each round a leaf buffer with a register past the window is made one size
# stronger, and one with a register below it one size weaker, down to buf_4,
# where the other end of the leaf leaves 50 ps of room: buf_2 leaves reached
# 223 ps of clock slew at the typical corner, where sign-off allows 150 (run
# 17). No leaf goes past buf_8, the tree's own size: a buf_16 leaf loads its
# parent so much that its siblings came 0.3 ns later. A buf_4 leaf still
# early, with 150 ps of room, gets a buf_2 ahead of it (about 125 ps). A leaf
# here is a buffer that drives registers and dummy loads only: a buffer that
# also drives other buffers would move their whole subtrees. A tree balanced
# by hand stays as it is where CLOCK_SKEW_TARGETS is unset.
if {[info exists ::env(CLOCK_SKEW_TARGETS)]} {
    # Loads on a net that drive something themselves: buffers and gates.
    # Registers, and the tree's dummy loads, whose outputs drive no pin, are
    # left out.
    proc driving_loads {net} {
        set found {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getITermCount] > 1} {
                    lappend found $inst
                    break
                }
            }
        }
        return $found
    }

    # A buf_2 fed from a clock net, placed at x y; returns the net it drives
    set ::clock_delays 0
    proc clock_delay_buffer {block source x y} {
        set index  $::clock_delays
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "clock_delay_$index"]
        set net    [odb::dbNet_create $block "clock_delay_net_$index"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr ::clock_delays
        return $net
    }

    # Registers on a net that also drives leaf buffers arrive one level early.
    # Each moves to the nearest of those leaves that has room under the
    # fanout limit of eight, or else gets a buf_2 of its own.
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set children [driving_loads $net]
        if {[llength $children] == 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
                continue
            }
            lassign [$inst getLocation] x y
            set best     ""
            set distance 0
            foreach child $children {
                set output [$child findITerm X]
                if {$output eq "NULL" || [[$output getNet] getITermCount] > 8} {
                    continue
                }
                lassign [$child getLocation] child_x child_y
                set here [expr {abs($child_x - $x) + abs($child_y - $y)}]
                if {$best eq "" || $here < $distance} {
                    set best     [$output getNet]
                    set distance $here
                }
            }
            if {$best eq ""} {
                set best [clock_delay_buffer $block $net $x $y]
            }
            $iterm disconnect
            $iterm connect $best
            incr moved
        }
    }
    utl::info FLW 953 "$moved registers moved from branch nets onto their leaves"

    # The tree builder clusters registers under leaf buffers only on a net
    # of more than 200 sinks. Below a clock gate it builds a bare H-tree,
    # whose leaves take a fixed share of the registers each: one leaf of the
    # row output's gates served registers from y = 151 to 1,576 um, the
    # gate's subtree had 1,065 um of average sink wire, and those registers
    # reached 264 ps of clock slew at the typical corner, where sign-off
    # allows 150 (run 19). Within each gate's subtree the registers are dealt
    # out again, nearest pair first, to leaves of at most eight loads, and
    # each leaf then moves to the middle of its registers; three passes.
    proc subtree_leaves {net} {
        set children [driving_loads $net]
        if {[llength $children] == 0} {
            return [list $net]
        }
        set leaves {}
        foreach child $children {
            set output [$child findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend leaves {*}[subtree_leaves [$output getNet]]
            }
        }
        return $leaves
    }

    set regrouped 0
    set trees     0
    foreach gate [$block getInsts] {
        set output [$gate findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set leaves [subtree_leaves [$output getNet]]
        if {[llength $leaves] < 2} {
            continue
        }
        # Registers of the subtree, and each leaf's room once its dummy
        # loads are counted
        set registers {}
        set room      {}
        foreach leaf $leaves {
            set dummies 0
            foreach iterm [$leaf getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
                    lappend registers $iterm
                } else {
                    incr dummies
                }
            }
            lappend room [expr {8 - $dummies}]
        }
        set places {}
        foreach leaf $leaves {
            lappend places [[[$leaf getFirstOutput] getInst] getLocation]
        }
        foreach pass {1 2 3} {
            set pairs {}
            set r 0
            foreach iterm $registers {
                lassign [[$iterm getInst] getLocation] x y
                set l 0
                foreach place $places {
                    lassign $place leaf_x leaf_y
                    lappend pairs [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $r $l]
                    incr l
                }
                incr r
            }
            set owner [lrepeat [llength $registers] -1]
            set count [lrepeat [llength $leaves] 0]
            foreach pair [lsort -integer -index 0 $pairs] {
                lassign $pair distance r l
                if {[lindex $owner $r] < 0 && [lindex $count $l] < [lindex $room $l]} {
                    lset owner $r $l
                    lset count $l [expr {[lindex $count $l] + 1}]
                }
            }
            # Each leaf to the middle of its registers
            set sums [lrepeat [llength $leaves] {0 0}]
            foreach iterm $registers l $owner {
                lassign [[$iterm getInst] getLocation] x y
                lassign [lindex $sums $l] sum_x sum_y
                lset sums $l [list [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
            }
            set l 0
            foreach sum $sums n $count {
                if {$n > 0} {
                    lset places $l [list [expr {[lindex $sum 0] / $n}] [expr {[lindex $sum 1] / $n}]]
                }
                incr l
            }
        }
        # A leaf's dummy loads go with it
        foreach leaf $leaves place $places n $count {
            if {$n == 0} {
                continue
            }
            [[$leaf getFirstOutput] getInst] setLocation {*}$place
            foreach iterm [$leaf getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [$inst findITerm CLK] eq "NULL"} {
                    $inst setLocation {*}$place
                }
            }
        }
        foreach iterm $registers l $owner {
            set target [lindex $leaves $l]
            if {[$iterm getNet] ne $target} {
                $iterm disconnect
                $iterm connect $target
                incr regrouped
            }
        }
        incr trees
    }
    detailed_placement
    utl::info FLW 955 "$regrouped registers of $trees gated subtrees dealt out again to their nearest leaves"

    set sizes  {sg13g2_buf_4 sg13g2_buf_8}
    set window [dict create]
    foreach round {1 2 3 4 5 6} {
        estimate_parasitics -placement
        set latencies [::clock_arrival::latencies]
        dict for {clock target} $::env(CLOCK_SKEW_TARGETS) {
            set leaves [dict create]
            set all    {}
            dict for {pin corners} [dict get $latencies $clock] {
                set latency [dict get $corners slow]
                lappend all $latency
                dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] $latency
            }
            set all [lsort -real $all]
            if {![dict exists $window $clock]} {
                dict set window $clock [lindex $all [expr {int(0.98 * ([llength $all] - 1))}]]
            }
            set top    [dict get $window $clock]
            set bottom [expr {$top - $target * 1e-9}]

            set stronger 0
            set weaker   0
            set delayed  0
            dict for {leaf values} $leaves {
                set driver [$leaf getFirstOutput]
                if {$driver eq "NULL" || [llength [driving_loads $leaf]] > 0} {
                    continue
                }
                set inst  [$driver getInst]
                set index [lsearch $sizes [[$inst getMaster] getName]]
                if {$index < 0} {
                    continue
                }
                set values [lsort -real $values]
                set early  [lindex $values 0]
                set late   [lindex $values end]
                if {$late > $top && $early > $bottom + 50e-12} {
                    if {$index < [llength $sizes] - 1} {
                        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
                        incr stronger
                    }
                } elseif {$early < $bottom && $late < $top - 50e-12} {
                    if {$index > 0} {
                        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index - 1}]]]
                        incr weaker
                    } elseif {$late < $top - 150e-12} {
                        set input [$inst findITerm A]
                        set net   [clock_delay_buffer $block [$input getNet] {*}[$inst getLocation]]
                        $input disconnect
                        $input connect $net
                        incr delayed
                    }
                }
            }
            utl::info FLW 954 [format "%s round %d: %.3f to %.3f ns against %.3f to %.3f, %d leaves stronger, %d weaker, %d delayed" \
                $clock $round [expr {[lindex $all 0] * 1e9}] [expr {[lindex $all end] * 1e9}] \
                [expr {$bottom * 1e9}] [expr {$top * 1e9}] $stronger $weaker $delayed]
        }
    }
    global_connect
    detailed_placement
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# After the leaf balance, so that each bank's clock follows its registers'
# final latency
if {[info exists ::detached_clock_pins]} {
    source [file join [file dirname [info script]] attach_macro_clocks.tcl]
    detailed_placement
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
source $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
