# ----------------------------------------------------------------------------
# eco_clock_part.tcl: register clock spread of the routed partition
# ----------------------------------------------------------------------------

# The tree step balances the registers on placement estimates. Extracted, the
# core registers of partition run 20 spread 2.36 to 3.27 ns at the slow corner
# where the tree step had seen 2.72 to 3.12 ns, and flat, with the top, that
# made 0.97 ns of core skew. Two causes stand out on sign-off's parasitics:
#
# - Late: a branch buffer that the tree builder stood at its H-tree tap, far
#   from the leaves that it drives. clkbuf_5_3_0 stood 700 um from the middle
#   of its four leaves, which came 0.25 ns after their siblings.
# - Early: whole gated subtrees, such as the align buffers' entry gates of four
#   elements (240 registers at 2.36 to 2.43 ns).
#
# This runs as a round of its own on the routed database with sign-off's
# parasitics read (eco.tcl with ECO_CLOCK_SPREAD set), before the timing
# repair rounds, which then read their own extraction of the result: a moved
# buffer's nets have no parasitics until they are routed again.
#
# ECO_CLOCK_SPREAD gives each clock and its register window in ns. The window
# ends at the 99th percentile of the registers that no moved branch drives.
# 1. A branch buffer whose registers end past the window by more than
#    clock_late, and which stands more than clock_far from the middle of its
#    loads, moves there; the dummy loads that the tree builder hung on it are
#    removed with it, since they balanced the branch as it stood.
# 2. Each group of registers that starts before the window gets delay ahead
#    of it, one cell at a time, while its latest register stays inside the
#    window: a gated subtree ahead of its clock gate, a free leaf ahead of its
#    leaf buffer.
# Only delay is added, and nothing moves but the branch buffers of step 1.

set ::clock_late  0.05
set ::clock_far   200.0
set ::clock_nets  {}

# Arrival at the slow corner of a pin named exactly as the timer names it
proc clock_arrival {pin} {
    get_property [sta::find_pin $pin] arrival_max_rise
}

# The sinks of a clock, as the flat check counts them (checks/flat_timing.tcl):
# the registers' clock pins and, on the word clock, the banks' A_CLK pins; no
# clock gate, no pin on another clock, and on the core clock no bank pin,
# since each B_CLK is set early on purpose
proc clock_register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match *lgcp* $cell] || $clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
            continue
        }
        if {[string match RM_* $cell] && $clock eq "core_clk"} {
            continue
        }
        lappend pins [get_full_name $pin]
    }
    return $pins
}

# The instance that drives the net of an instance's input pin
proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return NULL
    }
    return [[$net getFirstOutput] getInst]
}

# A register's group: the clock gate above it if there is one, else the leaf
# buffer that drives it. Returns the pin ahead of which the group is delayed.
proc clock_group_pin {pin} {
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
    set leaf  [clock_driver $iterm]
    if {$leaf eq "NULL" || ([$leaf findITerm A] eq "NULL" && [$leaf findITerm GCLK] eq "NULL")} {
        return ""
    }
    set here $leaf
    while {$here ne "NULL"} {
        if {[$here findITerm GCLK] ne "NULL"} {
            return "[$here getName]/CLK"
        }
        set input [$here findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set here [clock_driver $input]
    }
    return "[$leaf getName]/A"
}

# The branch buffer that drives a group's pin, or NULL
proc clock_group_branch {group} {
    set input [[[[ord::get_db_block] findITerm $group] getInst] findITerm A]
    if {$input eq "NULL"} {
        return NULL
    }
    set branch [clock_driver $input]
    if {$branch eq "NULL" || [$branch findITerm X] eq "NULL"} {
        return NULL
    }
    return $branch
}

# Loads of a buffer's output: the ones that drive something, and dummy loads
proc clock_loads {inst} {
    set live  {}
    set dummy {}
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set drives 0
        foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getITermCount] > 1} {
                set drives 1
            }
        }
        if {$drives || [$load findITerm CLK] ne "NULL"} {
            lappend live $load
        } else {
            lappend dummy $load
        }
    }
    return [list $live $dummy]
}

# Clock nets of a moved buffer, routed again by eco.tcl
proc clock_note_nets {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            lappend ::clock_nets [$iterm getNet]
        }
    }
}

