# ----------------------------------------------------------------------------
# gen_pin_maps.tcl: outline and pin map tables of a routed level
# ----------------------------------------------------------------------------

foreach name {PIN_MAP_ODB PIN_MAP_RUN PIN_MAP_RST} {
    if {![info exists env($name)] || $env($name) eq ""} {
        utl::error FLW 980 "$name is not set"
    }
}
if {![file isfile $env(PIN_MAP_ODB)]} {
    utl::error FLW 981 "No database $env(PIN_MAP_ODB)"
}
read_db $env(PIN_MAP_ODB)

set block  [ord::get_db_block]
set level  [$block getName]
set run    $env(PIN_MAP_RUN)
set database "[file tail [file dirname $env(PIN_MAP_ODB)]]/[file tail $env(PIN_MAP_ODB)]"

proc um {value} {
    ord::dbu_to_microns $value
}

# Simple table, columns as wide as their widest entry
proc table {header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {$row eq {}} {
            lappend lines $rule
            continue
        }
        lappend lines [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
    }
    lappend lines $rule
    return [join $lines \n]
}

# ----------------------------------------------------------------------------
# Outline and macros
# ----------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]

set outline_rows [list \
    [list die  [format %.2f [um [$die dx]]]  [format %.2f [um [$die dy]]]  [format "%.2f, %.2f" [um [$die xMin]] [um [$die yMin]]]  "" ""] \
    [list core [format %.2f [um [$core dx]]] [format %.2f [um [$core dy]]] [format "%.2f, %.2f" [um [$core xMin]] [um [$core yMin]]] "" ""]]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [um [$box yMin]] [um [$box xMin]] [list [string map {\\ {}} [$inst getName]] \
            [format %.2f [um [$box getDX]]] [format %.2f [um [$box getDY]]] \
            [format "%.2f, %.2f" [um [$box xMin]] [um [$box yMin]]] [$inst getOrient] [[$inst getMaster] getName]]]
    }
}
foreach entry [lsort -real -index 1 [lsort -real -index 0 $macros]] {
    lappend outline_rows [lindex $entry 2]
}

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------
# A port belongs to the interface named by its first word (word_data to
# word_), and to the die edge nearest its pin
set signals  {}
set supplies {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        utl::error FLW 982 "$name has no pin"
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x     [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y     [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {[$bterm getSigType] in {POWER GROUND}} {
                dict lappend supplies [list $name $layer] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
                continue
            }
            set gaps [dict create \
                west  [expr {$x - [um [$die xMin]]}] east  [expr {[um [$die xMax]] - $x}] \
                south [expr {$y - [um [$die yMin]]}] north [expr {[um [$die yMax]] - $y}]]
            set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
            set along [expr {$edge in {north south} ? $x : $y}]
            if {![regexp {^([^_]+_)} $name -> interface]} {
                set interface $name
            }
            dict lappend signals [list $interface $edge] [list $along $name $layer]
        }
    }
}
if {![dict size $signals]} {
    utl::error FLW 983 "$level has no signal pins"
}

# Order: every bus of the interface counts up west to east (south to north
# on a side edge), counts down, or neither
set edge_rank {south 0 north 1 west 2 east 3}
set groups    {}
dict for {key pins} $signals {
    set pins [lsort -real -index 0 $pins]
    lappend groups [list [dict get $edge_rank [lindex $key 1]] [lindex $pins 0 0] $key $pins]
}

