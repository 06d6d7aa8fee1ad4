# ----------------------------------------------------------------------------
# eco_word_hold.sdc: shift-mode hold on the word bus, for the top's last
# repair round on the routed database (flow/scripts/eco.tcl, ECO_EXTRA_SDC)
# ----------------------------------------------------------------------------
# In shift mode the tester may drive each group's word bus 0 ns after the
# group clock edge at the top's port (constraints/rdg_top_shift.sdc, the
# shift budget of 0 to 16 ns). The top delays each word clock by about 1.2 ns
# ahead of its partition (clock_balance_top.tcl), and the partition's view keeps
# a hold check on the bus at its pin, so the bus needs delay between the ports
# and the partition. The flow's functional constraints give the bus a minimum
# of 3.0 ns and so leave it alone. This sets the shift-mode minimum, which is
# the smaller, for hold repair; setup keeps the functional 5.5 ns.
foreach group {0 1 2 3} {
    set_input_delay -clock g${group}_word_clk -min 0.0 \
        [get_ports "g${group}_word_data\[*\] g${group}_word_valid g${group}_word_sof"]
}
