# ----------------------------------------------------------------------------
# rdg_part_func_missing_port.sdc: hand-off constraints naming a missing port
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 8.3330 [get_ports {core_clk}]
create_clock -name word_clk -period 12.5000 [get_ports {word_clk}]
set_input_delay 5.0000 -clock [get_clocks {core_clk}] -max [get_ports {desc_parity}]
