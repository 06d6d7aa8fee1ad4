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

# Partition registers behind the pin, from the slow view
set view [open $::env(ECO_PART_VIEW)]
set text [read $view]
close $view
set core_pin [string range $text [string first {pin("core_clk")} $text] end]
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $core_pin -> shortest
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $core_pin -> longest
set middle [expr {($shortest + $longest) / 2.0}]

set pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rdg_part"} {
        lappend pins "[$inst getName]/core_clk"
    }
}

proc eco_top_median {} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "rdg_part"} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set latest [tcl::mathfunc::max {*}[lmap pin $pins {eco_arrival $pin}]]
set median [eco_top_median]
set target [expr {max($latest, $median - $middle)}]
utl::info FLW 980 [format "Partition pins latest %.3f ns, top registers' median %.3f ns, registers %.3f to %.3f ns behind the pin" \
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
utl::info FLW 982 [format "Top registers' median %.3f ns, partition registers %.3f to %.3f ns" \
    [eco_top_median] [expr {$target + $shortest}] [expr {$target + $longest}]]
global_connect
