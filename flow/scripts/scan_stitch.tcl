# ----------------------------------------------------------------------------
# scan_stitch.tcl: stitch scan chains by placed location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_sdfrb*" [[$inst getMaster] getName]]} {
        continue
    }
    set clocks [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]
    if {[llength $clocks] != 1} {
        utl::error FLW 930 "[$inst getName] is clocked by [llength $clocks] clocks"
    }
    dict lappend flops [get_name $clocks] $inst
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Serpentine over horizontal bands, so that each link runs to a neighbour
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

set band [ord::microns_to_dbu 40.0]

# SCAN_CHAINS names the chains of each clock, which share its flops evenly
set chains {}
dict for {clock numbers} $::env(SCAN_CHAINS) {
    if {![dict exists $flops $clock]} {
        utl::error FLW 932 "No scan flops on $clock"
    }
    set ordered [serpentine [dict get $flops $clock] $band]
    set length  [expr {([llength $ordered] + [llength $numbers] - 1) / [llength $numbers]}]
    foreach chain $numbers {
        dict set chains $chain [lrange $ordered 0 [expr {$length - 1}]]
        set ordered [lrange $ordered $length end]
    }
}
if {[dict size $flops] != [llength [dict keys $::env(SCAN_CHAINS)]]} {
    utl::error FLW 933 "Scan flops on [dict keys $flops], chains for [dict keys $::env(SCAN_CHAINS)]"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {[set net [$bterm getNet]] eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set q [$inst findITerm Q]
    if {[set net [$q getNet]] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}

# The RTL ties scan_out low; the tie and any buffer behind it go once unloaded
proc drop_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        set next "NULL"
        if {$driver ne "" && [regexp {^sg13g2_(tielo|tiehi|buf_\d+)$} [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            if {$input ne "NULL"} {
                set next [$input getNet]
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain insts} $chains {
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $insts {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst]
        puts $report "$chain [$inst getName]"
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port connect $previous
    drop_unloaded $tied

    utl::info FLW 931 "Scan chain $chain: [llength $insts] flops"
}
close $report
