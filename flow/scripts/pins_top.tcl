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
set north {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && ![string match g?_word_* $name] && ![string match bf_* $name]} {
        lappend north $name
    }
}
set_io_pin_constraint -region top:* -pin_names $north
