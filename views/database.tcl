# ----------------------------------------------------------------------------
# database.tcl: netlist and outline facts of a signed-off database
# ----------------------------------------------------------------------------

read_db $env(VIEWS_ODB)

# Fill and taps carry no logic. Antenna diodes stay, since the parasitics
# name their pins.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller] || [string match "ENDCAP*" [$master getType]] || [$master getType] eq "CORE_WELLTAP"} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $env(VIEWS_NETLIST)

# Outline and pins, for the layout read-back
set block  [ord::get_db_block]
set die    [$block getDieArea]
set facts  [open $env(VIEWS_FACTS) w]
puts $facts [format "design %s" [$block getName]]
puts $facts [format "die %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $facts [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [$bterm getSigType] \
                [$bterm getIoType] [[$box getTechLayer] getName] \
                [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
}
close $facts
