# ----------------------------------------------------------------------------
# attach_macro_clocks.tcl: macro clock pins onto the register tree
# ----------------------------------------------------------------------------

# Each clock pin that pre_cts.tcl took off gets a buffer of its own at the
# pin, fed from the lowest net above one of its port's registers that lets
# the pin arrive no later than that register. The port's registers are the
# loads of its outputs (the read data capture flops) or, for a port without
# outputs, the start of its input cones. Needs the constraints read.
set block [ord::get_db_block]

# Slow corner latency of a pin, in seconds
proc clock_latency {pin} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $found {
        return [expr {[dict exists $corners slow] ? [dict get $corners slow] : [lindex $corners 1]}]
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc is_register {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock]}
}

proc is_buffer {inst} {
    expr {[$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL" && [$inst findITerm B] eq "NULL"}
}

# A macro clock must never hang below a clock gate
proc ungated {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# Registers behind the port's outputs, through buffers, or else ahead of its
# inputs, through any logic
proc port_registers {inst prefix} {
    set outputs {}
    set inputs  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match "${prefix}*" [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $net
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }

    set registers {}
    set seen      {}
    set ::port_has_outputs [expr {[llength $outputs] > 0}]
    if {$::port_has_outputs} {
        set nets $outputs
        while {[llength $nets]} {
            set net  [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach load [$net getITerms] {
                set other [$load getInst]
                if {![$load isInputSignal] || [dict exists $seen $other]} {
                    continue
                }
                dict set seen $other 1
                if {[is_register $other]} {
                    lappend registers $other
                } elseif {[$other findITerm X] ne "NULL" && [$other findITerm A] eq $load} {
                    lappend nets [[$other findITerm X] getNet]
                }
            }
        }
        return $registers
    }

    set nets $inputs
    while {[llength $nets] && [dict size $seen] < 5000} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach driver [$net getITerms] {
            set other [$driver getInst]
            if {![$driver isOutputSignal] || [dict exists $seen $other]} {
                continue
            }
            dict set seen $other 1
            if {[is_register $other]} {
                lappend registers $other
            } elseif {![[$other getMaster] isBlock]} {
                foreach input [$other getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend nets [$input getNet]
                    }
                }
            }
        }
    }
    return $registers
}

set index 0
foreach entry $::detached_clock_pins {
    lassign $entry inst_name pin_name root_name
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set box   [$iterm getBBox]
    set spot  [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pin   [sta::find_pin "$inst_name/$pin_name"]

    # Registers of the port on ungated leaves, by latency. A read port's pin
    # must arrive no later than its earliest register. A write port aims at
    # the middle of its registers, which keeps it inside the skew window.
    sta::worst_slack_cmd max
    set registers {}
    foreach register [port_registers $inst [string range $pin_name 0 end-3]] {
        set clock_pin [$register findITerm CLK]
        if {![ungated [$clock_pin getNet]]} {
            continue
        }
        set latency [clock_latency [sta::find_pin "[$register getName]/CLK"]]
        if {$latency ne ""} {
            lappend registers [list $latency $clock_pin]
        }
    }
    if {[llength $registers] == 0} {
        utl::error FLW 951 "$inst_name/$pin_name: no ungated register on its port"
    }
    set registers [lsort -real -index 0 $registers]
    if {$::port_has_outputs} {
        lassign [lindex $registers 0] target clock_pin
    } else {
        lassign [lindex $registers [expr {[llength $registers] / 2}]] target clock_pin
    }
    set leaf   [$clock_pin getNet]
    set master [[[driver_of $leaf] getInst] getMaster]

    # A buffer at the pin, fed from the nets above that leaf in turn, until
    # the pin arrives no later than the register
    set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
    set output [odb::dbNet_create $block "macro_clock_$index"]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    $iterm connect $output
    $buffer setLocation {*}$spot
    $buffer setPlacementStatus PLACED

    set net [[[[driver_of $leaf] getInst] findITerm A] getNet]
    while {1} {
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set arrival [clock_latency $pin]
        set driver  [driver_of $net]
        if {($arrival ne "" && $arrival <= $target && [llength [$net getITerms]] <= 9) || $driver eq "NULL"} {
            break
        }
        [$buffer findITerm A] disconnect
        set net [[[$driver getInst] findITerm A] getNet]
    }

    utl::info FLW 952 [format "%s/%s on %s from %s at %.3f ns, register %.3f ns" \
        $inst_name $pin_name [$buffer getName] [$net getName] [expr {$arrival * 1e9}] [expr {$target * 1e9}]]
    incr index
}
global_connect
