// ----------------------------------------------------------------------------
// rdg_part_broken_chain.v: partition netlist with one chain cut
// ----------------------------------------------------------------------------
// Two scan flops per chain. The second flop of chain 3 takes a constant on
// SCD, so that chain delivers zeros instead of its pattern.
module rdg_part (core_clk, core_rst_n, desc_valid, line_abort, line_busy, line_end,
    line_group_up, line_lap_error, line_overrun, line_parity_error, line_shot, line_start,
    row_beat, row_last, row_ready, row_valid, scan_en, scan_mode, word_clk, word_rst_n,
    word_sof, word_valid, desc_data, desc_elem, line_rows, row_data, row_depth, row_err,
    scan_in, scan_out, word_data);
 input core_clk;
 input core_rst_n;
 input desc_valid;
 input line_abort;
 output line_busy;
 input line_end;
 output line_group_up;
 output line_lap_error;
 output line_overrun;
 output line_parity_error;
 output line_shot;
 input line_start;
 output row_beat;
 output row_last;
 input row_ready;
 output row_valid;
 input scan_en;
 input scan_mode;
 input word_clk;
 input word_rst_n;
 input word_sof;
 input word_valid;
 input [63:0] desc_data;
 input [3:0] desc_elem;
 input [11:0] line_rows;
 output [111:0] row_data;
 output [10:0] row_depth;
 output [7:0] row_err;
 input [4:0] scan_in;
 output [4:0] scan_out;
 input [111:0] word_data;
 wire [4:0] link;
 wire zero;

 sg13g2_tielo tie (.L_LO(zero));

 sg13g2_sdfrbpq_1 chain0_first (.CLK(word_clk), .D(zero), .RESET_B(word_rst_n), .SCD(scan_in[0]),
    .SCE(scan_en), .Q(link[0]));
 sg13g2_sdfrbpq_1 chain0_second (.CLK(word_clk), .D(zero), .RESET_B(word_rst_n), .SCD(link[0]),
    .SCE(scan_en), .Q(scan_out[0]));

 sg13g2_sdfrbpq_1 chain1_first (.CLK(core_clk), .D(zero), .RESET_B(core_rst_n), .SCD(scan_in[1]),
    .SCE(scan_en), .Q(link[1]));
 sg13g2_sdfrbpq_1 chain1_second (.CLK(core_clk), .D(zero), .RESET_B(core_rst_n), .SCD(link[1]),
    .SCE(scan_en), .Q(scan_out[1]));

 sg13g2_sdfrbpq_1 chain2_first (.CLK(core_clk), .D(zero), .RESET_B(core_rst_n), .SCD(scan_in[2]),
    .SCE(scan_en), .Q(link[2]));
 sg13g2_sdfrbpq_1 chain2_second (.CLK(core_clk), .D(zero), .RESET_B(core_rst_n), .SCD(link[2]),
    .SCE(scan_en), .Q(scan_out[2]));

 sg13g2_sdfrbpq_1 chain3_first (.CLK(core_clk), .D(zero), .RESET_B(core_rst_n), .SCD(scan_in[3]),
    .SCE(scan_en), .Q(link[3]));
 sg13g2_sdfrbpq_1 chain3_second (.CLK(core_clk), .D(zero), .RESET_B(core_rst_n), .SCD(zero),
    .SCE(scan_en), .Q(scan_out[3]));

 sg13g2_sdfrbpq_1 chain4_first (.CLK(core_clk), .D(zero), .RESET_B(core_rst_n), .SCD(scan_in[4]),
    .SCE(scan_en), .Q(link[4]));
 sg13g2_sdfrbpq_1 chain4_second (.CLK(core_clk), .D(zero), .RESET_B(core_rst_n), .SCD(link[4]),
    .SCE(scan_en), .Q(scan_out[4]));

 assign line_busy = zero;
 assign line_group_up = zero;
 assign line_lap_error = zero;
 assign line_overrun = zero;
 assign line_parity_error = zero;
 assign line_shot = zero;
 assign row_beat = zero;
 assign row_last = zero;
 assign row_valid = zero;
 assign row_data = {112{zero}};
 assign row_depth = {11{zero}};
 assign row_err = {8{zero}};
endmodule
