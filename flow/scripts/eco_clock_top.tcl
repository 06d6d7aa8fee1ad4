# ----------------------------------------------------------------------------
# eco_clock_top.tcl: core clock balance of the routed top
# ----------------------------------------------------------------------------

# The tree step balances the partitions' core_clk pins and the top's registers
# on placement estimates. Extracted, the release build's pins came 0.29 ns
# apart (1.26 to 1.56 ns), and with each partition's own spread the flat skew
# was 0.86 ns. Here, with sign-off's parasitics read, every pin is brought to
# a common arrival by buffers in front of it, and the top's registers, through
# the head of their tree, to the middle of the partitions' registers, which
# the partition's slow view gives behind its pin. Only delay is added: the
# common arrival is the latest pin's, or later where the top's registers
# need it.
set block [ord::get_db_block]
set step  0.03

proc eco_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# Unlike delay_pin of clock_balance_top.tcl, this makes no estimate after each
# cell, which would replace sign-off's parasitics of the whole layout, and puts
# no buffer after a delay gate: the new nets are a few microns long
proc eco_delay_pin {block pin target step} {
    set added 0
    while {[eco_arrival $pin] < $target - $step && $added < 20} {
        set box [[$block findITerm $pin] getBBox]
        set x   [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y   [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set cell [expr {$target - [eco_arrival $pin] > 0.7 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_16"}]
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list [expr {$x + 4.0 * $added}] $y] \
            -buffer_name eco_clock_buf -net_name eco_clock_net
        incr added
    }
    utl::info FLW 981 [format "%s: %d cells, arrival %.3f ns, target %.3f ns" $pin $added [eco_arrival $pin] $target]
}

# Arrivals are compared without the OCV derate, as the flat check reads them.
# The view's shortest path was written under the early derate and its longest
# under the late one (the view's constraints, views.sdc beside it), so both
# are taken back to nominal. With the late derate on the top's registers and
# not on the view's middle, the build of commit 79b3e2f put the top's
# registers about 0.2 ns ahead of the middle of the partitions' (flat: top
# 3.720 to 4.047 ns, partitions 3.930 to 4.465 ns, skew 0.745 ns).
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set derates {early 1.0 late 1.0}
set stream [open [file join [file dirname $::env(ECO_PART_VIEW)] views.sdc]]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $line -> kind value]} {
        dict set derates $kind $value
    }
}
close $stream

# Partition registers behind the pin, from the slow view
source [file join [file dirname [info script]] clock_view.tcl]
lassign [view_tree_latency $::env(ECO_PART_VIEW) core_clk] shortest longest
set shortest [expr {$shortest / [dict get $derates early]}]
set longest  [expr {$longest / [dict get $derates late]}]
set middle [expr {($shortest + $longest) / 2.0}]

set pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rdg_part"} {
        lappend pins "[$inst getName]/core_clk"
    }
}

set latest [tcl::mathfunc::max {*}[lmap pin $pins {eco_arrival $pin}]]
set median [top_register_median]
set target [expr {max($latest, $median - $middle)}]
utl::info FLW 980 [format "Partition pins latest %.3f ns, top registers' median %.3f ns, registers %.3f to %.3f ns behind the pin, nominal" \
    $latest $median $shortest $longest]

foreach pin $pins {
    eco_delay_pin $block $pin $target $step
}

set shortfall [expr {$target + $middle - $median}]
set head "delaybuf_0_core_clk/A"
if {[$block findITerm $head] eq "NULL"} {
    utl::warn FLW 983 "No delay chain at the register tree root, top registers left as built"
} elseif {$shortfall > $step} {
    eco_delay_pin $block $head [expr {[eco_arrival $head] + $shortfall}] $step
}
utl::info FLW 982 [format "Top registers' median %.3f ns, partition registers %.3f to %.3f ns, nominal" \
    [top_register_median] [expr {$target + $shortest}] [expr {$target + $longest}]]
global_connect
# The constraints set the derate again
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