set map_rows {}
foreach group [lsort -integer -index 0 [lsort -real -index 1 $groups]] {
    lassign $group rank first key pins
    lassign $key interface edge
    set layers [lsort -unique [lmap pin $pins {lindex $pin 2}]]

    set spacings {}
    set previous {}
    set indices  {}
    foreach pin $pins {
        lassign $pin along name
        if {$previous ne {}} {
            lappend spacings [expr {$along - $previous}]
        }
        set previous $along
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
            dict lappend indices $bus $index
        }
    }

    set rising  1
    set falling 1
    dict for {bus sequence} $indices {
        if {$sequence ne [lsort -integer $sequence]} {
            set rising 0
        }
        if {$sequence ne [lsort -integer -decreasing $sequence]} {
            set falling 0
        }
    }
    set low  [expr {$edge in {north south} ? "west" : "south"}]
    set high [expr {$edge in {north south} ? "east" : "north"}]
    if {![dict size $indices]} {
        set order "single bits"
    } elseif {$rising} {
        set order "LSB $low"
    } elseif {$falling} {
        set order "LSB $high"
    } else {
        set order "mixed"
    }

    set pitch "-"
    if {[llength $spacings]} {
        set closest  [tcl::mathfunc::min {*}$spacings]
        set farthest [tcl::mathfunc::max {*}$spacings]
        if {$farthest - $closest < 0.005} {
            set pitch [format %.2f $closest]
        } else {
            set pitch [format "%.2f to %.2f" $closest $farthest]
        }
    }

    lappend map_rows [list "${interface}*" [llength $pins] $edge [join $layers ", "] \
        [format "%.2f to %.2f" [lindex $pins 0 0] [lindex $pins end 0]] $pitch $order]
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
set supply_rows {}
foreach key [lsort [dict keys $supplies]] {
    lassign $key net layer
    set boxes [dict get $supplies $key]
    lassign [lindex $boxes 0] x0 y0 x1 y1
    set upright [expr {$y1 - $y0 > $x1 - $x0}]
    set width   [expr {$upright ? $x1 - $x0 : $y1 - $y0}]
    set centres [lsort -real -unique [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        expr {$upright ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}
    }]]
    # Pitch is the commonest spacing, since the grid may add a strap at an edge
    set counts {}
    for {set i 1} {$i < [llength $centres]} {incr i} {
        dict incr counts [format %.2f [expr {[lindex $centres $i] - [lindex $centres $i-1]}]]
    }
    set pitch "-"
    if {[dict size $counts]} {
        set pitch [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    }
    lappend supply_rows [list $net $layer [expr {$upright ? "north-south" : "east-west"}] [llength $boxes] \
        [llength $centres] [format %.2f $width] $pitch \
        [format "%.2f to %.2f" [lindex $centres 0] [lindex $centres end]]]
}

# ----------------------------------------------------------------------------
# Include file
# ----------------------------------------------------------------------------
# Sentences wrapped at 78 columns, the lead on the first line and its width
# of blanks on the others
proc paragraph {text {lead ""}} {
    set indent [string repeat " " [string length $lead]]
    set lines  {}
    set line   ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 78} {
            lappend lines $line
            set line ""
        }
        if {$line eq ""} {
            set line [expr {[llength $lines] ? $indent : $lead}]$word
        } else {
            append line " $word"
        }
    }
    lappend lines $line
    return [join $lines \n]
}

set out [open $env(PIN_MAP_RST) w]
puts $out [paragraph "Generated by doc/gen_pin_maps.tcl (make pin-maps) from $database of $run.\
    Do not edit: run make pin-maps on the new databases instead." ".. "]
puts $out ""
puts $out [paragraph "The outline of $level in $run is given below, with every macro by its\
    lower left corner (um, from the die origin)."]
puts $out ""
puts $out [table {Shape Width Height "Lower left" Orientation Master} $outline_rows]
puts $out ""
puts $out [paragraph "The signal pins of $level in $run are listed below by interface and\
    edge. Positions run along the edge (x on the north and south edges), and the pitch\
    is the spacing between neighbouring pins of the interface."]
puts $out ""
puts $out [table {Ports Pins Edge Layer "Position (um)" "Pitch (um)" Order} $map_rows]
puts $out ""
puts $out [paragraph "The supply pins of $level in $run are listed below. Position and pitch\
    are those of the strap centres."]
puts $out ""
puts $out [table {Net Layer Direction Shapes Straps "Width (um)" "Pitch (um)" "Position (um)"} $supply_rows]
close $out

utl::info FLW 984 "$level: [llength $map_rows] interfaces, [dict size $supplies] supply layers written to $env(PIN_MAP_RST)"
