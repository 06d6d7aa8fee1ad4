# ----------------------------------------------------------------------------
# fences.tcl: word and read return fences for global placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set halo  10.0

# Registers below a clock port, through buffers and clock gates
proc clock_registers {block port} {
    set nets      [list [[$block findBTerm $port] getNet]]
    set registers {}
    set seen      {}
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [dict exists $seen $inst] || [[$inst getMaster] isBlock]} {
                continue
            }
            dict set seen $inst 1
            foreach output {GCLK X} {
                set pin [$inst findITerm $output]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    lappend nets [$pin getNet]
                }
            }
            if {[$inst findITerm Q] ne "NULL"} {
                lappend registers $inst
            }
        }
    }
    return $registers
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Logic between a bank's input pins and the registers that feed them. Tie
# cells are left out, since each one belongs beside its own pin.
proc input_cone {bank pattern} {
    set nets {}
    foreach iterm [$bank getITerms] {
        if {[regexp $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set cells {}
    set seen  {}
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || [dict exists $seen $inst]} {
                continue
            }
            dict set seen $inst 1
            if {[$inst findITerm Q] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED}} {
                continue
            }
            set inputs {}
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                    lappend inputs [$input getNet]
                }
            }
            if {[llength $inputs]} {
                lappend cells $inst
                lappend nets {*}$inputs
            }
        }
    }
    return $cells
}

proc make_fence {block name insts box} {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    utl::info FLW 960 [format "%s: %d cells, %.0f um2 of cells in %.0f um2" \
        $name [llength $insts] [cell_area $insts] [expr {($x1 - $x0) * ($y1 - $y0)}]]
}

# ----------------------------------------------------------------------------
# Column and channel mouths
# ----------------------------------------------------------------------------
set core       [$block getCoreArea]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_base  [ord::dbu_to_microns [$core yMin]]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [list [ord::dbu_to_microns [[$inst getBBox] yMin]] $inst]
    }
}
set banks [lmap entry [lsort -real -index 0 $banks] {lindex $entry 1}]
set column_right [expr {[ord::dbu_to_microns [[[lindex $banks 0] getBBox] xMax]] + $halo}]

set mouths {}
foreach {lower upper} $banks {
    lappend mouths [expr {([ord::dbu_to_microns [[$lower getBBox] yMax]] + [ord::dbu_to_microns [[$upper getBBox] yMin]]) / 2}]
}

# ----------------------------------------------------------------------------
# Read return beside each channel
# ----------------------------------------------------------------------------
# The capture flops are fixed in the channel. The rest of each pair's read
# return sits at the channel's mouth, so that its nets leave the channel
# eastward and none is drawn north or south over a bank. The logic that
# selects each bank's read address from its four element address generators
# joins the fence too, except the few cells that serve both pairs.
set owners {}
foreach bank $banks {
    foreach inst [input_cone $bank {^B_(ADDR|MEN|REN)}] {
        dict lappend owners $inst [expr {[lsearch $banks $bank] / 2}]
    }
}

set read_width  150.0
set read_height 150.0
set pair 0
foreach mouth $mouths {
    set insts {}
    dict for {inst pairs} $owners {
        if {[lsort -unique $pairs] eq $pair} {
            lappend insts $inst
        }
    }
    foreach inst [$block getInsts] {
        if {[regexp {^g_bank\\\[(\d+)\\\]\.u_read_return\.} [$inst getName] -> bank]
            && $bank / 2 == $pair && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend insts $inst
        }
    }
    set bottom [expr {$mouth - $read_height / 2}]
    make_fence $block read_return_$pair $insts \
        [list $column_right $bottom [expr {$column_right + $read_width}] [expr {$bottom + $read_height}]]
    incr pair
}

# ----------------------------------------------------------------------------
# Word domain
# ----------------------------------------------------------------------------
# Every word register and the write logic in front of the banks go to the
# south end of the east column, east of the read return fences and over the
# word pins. The placer keeps a group inside the bounding box of its region,
# not the region itself, so each fence is one rectangle. A strip along the
# edge stays free for the port buffers, which join no fence. The fence takes
# 2.5 times the area of its cells, so that the rest of the word logic fits.
set word_cells [clock_registers $block word_clk]
foreach bank $banks {
    foreach inst [input_cone $bank {^A_(ADDR|DIN|BM|MEN|WEN|REN)}] {
        if {![dict exists $owners $inst] && $inst ni $word_cells} {
            lappend word_cells $inst
        }
    }
}
set word_left      [expr {$column_right + $read_width}]
set word_bottom    [expr {$core_base + 30.0}]
set word_top       [expr {$word_bottom + 2.5 * [cell_area $word_cells] / ($core_right - $word_left)}]
make_fence $block word_domain $word_cells [list $word_left $word_bottom $core_right $word_top]