# The steps run inside a procedure, so that their variables stay apart from
# those of eco.tcl, which sources this file
proc clock_even_out {} {
    set block [ord::get_db_block]
    # The windows are nominal figures, as the flat check reads them: the OCV
    # derate is off here and set again by the constraints at the end
    set_timing_derate -early 1.0
    set_timing_derate -late  1.0

    dict for {clock spread} $::env(ECO_CLOCK_SPREAD) {
        set pins [clock_register_pins $clock]
        set arrivals [lsort -real [lmap pin $pins {clock_arrival $pin}]]
        utl::info FLW 960 [format "%s: %d registers, %.3f to %.3f ns, 99th percentile %.3f ns" $clock \
            [llength $pins] [lindex $arrivals 0] [lindex $arrivals end] \
            [lindex $arrivals [expr {int(0.99 * ([llength $arrivals] - 1))}]]]

        # Groups, with their earliest and latest register
        set groups [dict create]
        foreach pin $pins {
            set group [clock_group_pin $pin]
            if {$group eq ""} {
                continue
            }
            dict lappend groups $group [clock_arrival $pin]
        }

        # 1. Late branches
        set top      [lindex $arrivals [expr {int(0.99 * ([llength $arrivals] - 1))}]]
        set moved    {}
        set branches [dict create]
        dict for {group values} $groups {
            if {[tcl::mathfunc::max {*}$values] <= $top + $::clock_late} {
                continue
            }
            set branch [clock_group_branch $group]
            if {$branch ne "NULL"} {
                dict set branches [$branch getName] $branch
            }
        }
        dict for {name branch} $branches {
            lassign [clock_loads $branch] live dummy
            set sum_x 0
            set sum_y 0
            foreach load $live {
                lassign [$load getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            set n [llength $live]
            lassign [$branch getLocation] x y
            set middle_x [expr {$sum_x / $n}]
            set middle_y [expr {$sum_y / $n}]
            set far [ord::dbu_to_microns [expr {abs($middle_x - $x) + abs($middle_y - $y)}]]
            if {$far <= $::clock_far} {
                utl::info FLW 961 [format "%s: late branch %.0f um from its loads, left as it is" $name $far]
                continue
            }
            clock_note_nets $branch
            foreach load $dummy {
                foreach iterm [$load getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
                        $iterm disconnect
                    }
                }
                utl::info FLW 962 "[$load getName]: dummy load of $name removed"
                odb::dbInst_destroy $load
            }
            $branch setLocation $middle_x $middle_y
            lappend moved $name
            utl::info FLW 963 [format "%s: moved %.0f um to the middle of its %d loads" $name $far $n]
        }

        # The window ends where the registers that no moved branch drives end
        set kept {}
        dict for {group values} $groups {
            set branch [clock_group_branch $group]
            if {$branch ne "NULL" && [$branch getName] in $moved} {
                continue
            }
            lappend kept {*}$values
        }
        set kept   [lsort -real $kept]
        set top    [lindex $kept [expr {int(0.99 * ([llength $kept] - 1))}]]
        set bottom [expr {$top - $spread}]

        # 2. Early groups, delayed one cell at a time
        set delayed 0
        set cells   0
        dict for {group values} $groups {
            set values [lsort -real $values]
            set early  [lindex $values 0]
            set late   [lindex $values end]
            set added  0
            # A buf_4 here adds about 0.10 ns, a buf_2 about 0.15 ns; each cell
            # goes in only where its step, as last measured, keeps the latest
            # register inside the window
            set steps [dict create sg13g2_buf_4 0.10 sg13g2_buf_2 0.15]
            while {$early < $bottom && $added < 6} {
                set cell [expr {$bottom - $early > 0.14 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
                if {$late + [dict get $steps $cell] > $top} {
                    set cell sg13g2_buf_4
                    if {$late + [dict get $steps $cell] > $top} {
                        break
                    }
                }
                set before [clock_arrival $group]
                set box [[$block findITerm $group] getBBox]
                set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin $group]] \
                    -location [list [expr {$x + 2.0 * $added}] $y] \
                    -buffer_name eco_clock_delay -net_name eco_clock_delay_net
                set step [expr {[clock_arrival $group] - $before}]
                dict set steps $cell $step
                set early [expr {$early + $step}]
                set late  [expr {$late + $step}]
                incr added
            }
            if {$added > 0} {
                incr delayed
                incr cells $added
                utl::info FLW 965 [format "%s: %d cells, registers %.3f to %.3f ns" $group $added $early $late]
            }
        }
        set arrivals [lsort -real [lmap pin $pins {clock_arrival $pin}]]
        utl::info FLW 966 [format "%s: window %.3f to %.3f ns, %d branches moved, %d groups delayed by %d cells; registers now %.3f to %.3f ns, moved branches' not read" \
            $clock $bottom $top [llength $moved] $delayed $cells [lindex $arrivals 0] [lindex $arrivals end]]
    }
}
clock_even_out
global_connect
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
