# ----------------------------------------------------------------------------
# floorplan_top.tcl: scan flops and top outline from the partitions
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_replace.tcl]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Four partitions side by side under the north band, with a channel inside
# each west and east pair and the output stem between the pairs. A strip of
# rows under the partitions holds the word port buffers at their pins.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rdg_part"} {
        set partition [$inst getMaster]
        break
    }
}
set part_width  [ord::dbu_to_microns [$partition getWidth]]
set part_height [ord::dbu_to_microns [$partition getHeight]]

set margin  $::env(CORE_MARGIN)
set channel $::env(PARTITION_CHANNEL)
set stem    $::env(STEM_WIDTH)
set band    $::env(BAND_HEIGHT)
set strip   $::env(WORD_STRIP)

foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
        break
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Whole sites and rows, with one site to spare for each macro's snap to the grid
set core_width  [expr {$site_width * (ceil((4 * $part_width + 2 * $channel + $stem) / $site_width) + 4)}]
set core_height [expr {$row_height * ceil(($strip + $part_height + $band) / $row_height)}]

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA)  [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

utl::info FLW 911 [format "Partition %.2f x %.2f um, core %.2f x %.2f um" \
    $part_width $part_height $core_width $core_height]
