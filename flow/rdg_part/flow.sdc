# ----------------------------------------------------------------------------
# flow.sdc: partition constraints for implementation
# ----------------------------------------------------------------------------

source constraints/rdg_part_func.sdc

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

set scan_core_edge [at_mean_arrival core_clk]
set scan_word_edge [at_mean_arrival word_clk]

set_input_delay  {*}$scan_core_edge 0.0 [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay  {*}$scan_word_edge 0.0 [get_ports {scan_in[0]}]
set_input_delay  {*}$scan_word_edge 0.0 -add_delay [get_ports scan_en]
set_output_delay {*}$scan_core_edge 0.0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$scan_word_edge 0.0 [get_ports {scan_out[0]}]

# ----------------------------------------------------------------------------
# Word bus in shift mode
# ----------------------------------------------------------------------------
# In shift mode the top drives the word bus from its ports, with delays that
# count from the clock at the partition's word_clk pin, so the bus must hold
# from the pin for the whole word tree. The functional budget of 3.0 ns hides
# that, so the flow repairs hold against a minimum delay of 0 from the pin.
set_input_delay -clock word_clk -min 0.0 [get_ports {word_data[*] word_valid word_sof}]

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# The library allows 2.5 ns, and repair_design left weak gates at up to 2 ns
# on nets of 200 to 470 um, which the routed extraction then made the worst
# paths (99 buf_8 went in beside them on the routed database of partition run
# 17). The flow repairs slew to 1.0 ns instead; sign-off keeps the library's.
set_max_transition 1.0 [current_design]
