# ----------------------------------------------------------------------------
# capture_flops.tcl: read data flops fixed at the bank pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# B_DOUT settles about 7 ns after B_CLK at the slow corner, which leaves no room
# for a wire, so each read data flop is fixed in the channel row in front of
# its pin. Alternate bits take the first two rows past the keep-out.
proc capture_rows {block bank} {
    set box   [$bank getBBox]
    set edge  [expr {[$bank getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
    set above [expr {[$bank getOrient] eq "MX"}]
    set rows  {}
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] > [$box xMax] || [$area xMax] < [$box xMin]} {
            continue
        }
        if {$above && [$area yMin] >= $edge} {
            lappend rows [list [$area yMin] $row]
        } elseif {!$above && [$area yMax] <= $edge} {
            lappend rows [list [expr {-[$area yMin]}] $row]
        }
    }
    return [lmap entry [lrange [lsort -integer -index 0 $rows] 0 1] {lindex $entry 1}]
}

foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        continue
    }
    set flops {}
    foreach iterm [$bank getITerms] {
        if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                lappend flops [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [$load getInst]]
            }
        }
    }

    set rows [capture_rows $block $bank]
    set ends [lmap row $rows {[$row getBBox] xMin}]
    set slot 0
    foreach entry [lsort -integer -index 0 $flops] {
        lassign $entry x flop
        set row   [lindex $rows [expr {$slot % 2}]]
        set site  [[$row getSite] getWidth]
        set start [[$row getBBox] xMin]
        set width [[$flop getMaster] getWidth]
        set x     [expr {max($x - $width / 2, [lindex $ends [expr {$slot % 2}]])}]
        set x     [expr {$start + $site * (($x - $start + $site - 1) / $site)}]
        $flop setOrient [$row getOrient]
        $flop setLocation $x [[$row getBBox] yMin]
        $flop setPlacementStatus FIRM
        lset ends [expr {$slot % 2}] [expr {$x + $width}]
        incr slot
    }
    utl::info FLW 922 "[$bank getName]: [llength $flops] capture flops fixed at its pins"
}

