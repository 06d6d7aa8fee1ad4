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

set north {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && $name ne "core_clk"
        && ![string match g?_word_* $name] && ![string match bf_* $name]} {
        lappend north $name
    }
}
set_io_pin_constraint -region top:* -pin_names $north
