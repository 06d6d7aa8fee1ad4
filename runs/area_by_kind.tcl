# ----------------------------------------------------------------------------
# area_by_kind.tcl: standard-cell area by added kind
# ----------------------------------------------------------------------------
# Usage: AREA_RESULTS=build/flow_top/results/ihp-sg13g2/rdg_top/base \
#        AREA_STAGES="2_floorplan 3_place 4_cts 5_1_grt 5_route" \
#        AREA_MASTERS="clock placement" \
#        openroad -no_init -exit runs/area_by_kind.tcl
# AREA_MASTERS, which may be empty, names the kinds whose cells are also
# counted by master. Banks, partitions, taps and fill are left out. A cell's
# kind is read from the instance name that the step which added it gives.

set kinds {
    clkbuf_*            clock
    clkload*            clock
    delaybuf_*          clock
    hold*               hold
    place*              placement
    input*              port
    output*             port
    wire*               repair
    split*              repair
    rebuffer*           repair
    partition_antenna*  diode
    ANTENNA*            diode
    antenna*            diode
}

foreach stage $::env(AREA_STAGES) {
    set db [odb::dbDatabase_create]
    odb::read_db $db $::env(AREA_RESULTS)/$stage.odb
    set block [[$db getChip] getBlock]
    set dbu   [$block getDbUnitsPerMicron]
    set counts  [dict create]
    set areas   [dict create]
    set masters [dict create]

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell   [$master getName]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
            || [string match "*fill*" $cell] || [string match "*decap*" $cell]} {
            continue
        }
        set kind logic
        foreach {pattern name} $kinds {
            if {[string match $pattern [$inst getName]]} {
                set kind $name
                break
            }
        }
        if {$kind eq "logic" && [string match "sg13g2_buf_*" $cell]} {
            set kind synthesis_buffer
        }
        if {![dict exists $areas $kind]} {
            dict set areas $kind 0.0
        }
        dict incr counts $kind
        if {$kind in $::env(AREA_MASTERS)} {
            dict incr masters "$kind $cell"
        }
        dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }

    set total 0.0
    dict for {kind area} $areas {
        set total [expr {$total + $area}]
    }
    puts [format "%-18s %8s %10.0f" $stage total $total]
    foreach kind [lsort [dict keys $areas]] {
        puts [format "  %-16s %8d %10.0f" $kind [dict get $counts $kind] [dict get $areas $kind]]
    }
    foreach key [lsort [dict keys $masters]] {
        lassign $key kind cell
        puts [format "  %-16s %8d  %s" $kind [dict get $masters $key] $cell]
    }
    odb::dbDatabase_destroy $db
}
