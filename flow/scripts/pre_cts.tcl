# ----------------------------------------------------------------------------
# pre_cts.tcl: clock gates and macro clock pins before the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock gates at their registers
# ----------------------------------------------------------------------------
# The placer leaves a gate beside its enable logic, up to 500 um from its
# registers. The weak gate then drives that wire to the root of its subtree,
# which made the gated branches 0.8 ns later than the rest of the tree.
# Each gate is moved to the centre of its registers instead.
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set x     0
    set y     0
    set sinks 0
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            lassign [[$load getInst] getLocation] load_x load_y
            incr x $load_x
            incr y $load_y
            incr sinks
        }
    }
    if {$sinks > 0 && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
        $inst setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
    }
}
detailed_placement

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder puts macro clock pins on a tree of their own, which clocked
# the banks 0.6 ns after their capture flops. The pins are taken off here and
# post_cts.tcl hangs each one on the register tree beside its own flops.
set ::detached_clock_pins {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength [get_property $pin clocks]] == 0} {
            continue
        }
        lappend ::detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}

foreach entry $::detached_clock_pins {
    utl::info FLW 950 "Clock pin [lindex $entry 0]/[lindex $entry 1] detached from [lindex $entry 2]"
}
