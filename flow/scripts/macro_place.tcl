# ----------------------------------------------------------------------------
# macro_place.tcl: ring banks in a west column on the south edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Ring banks by name, bank 0 lowest
set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        lappend names [$inst getName]
    }
}
if {[llength $names] != 4} {
    utl::error FLW 920 "Expected four ring banks, found [llength $names]"
}
set names [lsort -dictionary $names]

# ----------------------------------------------------------------------------
# Column
# ----------------------------------------------------------------------------
# The column starts at the south edge. A band of rows under bank 0 drew word
# logic there, and each of its nets to a pin channel was routed over a bank.
set halo    10.0
set channel 60.0

set core        [$block getCoreArea]
set left        [ord::dbu_to_microns [$core xMin]]
set bottom      [ord::dbu_to_microns [$core yMin]]
set bank_height [ord::dbu_to_microns [[[$block findInst [lindex $names 0]] getMaster] getHeight]]

set y [expr {$bottom + $halo}]
foreach {lower upper} $names {
    place_macro -macro_name $lower -location [list $left $y] -orientation MX
    set y [expr {$y + $bank_height + 2 * $halo + $channel}]
    place_macro -macro_name $upper -location [list $left $y] -orientation R0
    set y [expr {$y + $bank_height + 2 * $halo}]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
foreach name $names {
    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    utl::info FLW 921 [format "%s at %.2f %.2f %s" $name \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}

cut_rows -halo_width_x $halo -halo_width_y $halo
