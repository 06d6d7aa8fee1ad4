# ----------------------------------------------------------------------------
# check_floorplan.tcl: placed partition against floorplan and scan targets
# ----------------------------------------------------------------------------

read_db $env(CHECK_ODB)

set block    [ord::get_db_block]
set failures 0

proc judge {ok what} {
    global failures
    if {$ok} {
        puts "pass  $what"
    } else {
        puts "FAIL  $what"
        incr failures
    }
}

proc um {value} {
    ord::dbu_to_microns $value
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
set settings {}
set config [open $env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

foreach {name wanted} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5 FLOORPLAN_UTILIZATION 52} {
    set given [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
    judge [expr {$given eq $wanted}] "$name is $given (target $wanted)"
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set core        [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect      [expr {$core_height / $core_width}]
judge [expr {abs($aspect - 1.7) <= 0.05}] [format "core %.1f x %.1f um, height over width %.3f (target 1.7)" \
    $core_width $core_height $aspect]

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {100 * $used / ($core_width * $core_height)}]
judge [expr {abs($utilization - 52) <= 5}] [format "utilization %.1f%% (target 52%% within 5 points)" $utilization]

# ----------------------------------------------------------------------------
# Ring banks
# ----------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        lappend banks $inst
    }
}
judge [expr {[llength $banks] == 4}] "[llength $banks] ring banks (target 4)"

# Bottom to top: mirrored, upright, mirrored, upright, all flush west
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $banks]
set wanted {MX R0 MX R0}
foreach inst $banks orient $wanted {
    set box  [$inst getBBox]
    set name [$inst getName]
    judge [expr {[$inst getOrient] eq $orient}] "$name is [$inst getOrient] (target $orient, pins into the shared channel)"
    judge [expr {abs([$box xMin] - [$core xMin]) <= [ord::microns_to_dbu 1.0]}] \
        [format "%s west edge at %.2f um (core %.2f)" $name [um [$box xMin]] [um [$core xMin]]]
    judge [expr {[$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
        "$name inside the core"
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name placement is [$inst getPlacementStatus]"
}

# Keep-outs: no row and no cell within 10 um of a bank
set halo [ord::microns_to_dbu 10.0]
proc near {box other halo} {
    expr {[$other xMax] > [$box xMin] - $halo && [$other xMin] < [$box xMax] + $halo
          && [$other yMax] > [$box yMin] - $halo && [$other yMin] < [$box yMax] + $halo}
}
foreach inst $banks {
    set box  [$inst getBBox]
    set rows 0
    foreach row [$block getRows] {
        incr rows [near $box [$row getBBox] [expr {$halo - 1}]]
    }
    judge [expr {$rows == 0}] "[$inst getName] keep-out holds $rows rows"
    set intruders 0
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
            continue
        }
        incr intruders [near $box [$cell getBBox] [expr {$halo - 1}]]
    }
    judge [expr {$intruders == 0}] "[$inst getName] keep-out holds $intruders cells"
}

# Read data captured at the pins: a flop on every B_DOUT, within 40 um
set reach [ord::microns_to_dbu 40.0]
foreach inst $banks {
    set far 0
    set captured 0
    foreach iterm [$inst getITerms] {
        if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] ne "D"} {
                continue
            }
            incr captured
            set flop [[$load getInst] getBBox]
            set distance [expr {abs(([$flop xMin] + [$flop xMax] - [$pin xMin] - [$pin xMax]) / 2)
                                + abs(([$flop yMin] + [$flop yMax] - [$pin yMin] - [$pin yMax]) / 2)}]
            incr far [expr {$distance > $reach}]
        }
    }
    judge [expr {$captured == 32 && $far == 0}] "[$inst getName] read data: $captured capture flops, $far beyond 40 um"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
judge [expr {[llength $unconnected] == 0}] "[llength $unconnected] supply pins unconnected [lrange $unconnected 0 3]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set die   [$block getDieArea]
set third [expr {[$die dx] / 3}]
set south {}
set north {}
set stray {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        judge [expr {[lsort -unique $layers] eq "TopMetal1"}] "$name pins on [lsort -unique $layers] (target TopMetal1)"
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend stray "$name on $layer"
    } elseif {[string match word_* $name]} {
        if {[$box yMin] == [$die yMin]} { lappend south $name } else { lappend stray $name }
    } elseif {[$box yMax] == [$die yMax] && $x >= [$die xMin] + $third && $x <= [$die xMax] - $third} {
        lappend north $name
    } else {
        lappend stray $name
    }
}
judge [expr {[llength $south] == 116}] "[llength $south] word pins on the south edge (target 116)"
judge [expr {[llength $north] > 0}] "[llength $north] core, scan and row pins in the north middle third"
judge [expr {[llength $stray] == 0}] "[llength $stray] pins elsewhere [lrange $stray 0 5]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm ""
        foreach pin {CLK A} {
            if {[set found [$driver findITerm $pin]] ne "NULL"} {
                set iterm $found
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# The next link of a chain: a scan flop or the chain's own output, through
# any buffers that repair has put on the way
proc next_link {net port} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
            return port
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [$iterm getInst]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match "sg13g2_buf*" [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return ""
}

set wanted_clock {word_clk core_clk core_clk core_clk core_clk}
set on_chain     {}
for {set chain 0} {$chain < 5} {incr chain} {
    set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set port   "scan_out\[$chain\]"
    set flops  {}
    set clocks {}
    set link   [next_link $net $port]
    while {$link ni {"" port} && [llength $flops] < 100000} {
        lappend flops  [$link getName]
        lappend clocks [clock_port [$link findITerm CLK]]
        set link [next_link [[$link findITerm Q] getNet] $port]
    }
    set domains [lsort -unique $clocks]
    judge [expr {$link eq "port" && [llength $flops] > 0}] "chain $chain runs from scan_in to scan_out through [llength $flops] flops"
    judge [expr {$domains eq [lindex $wanted_clock $chain]}] "chain $chain clocked by $domains (target [lindex $wanted_clock $chain])"
    set on_chain [concat $on_chain $flops]
}

proc wrapper_of {name} {
    string range $name 0 [expr {[string last . $name] - 1}]
}

# A synchronizer stage whose output feeds another stage must stay plain
set early {}
foreach name $on_chain {
    set inst [$block findInst $name]
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [$load getInst] ne $inst
            && [wrapper_of [[$load getInst] getName]] eq [wrapper_of $name]
            && [string match "*sync_q*" $name]} {
            lappend early $name
        }
    }
}
judge [expr {[llength $early] == 0}] "[llength $early] synchronizer stages that feed another stage on chains [lrange $early 0 3]"

set excluded [lsearch -all -inline -regexp $on_chain {pipe_q}]
judge [expr {[llength $excluded] == 0}] "[llength $excluded] reset pipeline flops on chains"

set plain {}
set loose {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_sdfrb*" $master] && [[$inst findITerm SCD] getNet] eq "NULL"} {
        lappend loose [$inst getName]
    }
    if {[string match "sg13g2_dfrb*" $master]} {
        lappend plain [$inst getName]
    }
}
judge [expr {[llength $loose] == 0}] "[llength $loose] scan flops off every chain"
set unexpected [lsearch -all -inline -not -regexp $plain {sync_q|pipe_q}]
judge [expr {[llength $unexpected] == 0}] "[llength $plain] plain flops, [llength $unexpected] of them neither synchronizer nor reset pipeline"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
