# ----------------------------------------------------------------------------
# rdg_part_shift.sdc: partition constraints, scan shift mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 40.000 [get_ports core_clk]
create_clock -name word_clk -period 40.000 [get_ports word_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.40 [get_clocks word_clk]
set_clock_uncertainty -hold  0.05 [get_clocks word_clk]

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
# Word domain ports
# ----------------------------------------------------------------------------
set word_inputs  [get_ports {word_rst_n scan_in[0]}]
set word_outputs [get_ports {scan_out[0]}]
set word_edge    [at_mean_arrival word_clk]

# The top drives the word bus straight from its ports, with delays that count
# from the clock at this partition's word_clk pin, so the bus is timed from
# the pin here
set word_bus [get_ports {word_data[*] word_valid word_sof}]
set_input_delay -clock word_clk -max 16.0 $word_bus
set_input_delay -clock word_clk -min  0.0 $word_bus

set_input_delay  {*}$word_edge -max 16.0 $word_inputs
set_input_delay  {*}$word_edge -min  0.0 $word_inputs
set_output_delay {*}$word_edge -max 16.0 $word_outputs
set_output_delay {*}$word_edge -min  0.0 $word_outputs

# ----------------------------------------------------------------------------
# Core domain ports
# ----------------------------------------------------------------------------
set core_inputs  [concat [get_ports -filter "direction == input" {desc_* line_* row_* core_rst_n}] \
                         [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]]
set core_outputs [concat [get_ports -filter "direction == output" {line_* row_*}] \
                         [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]]
set core_edge    [at_mean_arrival core_clk]

set_input_delay  {*}$core_edge -max 16.0 $core_inputs
set_input_delay  {*}$core_edge -min  0.0 $core_inputs
set_output_delay {*}$core_edge -max 16.0 $core_outputs
set_output_delay {*}$core_edge -min  0.0 $core_outputs

# ----------------------------------------------------------------------------
# Word and core crossings
# ----------------------------------------------------------------------------
# Every chain stays in one domain, so the only paths between the clocks are the
# functional crossings, still present through the synchronizers' first stages.
# They keep the functional bound and have no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks word_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks word_clk] -to [get_clocks core_clk]

# Shot acknowledge back into the word domain, bounded and cut for hold as above
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks word_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks word_clk]
