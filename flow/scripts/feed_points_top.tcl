# ----------------------------------------------------------------------------
# feed_points_top.tcl: supply feed points at the TopMetal2 strap ends
# ----------------------------------------------------------------------------

read_db $env(FEED_ODB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set layer [$tech findLayer TopMetal2]

# ----------------------------------------------------------------------------
# Strap ends
# ----------------------------------------------------------------------------
# The chip grid joins every TopMetal2 strap at the west and east edges, so each
# strap is fed at both of its ends, 1 um inside the metal
proc strap_ends {block layer net_name} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} {
                continue
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[dict exists $straps $y]} {
                lassign [dict get $straps $y] west east
                dict set straps $y [list [expr {min($west, [$box xMin])}] [expr {max($east, [$box xMax])}]]
            } else {
                dict set straps $y [list [$box xMin] [$box xMax]]
            }
        }
    }

    set inset  [ord::microns_to_dbu 1.0]
    set points {}
    foreach y [lsort -integer [dict keys $straps]] {
        lassign [dict get $straps $y] west east
        foreach x [list [expr {$west + $inset}] [expr {$east - $inset}]] {
            lappend points [format {["TopMetal2", %.2f, %.2f]} \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
    return $points
}

# ----------------------------------------------------------------------------
# Sources table
# ----------------------------------------------------------------------------
set toml [open $env(FEED_TOML) w]
puts $toml {[power]}
foreach net {VDD VSS} {
    set points [strap_ends $block $layer $net]
    puts $toml "sources.$net = \["
    puts $toml "    [join $points ",\n    "],"
    puts $toml "\]"
    utl::info FLW 950 "$net: [llength $points] feed points on [expr {[llength $points] / 2}] TopMetal2 straps"
}
close $toml
