# ----------------------------------------------------------------------------
# flat_timing.tcl: top and partitions timed flat in one mode
# ----------------------------------------------------------------------------

set check_label "flat_timing $env(FLAT_MODE) $env(FLAT_CORNER)"
source [file join [file dirname [info script]] judge.tcl]
source [file join [file dirname [info script]] sta_items.tcl]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set mode         $env(FLAT_MODE)
set corner       $env(FLAT_CORNER)
set top_netlist  $env(FLAT_TOP_NETLIST)
set part_netlist $env(FLAT_PART_NETLIST)
set sdc          $env(FLAT_SDC)

foreach file [list $top_netlist $part_netlist $sdc] {
    judge [file isfile $file] "input $file"
}

# The libraries that sign-off reads: the platform's cells and descriptor
# bank, whose cells are an older revision than the kit's own (the kit's were
# up to 160 ps slower on one 28-stage path), and the kit's ring bank
set libraries {}
set platform  $env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram      $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
    slow_1p08V_125C {
        lappend libraries $platform/sg13g2_stdcell_slow_1p08V_125C.lib \
                          $platform/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                          $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
    }
    fast_1p32V_m40C {
        lappend libraries $platform/sg13g2_stdcell_fast_1p32V_m40C.lib \
                          $platform/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                          $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
    }
    default {
        judge 0 "no libraries for corner $corner"
    }
}
foreach library $libraries {
    judge [file isfile $library] "library $library"
}
if {$failures} {
    finish
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------
foreach library $libraries {
    read_liberty $library
}

# The partition's netlist defines rdg_part, so no timing view of it is read
# and every partition register is timed where it stands
read_verilog $part_netlist
read_verilog $top_netlist
link_design rdg_top

set partitions [lsort [lmap cell [get_cells -filter "ref_name == rdg_part" u_part*] {get_full_name $cell}]]
judge [expr {$partitions eq {u_part0 u_part1 u_part2 u_part3}}] "partitions linked flat: $partitions"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each SPEF path names one corner's file, with {corner} standing for the
# corner's name (slow_1p08V_125C or fast_1p32V_m40C)
set top_spef  [string map [list "{corner}" $corner] [expr {[info exists env(FLAT_TOP_SPEF)] ? $env(FLAT_TOP_SPEF) : ""}]]
set part_spef [string map [list "{corner}" $corner] [expr {[info exists env(FLAT_PART_SPEF)] ? $env(FLAT_PART_SPEF) : ""}]]

set extracted [expr {$top_spef ne "" && [file isfile $top_spef] && $part_spef ne "" && [file isfile $part_spef]}]
if {$extracted} {
    read_spef $top_spef
    foreach partition $partitions {
        read_spef -path $partition $part_spef
    }
} else {
    puts "note: parasitics missing (top '$top_spef', partition '$part_spef'); wires count as zero,"
    puts "note: so the slacks below are no sign-off figure"
}
judge $extracted "extracted parasitics read for the top and all four partitions"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's SDC places its port budgets at the mean register arrival, which
# needs propagated clocks while it is read
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Word and core crossings inside each partition. The top's SDC sees the
# partitions as views and leaves these out, so the partition's own exceptions
# are repeated here for each group's clock: the crossings run through
# synchronizers with a held shot base, bounded below one core period and
# with no hold check.
foreach group {0 1 2 3} {
    set word [get_clocks g${group}_word_clk]
    set core [get_clocks core_clk]
    set_max_delay 8.0 -ignore_clock_latency -from $word -to $core
    set_false_path -hold -from $word -to $core
    set_max_delay 8.0 -ignore_clock_latency -from $core -to $word
    set_false_path -hold -from $core -to $word
}

set sta_recovery_removal_checks_enabled 1

# Those exceptions cover every word and core pair, so the warning that the
# periods share no multiple says nothing here
suppress_msg 1010

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
if {$extracted} {
    judge_annotation
}

# ----------------------------------------------------------------------------
# Worst slack per clock
# ----------------------------------------------------------------------------
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
judge [expr {[llength $clocks] > 0}] "[llength $clocks] clocks in $mode: $clocks"

foreach item [worst_slacks $clocks] {
    lassign $item clock check slack endpoint
    if {$slack eq ""} {
        judge 0 [format "%-12s %-5s no constrained path" $clock $check]
    } else {
        judge [expr {$slack >= 0.0}] [format "%-12s %-5s worst slack %8.3f ns at %s" $clock $check $slack $endpoint]
    }
}

# ----------------------------------------------------------------------------
# Clock trees, flat
# ----------------------------------------------------------------------------
# Insertion and skew of each clock over its sinks in all five blocks, from the
# top's port, where FLAT_TREES is set (the functional mode at the slow
# corner). The sinks are the flops' clock pins. Clock gates are part of the
# tree and are no sinks. The ring and descriptor banks are left out of the
# core figures, since each bank clock is set early on purpose (no later than
# its capture flops), and their range is given as a note. The word banks'
# A_CLK pins lie in the word window and count. The limits are nominal
# figures, so the OCV derate is taken off.
if {[info exists env(FLAT_TREES)] && $env(FLAT_TREES)} {
    set_timing_derate -early 1.0
    set_timing_derate -late  1.0

    # Clock, insertion limit, skew limit, sink window
    set trees {
        core_clk    5.1 0.6 {}
        g0_word_clk 4.6 0.5 {2.0 2.5}
        g1_word_clk 4.6 0.5 {2.0 2.5}
        g2_word_clk 4.6 0.5 {2.0 2.5}
        g3_word_clk 4.6 0.5 {2.0 2.5}
    }
    foreach {clock insertion skew window} $trees {
        set sinks  {}
        set banks  {}
        set blocks [dict create]
        foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
            # A bank's other port pin comes with it, on its own clock
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match *lgcp* $cell] || $clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
                continue
            }
            set time [get_property $pin arrival_max_rise]
            if {$time eq "" || $time in {INF -INF}} {
                judge 0 "$clock: no arrival at [get_full_name $pin]"
                continue
            }
            set block [lindex [split [get_full_name $pin] /] 0]
            set block [expr {[string match u_part* $block] ? $block : "top"}]
            if {[string match RM_* $cell] && $clock eq "core_clk"} {
                lappend banks $time
                continue
            }
            lappend sinks $time
            dict lappend blocks $block $time
        }
        if {![llength $sinks]} {
            judge 0 "$clock: no sinks"
            continue
        }
        dict for {block times} $blocks {
            puts [format "note: %-12s %-7s %5d sinks %.3f to %.3f ns" $clock $block [llength $times] \
                      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        }
        if {[llength $banks]} {
            puts [format "note: %-12s banks   %5d clock pins %.3f to %.3f ns, left out" $clock [llength $banks] \
                      [tcl::mathfunc::min {*}$banks] [tcl::mathfunc::max {*}$banks]]
        }
        set earliest [tcl::mathfunc::min {*}$sinks]
        set latest   [tcl::mathfunc::max {*}$sinks]
        judge [expr {$latest <= $insertion}] \
            [format "%-12s insertion %.3f ns over %d sinks (target at most %.1f)" $clock $latest [llength $sinks] $insertion]
        judge [expr {$latest - $earliest <= $skew}] \
            [format "%-12s skew %.3f ns, sinks %.3f to %.3f (target at most %.1f)" $clock \
                 [expr {$latest - $earliest}] $earliest $latest $skew]
        if {[llength $window]} {
            lassign $window low high
            judge [expr {$earliest >= $low && $latest <= $high}] \
                [format "%-12s every sink between %.3f and %.3f ns (target %.1f to %.1f)" $clock $earliest $latest $low $high]
        }
    }
}

finish
