# ----------------------------------------------------------------------------
# targets.tcl: outline, channel and flat clock tree targets
# ----------------------------------------------------------------------------

set check_label targets
source [file join [file dirname [info script]] judge.tcl]

set inputs [list $env(TARGETS_PART_ODB) $env(TARGETS_TOP_ODB) $env(TARGETS_PART_VIEW) $env(TARGETS_TOP_SDC)]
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

# The outline is fixed at placement, and the clock tree and hold repair add
# their cells afterwards, so the finished partition may sit a few points above
# the 52% that sized it
judge [expr {$utilization >= 47.0 && $utilization <= 57.0}] \
    [format "partition utilization %.1f%% of %.3f mm2 (target 52%% within 5 points)" $utilization [expr {$core_area / 1e6}]]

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

# ----------------------------------------------------------------------------
# Timing of the top
# ----------------------------------------------------------------------------
# The libraries that the flow and sign-off read: the platform's, whose cells
# are an older revision than the kit's own
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $platform/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $env(TARGETS_PART_VIEW)

set ::clock_tree_built 1
read_sdc $env(TARGETS_TOP_SDC)
set_propagated_clock [all_clocks]

# The tree targets are nominal figures, so the OCV derate of the timing
# checks is taken off here
set_timing_derate -early 1.0
set_timing_derate -late  1.0

set spef [expr {[info exists env(TARGETS_TOP_SPEF)] ? $env(TARGETS_TOP_SPEF) : ""}]
set extracted [expr {$spef ne "" && [file isfile $spef]}]
if {$extracted} {
    read_spef $spef
} else {
    source $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    puts "note: no SPEF for the top; clock wires are estimated from placement, so the"
    puts "note: insertion and skew below are no sign-off figure"
}
judge $extracted "top parasitics extracted ($spef)"

# ----------------------------------------------------------------------------
# Partition latency from its timing view
# ----------------------------------------------------------------------------
# The view's min_clock_tree_path and max_clock_tree_path arcs on each clock pin
# hold the earliest and latest rising arrival over the partition's registers,
# measured from its own port when the view was written. Flat insertion of a
# partition register is the top's arrival at the partition pin plus that.
set written [expr {[file mtime $env(TARGETS_PART_VIEW)] >= [file mtime $env(TARGETS_PART_ODB)]}]
judge $written "partition view written after the partition database it stands for"

set view [open $env(TARGETS_PART_VIEW)]
set text [read $view]
close $view

proc view_latency {text pin} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        return {}
    }
    set group [string range $text $start [expr {$start + 1500}]]
    set found {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}]
        if {![regexp $pattern $group -> value]} {
            return {}
        }
        lappend found $value
    }
    return $found
}

set internal {}
foreach pin {core_clk word_clk} {
    set latency [view_latency $text $pin]
    judge [expr {[llength $latency] == 2}] "partition view gives $pin latency [join $latency { to }] ns"
    if {[llength $latency] != 2} {
        finish
    }
    dict set internal $pin $latency
}

# ----------------------------------------------------------------------------
# Flat insertion and skew
# ----------------------------------------------------------------------------
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        return ""
    }
    return $value
}

# Earliest and latest rising arrival over a clock's flops in the top, and over
# every partition's flops through its clock pin
proc flat_range {clock part_pin} {
    global internal
    set earliest  ""
    set latest    ""
    set flops     0
    set missing   0
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell eq "rdg_part" || [string match RM_* $cell]} {
            continue
        }
        set time [arrival $pin]
        if {$time eq ""} {
            incr missing
            continue
        }
        incr flops
        set earliest [expr {$earliest eq "" ? $time : min($earliest, $time)}]
        set latest   [expr {$latest eq "" ? $time : max($latest, $time)}]
    }
    set parts 0
    foreach part [get_cells -filter "ref_name == rdg_part" *] {
        set pin [get_pins [get_full_name $part]/$part_pin]
        if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock] < 0} {
            continue
        }
        set time [arrival $pin]
        if {$time eq ""} {
            incr missing
            continue
        }
        incr parts
        lassign [dict get $internal $part_pin] inner_min inner_max
        set first    [expr {$time + $inner_min}]
        set last     [expr {$time + $inner_max}]
        set earliest [expr {$earliest eq "" ? $first : min($earliest, $first)}]
        set latest   [expr {$latest eq "" ? $last : max($latest, $last)}]
    }
    return [list $earliest $latest $flops $parts $missing]
}

# Clock, partition pin, insertion limit, skew limit and the sink window
set trees {
    core_clk    core_clk 5.1 0.6 {}
    g0_word_clk word_clk 4.6 0.5 {2.0 2.5}
    g1_word_clk word_clk 4.6 0.5 {2.0 2.5}
    g2_word_clk word_clk 4.6 0.5 {2.0 2.5}
    g3_word_clk word_clk 4.6 0.5 {2.0 2.5}
}

foreach {clock part_pin insertion skew window} $trees {
    lassign [flat_range $clock $part_pin] earliest latest flops parts missing
    set reached [expr {$earliest ne "" && $missing == 0}]
    judge $reached "$clock reaches $flops top flops and $parts partitions, $missing sinks without arrival"
    if {!$reached} {
        continue
    }
    judge [expr {$latest <= $insertion}] \
        [format "%-12s insertion %.3f ns (target at most %.1f)" $clock $latest $insertion]
    judge [expr {$latest - $earliest <= $skew}] \
        [format "%-12s skew %.3f ns, sinks %.3f to %.3f (target at most %.1f)" $clock \
            [expr {$latest - $earliest}] $earliest $latest $skew]
    if {[llength $window]} {
        lassign $window low high
        judge [expr {$earliest >= $low && $latest <= $high}] \
            [format "%-12s every sink between %.3f and %.3f ns (target %.1f to %.1f)" $clock $earliest $latest $low $high]
    }
}

finish
