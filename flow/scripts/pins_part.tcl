# ----------------------------------------------------------------------------
# pins_part.tcl: word bus south of the east column
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set die        [$block getDieArea]
set die_left   [ord::dbu_to_microns [$die xMin]]
set die_right  [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_width  [ord::dbu_to_microns [$die dx]]

# East edge of the bank column and its keep-out
set column_right $die_left
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_right [expr {max($column_right, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
    }
}
set column_right [expr {$column_right + 10.0}]

# ----------------------------------------------------------------------------
# Word bus
# ----------------------------------------------------------------------------
# Fixed order and pitch, LSB west, centred under the east column. Under the
# banks the pins drew the word logic below bank 0. The pitch of 3.36 um (seven
# Metal2 tracks) is the widest that fits the column.
set word_pins  {word_clk word_rst_n word_valid word_sof}
set word_pitch 3.36
for {set bit 0} {$bit < 112} {incr bit} {
    lappend word_pins "word_data\[$bit\]"
}

set span [expr {$word_pitch * ([llength $word_pins] - 1)}]
if {$span > $die_right - $column_right} {
    utl::error FLW 930 [format "Word bus of %.1f um does not fit east of the banks (%.1f um)" \
        $span [expr {$die_right - $column_right}]]
}
set x [expr {$column_right + ($die_right - $column_right - $span) / 2}]
foreach pin $word_pins {
    place_pin -pin_name $pin -layer Metal2 -location [list $x $die_bottom] \
        -pin_size {0.30 1.00} -force_to_die_boundary
    set x [expr {$x + $word_pitch}]
}

# ----------------------------------------------------------------------------
# Core interface
# ----------------------------------------------------------------------------
# The top's descriptor banks stand over both outer thirds of the north edge,
# so every other pin keeps to the middle third
set third      [expr {$die_width / 3}]
set north_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $word_pins} {
        lappend north_pins [$bterm getName]
    }
}

set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$die_left + $third}] [expr {$die_left + 2 * $third}]] \
    -pin_names $north_pins
