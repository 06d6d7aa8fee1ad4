# ----------------------------------------------------------------------------
# rdg_top_func.sdc: top constraints, functional mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set groups {0 1 2 3}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period  8.333 [get_ports core_clk]
create_clock -name ring_clk -period 40.000 [get_ports ring_clk]
foreach group $groups {
    create_clock -name g${group}_word_clk -period 12.500 [get_ports g${group}_word_clk]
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
# Scan muxes select D and the reset wrappers use their synchronizers
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Word buses
# ----------------------------------------------------------------------------
# Each bus is source-synchronous with its own forwarded clock, so its delays
# count from that clock's edge at the pin
foreach group $groups {
    set word_inputs [get_ports "g${group}_word_data\[*\] g${group}_word_valid g${group}_word_sof"]
    set_input_delay -clock g${group}_word_clk -max 5.5 $word_inputs
    set_input_delay -clock g${group}_word_clk -min 3.0 $word_inputs
}

# ----------------------------------------------------------------------------
# Output stream
# ----------------------------------------------------------------------------
set core_edge [at_mean_arrival core_clk]

set_output_delay {*}$core_edge -max 3.75 [get_ports {bf_data[*] bf_valid}]
set_output_delay {*}$core_edge -min 0.00 [get_ports {bf_data[*] bf_valid}]
set_input_delay  {*}$core_edge -max 4.20 [get_ports bf_ready]
set_input_delay  {*}$core_edge -min 0.00 [get_ports bf_ready]

# ----------------------------------------------------------------------------
# Register ring
# ----------------------------------------------------------------------------
set ring_edge    [at_mean_arrival ring_clk]
set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid ring_in_first}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_out_first}]

set_input_delay  {*}$ring_edge -max 16.0 $ring_inputs
set_input_delay  {*}$ring_edge -min  0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 16.0 $ring_outputs
set_output_delay {*}$ring_edge -min  0.0 $ring_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Every reset port is asynchronous and reaches only reset synchronizers (the
# word resets those inside the partitions). Bound the wires to well under the
# core period and drop their hold checks.
set reset_ports [get_ports {core_rst_n ring_rst_n g*_word_rst_n}]
set_max_delay 6.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Scan chain ports
# ----------------------------------------------------------------------------
# The chains move only in shift mode, which gives these ports 16 ns each way.
# Here they are bounded by the rest of that 40 ns shift cycle instead.
set_max_delay 24.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 24.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Ring and core crossings
# ----------------------------------------------------------------------------
# Requests and responses cross as four-phase handshakes with held command,
# address and data. Bound them below one core period so that the held words
# settle before the synchronized request or acknowledge is seen. Hold has no
# meaning between these clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Responses and acknowledges back to the ring, bounded and cut for hold as above
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
