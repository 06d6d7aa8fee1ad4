# ----------------------------------------------------------------------------
# rdg_top_shift.sdc: top constraints, scan shift mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set groups {0 1 2 3}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 40.000 [get_ports core_clk]
create_clock -name ring_clk -period 40.000 [get_ports ring_clk]
foreach group $groups {
    create_clock -name g${group}_word_clk -period 40.000 [get_ports g${group}_word_clk]
}

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 1.00 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]
set_clock_uncertainty -setup 0.40 [get_clocks g*_word_clk]
set_clock_uncertainty -hold  0.05 [get_clocks g*_word_clk]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Every scan flop takes SI, the reset wrappers pass their ports through and the
# banks are disabled
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Word domains
# ----------------------------------------------------------------------------
# Partition N shifts its word chain through scan_in and scan_out bit 5N. The
# tester may change the word bus and the chain's input 0 ns after the group
# clock at the pin, so these count from the pin, as in the functional mode,
# and not from the partitions' word registers that a flat netlist shows.
foreach group $groups {
    set chain       [expr {5 * $group}]
    set word_edge   [at_mean_arrival g${group}_word_clk]
    set word_inputs [get_ports "g${group}_word_data\[*\] g${group}_word_valid g${group}_word_sof
                                scan_in\[$chain\]"]

    set_input_delay  -clock g${group}_word_clk -max 16.0 $word_inputs
    set_input_delay  -clock g${group}_word_clk -min  0.0 $word_inputs
    set_input_delay  {*}$word_edge -max 16.0 [get_ports g${group}_word_rst_n]
    set_input_delay  {*}$word_edge -min  0.0 [get_ports g${group}_word_rst_n]
    set_output_delay {*}$word_edge -max 16.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$word_edge -min  0.0 [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Core domain
# ----------------------------------------------------------------------------
# Chains 5N+1 to 5N+4 of each partition and the top's own chains 20 to 23
set core_chains {}
foreach group $groups {
    lappend core_chains {*}[lmap bit {1 2 3 4} {expr {5 * $group + $bit}}]
}
lappend core_chains 20 21 22 23

set core_edge    [at_mean_arrival core_clk]
set core_inputs  [get_ports [concat bf_ready core_rst_n [lmap bit $core_chains {string cat "scan_in\[" $bit "\]"}]]]
set core_outputs [get_ports [concat {bf_data[*]} bf_valid [lmap bit $core_chains {string cat "scan_out\[" $bit "\]"}]]]

set_input_delay  {*}$core_edge -max 16.0 $core_inputs
set_input_delay  {*}$core_edge -min  0.0 $core_inputs
set_output_delay {*}$core_edge -max 16.0 $core_outputs
set_output_delay {*}$core_edge -min  0.0 $core_outputs

# ----------------------------------------------------------------------------
# Ring domain
# ----------------------------------------------------------------------------
set ring_edge    [at_mean_arrival ring_clk]
set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid ring_in_first ring_rst_n scan_in[24]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_out_first scan_out[24]}]

set_input_delay  {*}$ring_edge -max 16.0 $ring_inputs
set_input_delay  {*}$ring_edge -min  0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 16.0 $ring_outputs
set_output_delay {*}$ring_edge -min  0.0 $ring_outputs

# ----------------------------------------------------------------------------
# Ring and core crossings
# ----------------------------------------------------------------------------
# Every chain stays in one domain, so the only paths between the clocks are the
# functional handshakes, still present through the synchronizers' first stages.
# They keep the functional bound and have no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Responses and acknowledges back to the ring, bounded and cut for hold as above
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
