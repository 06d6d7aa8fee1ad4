# ----------------------------------------------------------------------------
# rdg_part_func.sdc: partition constraints, functional mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period  8.333 [get_ports core_clk]
create_clock -name word_clk -period 12.500 [get_ports word_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.40 [get_clocks word_clk]
set_clock_uncertainty -hold  0.05 [get_clocks word_clk]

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
# Word bus
# ----------------------------------------------------------------------------
# Source-synchronous with word_clk, so the delays count from the clock's edge
# at its pin and the word tree latency is seen by hold
set word_inputs [get_ports {word_data[*] word_valid word_sof}]

set_input_delay -clock word_clk -max 5.5 $word_inputs
set_input_delay -clock word_clk -min 3.0 $word_inputs

# ----------------------------------------------------------------------------
# Core interface
# ----------------------------------------------------------------------------
# core_rst_n comes from the top's reset synchronizer, so it is timed as a core
# input and its recovery is checked at the local reset pipeline
set core_inputs  [get_ports -filter "direction == input"  {desc_* line_* row_* core_rst_n}]
set core_outputs [get_ports -filter "direction == output" {line_* row_*}]
set core_edge    [at_mean_arrival core_clk]

set_input_delay  {*}$core_edge -max 5.0 $core_inputs
set_input_delay  {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 6.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# ----------------------------------------------------------------------------
# Word reset
# ----------------------------------------------------------------------------
# The word reset is asynchronous and reaches only its reset synchronizer.
# Bound its wire to well under a word period and drop the hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports word_rst_n]
set_false_path -hold -from [get_ports word_rst_n]

# ----------------------------------------------------------------------------
# Scan chain ports
# ----------------------------------------------------------------------------
# The chains move only in shift mode, which gives these ports 16 ns each way.
# Here they are bounded by the rest of that 40 ns shift cycle instead.
set_max_delay 24.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 24.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Word and core crossings
# ----------------------------------------------------------------------------
# Gray write pointer, group status and shot request cross to the core through
# synchronizers, and the held shot base is read once the request is seen.
# Bound them below one core period so that pointer bits and the held base
# settle within one sampling cycle. Hold has no meaning between these clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks word_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks word_clk] -to [get_clocks core_clk]

# The shot acknowledge crosses back through a synchronizer in the word domain.
# Same bound and reason as above.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks word_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks word_clk]
