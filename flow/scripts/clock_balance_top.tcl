# ----------------------------------------------------------------------------
# clock_balance_top.tcl: top registers balanced to the partitions' registers
# ----------------------------------------------------------------------------

# The tree builder's macro tree reaches the inner partitions' clock pins about
# 0.4 ns before the outer ones, and it sets the top's registers 0.8 ns ahead of
# the partitions' shortest internal latency. Both are evened out here with
# buffers on the tree, before timing repair, at the slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ORFS sources hooks inside a proc, so the tolerance is global
set block        [ord::get_db_block]
set buffer       sg13g2_buf_16
set ::clock_step 0.03

proc arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# One cell at a time ahead of the pin, until it is within a step of target: a
# delay gate while more than 0.7 ns is missing, then buffers. Each delay gate
# is followed at once by a buffer, so that the pin keeps a sharp edge and the
# arrival is read with it: a buffer added only at the end sharpened the edge
# and left a word clock pin 0.23 ns short (top run 08). Each cell lands 4 um
# along from the last, so that no link of the chain is left without a wire
# for extraction.
proc delay_pin {block buffer pin target} {
    set added 0
    while {[arrival $pin] < $target - $::clock_step && $added < 40} {
        set missing [expr {$target - [arrival $pin]}]
        if {$missing > 0.7} {
            insert_before $block sg13g2_dlygate4sd3_1 $pin $added
            incr added
        }
        insert_before $block $buffer $pin $added
        incr added
    }
    utl::info FLW 971 [format "%s: %d cells, arrival %.3f ns, target %.3f ns" \
        $pin $added [arrival $pin] $target]
}

proc insert_before {block cell pin offset} {
    set box [[$block findITerm $pin] getBBox]
    set x   [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y   [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list [expr {$x + 4.0 * $offset}] $y] \
        -buffer_name clock_balance_buf -net_name clock_balance_net
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The macro tree ends in long wires, which gave up to 0.9 ns of slew at a
# partition's clock pin and lengthened a bank's clock-to-output. Each macro
# clock pin above 0.15 ns at the slow corner gets a buffer beside it.
set pins       {}
set macro_pins {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        rdg_part {
            lappend pins "[$inst getName]/core_clk"
            lappend macro_pins "[$inst getName]/core_clk" "[$inst getName]/word_clk"
        }
        RM_IHPSG13_1P_512x64_c2_bm_bist {
            lappend macro_pins "[$inst getName]/A_CLK"
        }
    }
}
foreach pin $macro_pins {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > 0.15} {
        set box [[$block findITerm $pin] getBBox]
        insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
            -buffer_name clock_pin_buf -net_name clock_pin_net
        estimate_parasitics -placement
        utl::info FLW 970 [format "%s: slew %.3f ns, now %.3f ns" $pin $slew [get_property [get_pins $pin] slew_max]]
    }
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
set latest [tcl::mathfunc::max {*}[lmap pin $pins {arrival $pin}]]
foreach pin $pins {
    delay_pin $block $buffer $pin $latest
}

# ----------------------------------------------------------------------------
# Top registers
# ----------------------------------------------------------------------------
# The partitions' registers sit between the view's shortest and longest clock
# tree paths behind their pin, read here from the slow view
source [file join [file dirname [info script]] clock_view.tcl]
foreach lib $::env(SLOW_LIB_FILES) {
    if {[string match *rdg_part* $lib]} {
        set view $lib
    }
}
lassign [view_tree_latency $view core_clk] shortest longest
set centre [expr {$latest + ($shortest + $longest) / 2.0}]

# The register tree hangs below the tree builder's own delay chain, whose
# first buffer takes the extra delay in front of it
set median [top_register_median]
set shortfall [expr {$centre - $median}]
utl::info FLW 972 [format "Top registers: median %.3f ns, partition registers %.3f to %.3f ns" \
    $median [expr {$latest + $shortest}] [expr {$latest + $longest}]]

set chain_head "delaybuf_0_core_clk/A"
if {[$block findITerm $chain_head] eq "NULL"} {
    utl::warn FLW 973 "No delay chain at the register tree root, top registers left as built"
} elseif {$shortfall > $::clock_step} {
    delay_pin $block $buffer $chain_head [expr {[arrival $chain_head] + $shortfall}]
}

# ----------------------------------------------------------------------------
# Word clock pins
# ----------------------------------------------------------------------------
# Every word sink is to lie between about 2.0 and 2.5 ns of insertion
# (WORD_SINK_WINDOW, from design review DR-11). The partition's word tree is
# short, since its word logic sits under its pins, so each word clock is
# delayed ahead of its partition's pin until the tree's centre meets the
# window's centre.
lassign [view_tree_latency $view word_clk] word_shortest word_longest
lassign $::env(WORD_SINK_WINDOW) window_low window_high
set word_target [expr {($window_low + $window_high - $word_shortest - $word_longest) / 2.0}]
utl::info FLW 975 [format "Word tree %.3f to %.3f ns behind the pin, pin target %.3f ns" \
    $word_shortest $word_longest $word_target]
foreach pin $pins {
    delay_pin $block $buffer [string map {core_clk word_clk} $pin] $word_target
}

# ----------------------------------------------------------------------------
# Descriptor banks
# ----------------------------------------------------------------------------
# The macro tree clocks the banks 3 ns before their capture flops, which the
# read path doesn't need and the address path can't afford. Each bank clock is
# moved to half a nanosecond before the top's median register.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        set pin "[$inst getName]/A_CLK"
        delay_pin $block $buffer $pin [expr {$median + $shortfall - 0.5}]
    }
}

# ----------------------------------------------------------------------------
# Clock buffer fanout
# ----------------------------------------------------------------------------
# With trunk buffers 200 um apart, the ring clock's small tree kept one level
# and its root drove 32 leaf buffers, over the fanout limit of 8. The loads of
# any clock buffer past 8 are split into groups of 8, each behind a buffer.
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net   [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set x 0
        set y 0
        foreach load $group {
            set x [expr {$x + [lindex $load 0] / [llength $group]}]
            set y [expr {$y + [lindex $load 1] / [llength $group]}]
        }
        insert_buffer -buffer_cell $buffer -load_pins [lmap load $group {lindex $load 2}] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name clock_split_buf -net_name clock_split_net
    }
    utl::info FLW 974 "[$inst getName]: [llength $loads] loads split into groups of 8"
}
estimate_parasitics -placement

# Cells added here have no supply until the stored rules are applied
global_connect
source [file join [file dirname [info script]] post_cts.tcl]
