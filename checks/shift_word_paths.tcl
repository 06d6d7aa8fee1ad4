# ----------------------------------------------------------------------------
# shift_word_paths.tcl: no timing check behind the word bus in shift mode
# ----------------------------------------------------------------------------
# The partition's timing views are written in functional mode, so the top
# reads a hold arc on every word bus pin in shift mode too. The top's shift
# constraints cut those hold checks. This check is their proof: on the
# partition's final netlist, with the given constraints, every path from a
# word bus port must end at a scan flop's D pin with its scan enable held at 1,
# where the value is not captured. With the functional constraints (the
# failing case) the word capture flops capture it.

set check_label shift_word_paths
source [file join [file dirname [info script]] judge.tcl]

set netlist $env(SHIFT_PART_NETLIST)
set sdc     $env(SHIFT_SDC)
foreach file [list $netlist $sdc] {
    judge [file isfile $file] "input $file"
}
if {$failures} {
    finish
}

set stdcell $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram    $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $stdcell/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
read_verilog $netlist
link_design rdg_part
read_sdc $sdc

# ----------------------------------------------------------------------------
# Paths from each word bus port
# ----------------------------------------------------------------------------
set ports [get_ports {word_data[*] word_valid word_sof}]
judge [expr {[llength $ports] >= 3}] "word bus ports found: [llength $ports]"

# Every path that starts at a port, constrained or not, ends at a timing check
# or an output. Each must end at the D pin of a scan flop whose scan enable is
# held at 1 in this mode, so that the flop takes SI and the port's value is
# never captured.
set paths    0
set captured 0
foreach port $ports {
    set name [get_full_name $port]
    foreach path [find_timing_paths -from $port -path_delay min_max -unconstrained \
                      -group_path_count 1000 -endpoint_path_count 1] {
        incr paths
        set end   [get_property $path endpoint]
        set cell  [get_cells -of_objects $end]
        set pin   [get_property $end lib_pin_name]
        set scan  [get_pins -quiet "[get_full_name $cell]/SCE"]
        if {$pin eq "D" && [llength $scan] == 1 && [sta::pin_sim_logic_value $scan] eq "1"} {
            continue
        }
        if {$captured < 10} {
            puts "note: $name is captured at [get_full_name $end]"
        }
        incr captured
    }
}
judge [expr {$paths > 0}] "paths from the word bus found: $paths"
judge [expr {$captured == 0}] "word bus paths to a pin that captures in this mode: $captured"

finish
