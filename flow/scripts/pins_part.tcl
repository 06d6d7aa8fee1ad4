# ----------------------------------------------------------------------------
# pins_part.tcl: partition pins, word bus south, core north
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set die        [$block getDieArea]
set die_left   [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_width  [ord::dbu_to_microns [$die dx]]

# ----------------------------------------------------------------------------
# Word bus
# ----------------------------------------------------------------------------
# Fixed order and pitch, LSB west, so that the top can put each group's own
# pins straight below these
set word_pins  {word_clk word_rst_n word_valid word_sof}
set word_pitch 4.80
for {set bit 0} {$bit < 112} {incr bit} {
    lappend word_pins "word_data\[$bit\]"
}

set x [expr {$die_left + ($die_width - $word_pitch * ([llength $word_pins] - 1)) / 2}]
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
