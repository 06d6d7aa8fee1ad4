# ----------------------------------------------------------------------------
# flow.sdc: top constraints for implementation
# ----------------------------------------------------------------------------

source constraints/rdg_top_func.sdc

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The flow times the chains too, so that hold repair covers the SI paths. The
# scan ports get zero delay at the functional period, which is stricter than
# the 16 ns in a 40 ns shift cycle that shift mode allows them.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]

# Chain 5N is the word chain of partition N, chain 24 the ring chain, and
# every other chain is in the core domain
set chain_clocks {}
for {set chain 0} {$chain < 25} {incr chain} {
    if {$chain == 24} {
        dict set chain_clocks $chain ring_clk
    } elseif {$chain < 20 && $chain % 5 == 0} {
        dict set chain_clocks $chain g[expr {$chain / 5}]_word_clk
    } else {
        dict set chain_clocks $chain core_clk
    }
}

set scan_clocks [lsort -unique [dict values $chain_clocks]]
set add_delay   {}
foreach clock $scan_clocks {
    set edge($clock) [at_mean_arrival $clock]
    set_input_delay {*}$edge($clock) 0.0 {*}$add_delay [get_ports scan_en]
    set add_delay -add_delay
}

# scan_en carries one delay for each chain clock, and only the copy of the
# endpoint's own clock is a real path. The asynchronous pairings are cut. Its
# setup is bounded like that of scan_in in the functional constraints, since it
# changes only at the end of a shift cycle and fans out to every scan flop of
# all five blocks.
set_max_delay 24.0 -ignore_clock_latency -from [get_ports scan_en]
foreach launch $scan_clocks {
    foreach capture $scan_clocks {
        if {$launch ne $capture} {
            set_false_path -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
        }
    }
}

dict for {chain clock} $chain_clocks {
    set_input_delay  {*}$edge($clock) 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$edge($clock) 0.0 [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------
# Shift mode times core_rst_n from the core edge, so its removal at the reset
# synchronizer is repaired here too
unset_path_exceptions -hold -from [get_ports core_rst_n]
set_input_delay {*}$edge(core_clk) -min 0.0 [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# Word bus in shift mode
# ----------------------------------------------------------------------------
# In shift mode the tester may drive each group's word bus 0 ns after the
# group clock edge at the port (constraints/rdg_top_shift.sdc). The top delays
# each word clock by about 1.2 ns ahead of its partition, whose view keeps a
# hold check on the bus at its pin, so the bus needs delay between the ports
# and the partition. The functional minimum of 3.0 ns hides that, so the flow
# repairs hold against the shift mode's minimum of 0 from the first stage.
# Setup keeps the functional 5.5 ns.
foreach group {0 1 2 3} {
    set_input_delay -clock g${group}_word_clk -min 0.0 \
        [get_ports "g${group}_word_data\[*\] g${group}_word_valid g${group}_word_sof"]
}
