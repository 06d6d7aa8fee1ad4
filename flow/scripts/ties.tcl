# ----------------------------------------------------------------------------
# ties.tcl: share tie cells between nearby pins
# ----------------------------------------------------------------------------

# Every flop has a reset pin, so each register without a reset gets its own
# tiehi from the floorplan's tie repair: 4,650 of them held 29,300 um2 in the
# first signed-off partition. Pins within one square of TIE_SHARE_BIN um share
# one tie cell, up to eight loads (the library's fanout limit). The tie that is
# kept is the one nearest the group's centre. TIE_SHARE_CELLS names each tie
# cell with its output, since the stage has dropped the floorplan's settings.
set block  [ord::get_db_block]
set bin    [expr {$::env(TIE_SHARE_BIN) * [$block getDbUnitsPerMicron]}]
set shared 0
set ties   0

foreach {cell port} $::env(TIE_SHARE_CELLS) {
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $cell} {
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend bins "[expr {int($x / $bin)}] [expr {int($y / $bin)}]" $inst
    }

    dict for {key insts} $bins {
        set insts [lsort -command {apply {{a b} {
            expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
        }}} $insts]

        # Groups of at most eight loads
        set groups {}
        set group  {}
        set loads  0
        foreach inst $insts {
            set count [expr {[[[$inst findITerm $port] getNet] getITermCount] - 1}]
            if {$group ne {} && $loads + $count > 8} {
                lappend groups $group
                set group {}
                set loads 0
            }
            lappend group $inst
            incr loads $count
        }
        lappend groups $group

        foreach group $groups {
            incr ties
            if {[llength $group] < 2} {
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach inst $group {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            set centre_x [expr {$sum_x / [llength $group]}]
            set centre_y [expr {$sum_y / [llength $group]}]
            set keep     [lindex [lsort -command [list apply {{x y a b} {
                lassign [$a getLocation] ax ay
                lassign [$b getLocation] bx by
                expr {abs($ax - $x) + abs($ay - $y) > abs($bx - $x) + abs($by - $y) ? 1 : -1}
            }} $centre_x $centre_y] $group] 0]
            set net [[$keep findITerm $port] getNet]

            foreach inst $group {
                if {$inst eq $keep} {
                    continue
                }
                set old [[$inst findITerm $port] getNet]
                foreach iterm [$old getITerms] {
                    if {[$iterm getInst] ne $inst} {
                        $iterm disconnect
                        $iterm connect $net
                    }
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $old
                incr shared
            }
        }
    }
}
utl::info FLW 962 "Tie cells: $shared removed, $ties left to drive their pins"
