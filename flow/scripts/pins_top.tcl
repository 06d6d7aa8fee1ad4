# ----------------------------------------------------------------------------
# pins_top.tcl: top pins, wide interfaces south, control north
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set die        [$block getDieArea]
set die_bottom [ord::dbu_to_microns [$die yMin]]

# ----------------------------------------------------------------------------
# Word groups
# ----------------------------------------------------------------------------
# Each group's pins stand straight below the partition pins that they feed
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rdg_part"} {
        lappend partitions [$inst getName]
    }
}
set partitions [lsort -dictionary $partitions]

foreach name $partitions group {0 1 2 3} {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match word_* $pin]} {
            continue
        }
        set box [$iterm getBBox]
        set x   [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name g${group}_$pin -layer Metal2 -location [list $x $die_bottom] \
            -pin_size {0.30 1.00} -force_to_die_boundary
    }
}

# ----------------------------------------------------------------------------
# Output stream
# ----------------------------------------------------------------------------
# Mid-edge in the stem, LSB west, one free Metal2 track between pins
set stream {}
for {set bit 0} {$bit < 466} {incr bit} {
    lappend stream "bf_data\[$bit\]"
}
lappend stream bf_valid bf_ready

set pitch  0.96
set centre [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set x      [expr {$centre - $pitch * ([llength $stream] - 1) / 2}]
foreach pin $stream {
    place_pin -pin_name $pin -layer Metal2 -location [list $x $die_bottom] \
        -pin_size {0.30 1.00} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

# ----------------------------------------------------------------------------
# Ring, clocks, resets and scan
# ----------------------------------------------------------------------------
# The core clock enters mid-edge, so that its trunks to the outer partitions'
# clock pins are equal and short enough for the 5.1 ns insertion limit
set die_top [ord::dbu_to_microns [$die yMax]]
place_pin -pin_name core_clk -layer Metal2 -location [list $centre $die_top] \
    -pin_size {0.30 1.00} -force_to_die_boundary

# Each partition's scan pins stand straight above the partition's own pins,
# which lie between the descriptor banks
foreach name $partitions group {0 1 2 3} {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^scan_(in|out)\[([0-4])\]$} $pin -> direction chain]} {
            continue
        }
        set box [$iterm getBBox]
        set x   [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name "scan_${direction}\[[expr {5 * $group + $chain}]\]" -layer Metal2 \
            -location [list $x $die_top] -pin_size {0.30 1.00} -force_to_die_boundary
    }
}

# The rest in a fixed order east of the core clock, over the stem, six Metal2
# tracks apart: reset, ring, scan controls and the top's own chains
set north {core_rst_n ring_clk ring_rst_n ring_in_first ring_in_valid}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend north "ring_in_data\[$bit\]"
}
lappend north ring_out_first ring_out_valid
for {set bit 0} {$bit < 16} {incr bit} {
    lappend north "ring_out_data\[$bit\]"
}
lappend north scan_en scan_mode
for {set chain 20} {$chain < 25} {incr chain} {
    lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set pitch  2.88
set x      [expr {$centre + $pitch}]
foreach pin $north {
    place_pin -pin_name $pin -layer Metal2 -location [list $x $die_top] \
        -pin_size {0.30 1.00} -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

# Every signal pin must now be placed: one left to the pin placer would move
# from run to run
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        utl::error FLW 945 "Top pin [$bterm getName] has no place in pins_top.tcl"
    }
}
