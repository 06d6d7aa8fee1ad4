# ----------------------------------------------------------------------------
# macro_place_top.tcl: partitions in a row, descriptor banks in the band
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc instances_of {block master} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

set partitions [instances_of $block rdg_part]
set banks      [instances_of $block RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $partitions] != 4 || [llength $banks] != 2} {
    utl::error FLW 940 "Expected four partitions and two descriptor banks"
}

set core    [$block getCoreArea]
set left    [ord::dbu_to_microns [$core xMin]]
set bottom  [ord::dbu_to_microns [$core yMin]]
set channel $::env(PARTITION_CHANNEL)
set stem    $::env(STEM_WIDTH)
set strip   $::env(WORD_STRIP)

set part_master [[$block findInst [lindex $partitions 0]] getMaster]
set part_width  [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each x is rounded down to the row sites, so that no channel comes out wider
# than it is set: place_macro rounded 30 um up to 30.4 um
set site [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set gaps [list $channel $stem $channel 0]
set x    $left
foreach name $partitions gap $gaps {
    place_macro -macro_name $name -location [list $x [expr {$bottom + $strip}]] -orientation R0
    set x [expr {$left + floor(($x + $part_width + $gap - $left) / $site + 1e-6) * $site}]
}

# ----------------------------------------------------------------------------
# Descriptor banks
# ----------------------------------------------------------------------------
# Each bank stands centred over the channel of a partition pair, pins south,
# between the pins of the two partitions under it. The corridor under it
# (BANK_UNDER) carries the outer partition's buses and the bank's own nets to
# the stem: about 450 nets cross it, and at 100 um top run 14's global route
# overflowed there (826 edges on Metal3)
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set under       $::env(BANK_UNDER)
set centres     [list [expr {$left + $part_width + $channel / 2.0}] \
                      [expr {$left + 3 * $part_width + 1.5 * $channel + $stem}]]
foreach name $banks centre $centres {
    place_macro -macro_name $name -orientation R0 \
        -location [list [expr {$centre - $bank_width / 2}] [expr {$bottom + $strip + $part_height + $under}]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
foreach name [concat $partitions $banks] {
    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    utl::info FLW 941 [format "%s at %.2f %.2f" $name \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Half a channel on each side keeps the partition channels free of cells. Two
# rows of the word strip go to the halo, so that cells keep clear of the
# partitions' pins.
cut_rows -halo_width_x [expr {$channel / 2.0}] -halo_width_y 7.56
