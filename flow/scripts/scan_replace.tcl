# ----------------------------------------------------------------------------
# scan_replace.tcl: swap flops for their scan twins
# ----------------------------------------------------------------------------

# OpenROAD's scan_replace crashes on IHP once the grid exists, so the swap is
# done here in odb, before the floorplan and grid are built.

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]

set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_en has no net"
}

# ----------------------------------------------------------------------------
# Flops kept plain
# ----------------------------------------------------------------------------
# A synchronizer stage that feeds another stage must stay a plain flop-to-flop
# path, and the core reset pipeline would reset its block during shift.
proc wrapper_of {name} {
    string range $name 0 [expr {[string last . $name] - 1}]
}

proc feeds_next_stage {inst} {
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        return 0
    }
    set own [wrapper_of [$inst getName]]
    foreach load [[$q getNet] getITerms] {
        set other [$load getInst]
        if {$other ne $inst && [[$load getMTerm] getName] eq "D"
            && [wrapper_of [$other getName]] eq $own} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set kept     {}
set replaced 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }
    if {[string match "*pipe_q*" $name]
        || ([string match "*sync_q*" $name] && [feeds_next_stage $inst])} {
        lappend kept $name
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    odb::dbInst_destroy $inst

    dict for {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr replaced
}

utl::info FLW 902 "Scan flops: $replaced replaced, [llength $kept] kept plain"
foreach name [lsort $kept] {
    utl::info FLW 903 "  plain: $name"
}
