// ----------------------------------------------------------------------------
// scan_shift_top_tb.sv: scan shift bench of the top netlist
// ----------------------------------------------------------------------------
`timescale 1ns/10ps

module scan_shift_top_tb;

  // Clock 0 is core_clk, 1 ring_clk, 2 to 5 the word clocks of groups 0 to 3.
  // Partition N holds chain 5N on its word clock and 5N+1 to 5N+4 on core_clk.
  localparam bit [99:0] CHAIN_CLOCK = {
    4'd1, 4'd0, 4'd0, 4'd0, 4'd0,
    4'd0, 4'd0, 4'd0, 4'd0, 4'd5,
    4'd0, 4'd0, 4'd0, 4'd0, 4'd4,
    4'd0, 4'd0, 4'd0, 4'd0, 4'd3,
    4'd0, 4'd0, 4'd0, 4'd0, 4'd2
  };

  logic [5:0]  clocks;
  logic [24:0] scan_in;
  logic [24:0] scan_out;

  scan_shift_chains #(
    .CHAINS      (25),
    .CLOCKS      (6),
    .CHAIN_CLOCK (CHAIN_CLOCK)
  ) u_chains (
    .clocks   (clocks),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Resets stay released, which scan_mode passes straight to every flop
  rdg_top dut (
    .core_clk       (clocks[0]),
    .core_rst_n     (1'b1),
    .g0_word_clk    (clocks[2]),
    .g0_word_rst_n  (1'b1),
    .g0_word_data   ('0),
    .g0_word_valid  (1'b0),
    .g0_word_sof    (1'b0),
    .g1_word_clk    (clocks[3]),
    .g1_word_rst_n  (1'b1),
    .g1_word_data   ('0),
    .g1_word_valid  (1'b0),
    .g1_word_sof    (1'b0),
    .g2_word_clk    (clocks[4]),
    .g2_word_rst_n  (1'b1),
    .g2_word_data   ('0),
    .g2_word_valid  (1'b0),
    .g2_word_sof    (1'b0),
    .g3_word_clk    (clocks[5]),
    .g3_word_rst_n  (1'b1),
    .g3_word_data   ('0),
    .g3_word_valid  (1'b0),
    .g3_word_sof    (1'b0),
    .bf_data        (),
    .bf_valid       (),
    .bf_ready       (1'b0),
    .ring_clk       (clocks[1]),
    .ring_rst_n     (1'b1),
    .ring_in_data   ('0),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .ring_out_first (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
