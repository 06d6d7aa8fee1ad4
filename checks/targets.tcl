# ----------------------------------------------------------------------------
# targets.tcl: partition outline, utilization and top channels
# ----------------------------------------------------------------------------

set check_label targets
source [file join [file dirname [info script]] judge.tcl]

set inputs [list $env(TARGETS_PART_ODB) $env(TARGETS_TOP_ODB)]
foreach file $inputs {
    judge [file isfile $file] "input $file"
}
if {$failures} {
    finish
}

# Fill, taps and antenna diodes hold no logic
proc physical_only {master} {
    expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL ENDCAP CORE_SPACER}}
}

# ----------------------------------------------------------------------------
# Partition outline and utilization
# ----------------------------------------------------------------------------
# The partition is read into a database of its own, so that the top's stays
# the one that timing sees
set part_db    [odb::dbDatabase_create]
odb::read_db $part_db $env(TARGETS_PART_ODB)
set part_block [[$part_db getChip] getBlock]
set microns    [expr {double([[$part_db getTech] getDbUnitsPerMicron])}]

set die    [$part_block getDieArea]
set width  [expr {[$die dx] / $microns}]
set height [expr {[$die dy] / $microns}]
set aspect [expr {$height / $width}]

# The outline steps by rows and sites and carries the core margin on both
# sides, which moves the ratio by about 0.01; 0.05 still reads as 1:1.7
judge [expr {abs($aspect - 1.7) <= 0.05}] \
    [format "partition outline %.1f x %.1f um, 1:%.3f (target 1:1.7 within 0.05)" $width $height $aspect]

set core      [$part_block getCoreArea]
set core_area [expr {[$core dx] / $microns * [$core dy] / $microns}]
set used      0.0
foreach inst [$part_block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
        set used [expr {$used + [$master getWidth] / $microns * [$master getHeight] / $microns}]
    }
}
set utilization [expr {100.0 * $used / $core_area}]

# Every placed cell but fill, banks, taps and diodes included, over the core
# of the signed-off database
judge [expr {$utilization >= 50.0 && $utilization <= 54.0}] \
    [format "partition utilization %.1f%% of %.3f mm2 (target 52%% within 2 points)" $utilization [expr {$core_area / 1e6}]]

# ----------------------------------------------------------------------------
# Top channels
# ----------------------------------------------------------------------------
read_db $env(TARGETS_TOP_ODB)

# A test case may edit the top in memory; the database is never written
if {[info exists env(TARGETS_EDIT)] && $env(TARGETS_EDIT) ne ""} {
    source $env(TARGETS_EDIT)
}

set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rdg_part"} {
        lappend partitions $inst
    }
}
judge [expr {[llength $partitions] == 4}] "[llength $partitions] partitions placed in the top (target 4)"

proc um {value} {
    ord::dbu_to_microns $value
}

# Cells that stand in the gap between two partitions
proc cells_between {block x0 x1 y0 y1} {
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$inst isPlaced] || [$master isBlock] || [physical_only $master]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr count
        }
    }
    return $count
}

# Neighbours side by side: a gap between two partitions that share rows and
# have no third one between them. A gap without cells is a plain channel.
set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
for {set i 0} {$i < [llength $ordered] - 1} {incr i} {
    set west [lindex $ordered $i]
    set east [lindex $ordered [expr {$i + 1}]]
    set a    [$west getBBox]
    set b    [$east getBBox]
    set y0   [expr {max([$a yMin], [$b yMin])}]
    set y1   [expr {min([$a yMax], [$b yMax])}]
    if {$y1 <= $y0} {
        continue
    }
    set gap   [um [expr {[$b xMin] - [$a xMax]}]]
    set cells [cells_between $block [$a xMax] [$b xMin] $y0 $y1]
    set pair  "[$west getName] to [$east getName]"
    if {$cells == 0} {
        judge [expr {$gap <= 30.0}] [format "channel %s %.1f um, plain (target at most 30 um)" $pair $gap]
    } else {
        judge 1 [format "channel %s %.1f um holds %d cells, so it is no plain channel" $pair $gap $cells]
    }
}

finish
