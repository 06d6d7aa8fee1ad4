# ----------------------------------------------------------------------------
# clock_report.tcl: register and bank clock latencies of a tree
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The port budgets count from the built tree, as after post_cts.tcl
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
source $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Registers by clock
# ----------------------------------------------------------------------------
set latencies [::clock_arrival::latencies]
dict for {clock pins} $latencies {
    set low  1.0
    set high 0.0
    dict for {pin corners} $pins {
        set latency [dict get $corners slow]
        set low  [expr {min($low, $latency)}]
        set high [expr {max($high, $latency)}]
    }
    utl::info FLW 970 [format "%s: %d sinks, latency %.3f to %.3f ns, skew %.3f ns" \
        $clock [dict size $pins] [expr {$low * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
}

# ----------------------------------------------------------------------------
# Bank clocks
# ----------------------------------------------------------------------------
# B_CLK is judged against the earliest capture flop of its bank's read data
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set earliest 1.0
    foreach iterm [$inst getITerms] {
        if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                set found [::clock_arrival::at_vertex [lindex [[sta::find_pin "[[$load getInst] getName]/CLK"] vertices] 0] rise]
                dict for {clock corners} $found {
                    set earliest [expr {min($earliest, [dict get $corners slow])}]
                }
            }
        }
    }
    foreach port {A_CLK B_CLK} {
        set found [::clock_arrival::at_vertex [lindex [[sta::find_pin "[$inst getName]/$port"] vertices] 0] rise]
        dict for {clock corners} $found {
            set latency [dict get $corners slow]
            utl::info FLW 971 [format "%s/%s: %s latency %.2f ns, earliest capture flop %.2f ns" \
                [$inst getName] $port $clock [expr {$latency * 1e9}] [expr {$earliest * 1e9}]]
        }
    }
}
