# ----------------------------------------------------------------------------
# antenna_top.tcl: diodes at the partition edges
# ----------------------------------------------------------------------------

# The partition's abstract has no antenna values, so the router can't see the
# gates behind its inputs nor the drain behind its outputs. Each input of a
# partition gets a diode beside its pin, and each gate that a partition drives
# gets one beside it.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
# ORFS sources hooks inside a proc, so the count is global
set ::diode_count 0

proc add_diode {block diode net x y} {
    set inst [odb::dbInst_create $block $diode "partition_antenna_$::diode_count"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr ::diode_count
}

# ----------------------------------------------------------------------------
# Partition inputs and the gates they drive
# ----------------------------------------------------------------------------
set loads 0
foreach part [$block getInsts] {
    if {[[$part getMaster] getName] ne "rdg_part"} {
        continue
    }
    set box    [$part getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$part getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y   [expr {[$pin yMin] > $centre ? [$box yMax] : [$box yMin] - [$diode getHeight]}]
            add_diode $block $diode $net $x $y
            continue
        }
        foreach load [$net getITerms] {
            set gate [$load getInst]
            if {$gate eq $part || ![$load isInputSignal] || [[$gate getMaster] isBlock]} {
                continue
            }
            lassign [$gate getLocation] x y
            add_diode $block $diode $net $x $y
            incr loads
        }
    }
}
utl::info FLW 960 "Partition antenna diodes: $::diode_count, of which $loads beside driven gates"

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------
global_connect
detailed_placement
check_placement -verbose

# Repair margins from here on
source [file join [file dirname [info script]] grt_margins.tcl]
