# ----------------------------------------------------------------------------
# read_timing.tcl: Liberty, SDC and SPEF views read back in OpenSTA
# ----------------------------------------------------------------------------

set level  $env(VIEWS_LEVEL)
set mode   $env(VIEWS_MODE)
set corner $env(VIEWS_CORNER)

set check_label "read_timing $level $mode $corner"
set checks [file join [file dirname [file normalize [info script]]] .. checks]
source $checks/judge.tcl
source $checks/sta_items.tcl

# An error or any warning fails a read, since OpenSTA only warns of a name
# that matches nothing
proc judge_read {what command} {
    sta::redirect_string_begin
    set ok [expr {![catch {uplevel #0 $command} message]}]
    set text [string trim [sta::redirect_string_end]]
    set warnings [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
    judge [expr {$ok && ![llength $warnings]}] \
        "$what read[expr {$ok ? "" : " with error: $message"}], [llength $warnings] warnings"
    foreach warning [lrange $warnings 0 9] {
        puts "note: $warning"
    }
    return [expr {$ok && ![llength $warnings]}]
}

proc first_few {names} {
    expr {[llength $names] ? " ([join [lrange $names 0 2] {, }])" : ""}
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set view    $env(VIEWS_VIEW)
set netlist $env(VIEWS_NETLIST)
set spef    $env(VIEWS_SPEF)
set sdc     $env(VIEWS_SDC)

# Blocks inside the level enter by their own hand-off timing views
set blocks [expr {[info exists env(VIEWS_BLOCKS)] ? $env(VIEWS_BLOCKS) : {}}]

foreach file [concat $env(VIEWS_LIBS) $blocks [list $view $netlist $spef $sdc]] {
    judge [file isfile $file] "input $file"
}
if {$failures} {
    finish
}

# ----------------------------------------------------------------------------
# The level's own timing view
# ----------------------------------------------------------------------------
set library ${level}_$corner
if {![judge_read [file tail $view] [list read_liberty $view]]} {
    finish
}
set cell [get_lib_cells -quiet $library/$level]
judge [expr {[llength $cell] == 1}] "[file tail $view]: library $library holds cell $level"
if {$failures} {
    finish
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
foreach library_file $env(VIEWS_LIBS) {
    read_liberty $library_file
}
foreach block $blocks {
    judge_read [file tail $block] [list read_liberty $block]
}
if {![judge_read [file tail $netlist] [list read_verilog $netlist]]
    || ![judge_read "$level linked, [file tail $netlist]" [list link_design $level]]} {
    finish
}

# Every port of the netlist is a pin of the view, in the same direction, and
# the view has no other pin but the supplies
set ports    [get_ports *]
set missing  {}
set turned   {}
foreach port $ports {
    set name [get_name $port]
    set pin  [get_lib_pins -quiet $library/$level/$name]
    if {$pin eq ""} {
        lappend missing $name
    } elseif {[get_property $pin direction] ne [get_property $port direction]} {
        lappend turned $name
    }
}
set extra {}
foreach pin [get_lib_pins $library/$level/*] {
    set name [get_name $pin]
    if {$name in $env(VIEWS_SUPPLIES)
        || [llength [get_lib_pins -quiet "$library/$level/$name\[*\]"]]
        || [llength [get_ports -quiet $name]]} {
        continue
    }
    lappend extra $name
}
judge [expr {![llength $missing] && ![llength $turned] && ![llength $extra]}] \
    "view pins against [llength $ports] netlist ports: [llength $missing] missing[first_few $missing],\
     [llength $turned] in another direction[first_few $turned], [llength $extra] extra[first_few $extra]"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {[judge_read [file tail $spef] [list read_spef $spef]]} {
    judge_annotation
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
judge_read [file tail $sdc] [list read_sdc $sdc]

# Clock, case analysis and asynchronous ports carry no port delay by design,
# and the scan outputs in the functional mode only a bound, so missing port
# delays and unconstrained endpoints are listed, not judged
with_output_to_variable setup { check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks }
set setup [string trim $setup]
judge [expr {$setup eq ""}] "check_setup clean[expr {$setup eq "" ? "" : ": [lindex [split $setup \n] 0]"}]"

with_output_to_variable open_ends { check_setup -verbose -unconstrained_endpoints }
set open_ends [lrange [split [string trim $open_ends] \n] 1 end]
puts "note: [llength $open_ends] unconstrained endpoints [join [lmap end [lrange $open_ends 0 4] {string trim $end}] " "]"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Recovery, removal and clock gating checks count, as in sign-off
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
judge [expr {[llength $clocks] > 0}] "[llength $clocks] clocks in $mode: $clocks"
foreach clock $clocks {
    puts [format "note: %-12s period %.3f ns" $clock [get_property [get_clocks $clock] period]]
}

foreach item [worst_slacks $clocks] {
    lassign $item clock check slack endpoint
    if {$slack eq ""} {
        puts [format "note: %-12s %-5s no constrained path" $clock $check]
    } else {
        puts [format "note: %-12s %-5s worst slack %8.3f ns at %s" $clock $check $slack $endpoint]
    }
}
puts [format "note: %-12s %-5s worst slack %8.3f ns" all setup [worst_slack -max]]
puts [format "note: %-12s %-5s worst slack %8.3f ns" all hold [worst_slack -min]]

finish
