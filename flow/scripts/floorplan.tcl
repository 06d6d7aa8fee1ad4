# ----------------------------------------------------------------------------
# floorplan.tcl: scan flops and partition outline from cell area
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_replace.tcl]

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------
# Tie fanout is repaired after this hook with one tie per load, and ties.tcl
# later lets up to eight nearby pins share one, so each tie is counted once
# for every eight pins that it holds
set block      [ord::get_db_block]
set ties       [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getName] in $ties} {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
        set area [expr {$area * max(1, $loads) / 8.0}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# FLOORPLAN_UTILIZATION is that of the finished layout, so the cell area is
# first grown by FLOORPLAN_GROWTH, the measured growth from here to the signed
# off database (clock trees, repairs, diodes). Height over width; the core is
# snapped to whole sites and rows.
set growth      $::env(FLOORPLAN_GROWTH)
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect      $::env(FLOORPLAN_ASPECT)
set margin      $::env(CORE_MARGIN)

foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
        break
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set core_area   [expr {($cell_area * $growth + $macro_area) / $utilization}]
set core_width  [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_width * $aspect / $row_height)}]

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA)  [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

utl::info FLW 910 [format "Cells %.0f um2, grown %.0f um2, macros %.0f um2, core %.2f x %.2f um at %.0f%%" \
    $cell_area [expr {$cell_area * $growth}] $macro_area $core_width $core_height [expr {100 * $utilization}]]
