// ----------------------------------------------------------------------------
// scan_shift_part_tb.sv: scan shift bench of the partition netlist
// ----------------------------------------------------------------------------
`timescale 1ns/10ps

module scan_shift_part_tb;

  // Clock 0 is core_clk, clock 1 word_clk
  localparam bit [19:0] CHAIN_CLOCK = {4'd0, 4'd0, 4'd0, 4'd0, 4'd1};

  logic [1:0] clocks;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  scan_shift_chains #(
    .CHAINS      (5),
    .CLOCKS      (2),
    .CHAIN_CLOCK (CHAIN_CLOCK)
  ) u_chains (
    .clocks   (clocks),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Resets stay released, which scan_mode passes straight to every flop
  rdg_part dut (
    .core_clk          (clocks[0]),
    .core_rst_n        (1'b1),
    .word_clk          (clocks[1]),
    .word_rst_n        (1'b1),
    .word_data         ('0),
    .word_valid        (1'b0),
    .word_sof          (1'b0),
    .scan_en           (1'b1),
    .scan_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .desc_data         ('0),
    .desc_elem         ('0),
    .desc_valid        (1'b0),
    .line_start        (1'b0),
    .line_rows         ('0),
    .line_abort        (1'b0),
    .line_end          (1'b0),
    .line_group_up     (),
    .line_shot         (),
    .line_busy         (),
    .line_overrun      (),
    .line_parity_error (),
    .line_lap_error    (),
    .row_data          (),
    .row_err           (),
    .row_beat          (),
    .row_depth         (),
    .row_last          (),
    .row_valid         (),
    .row_ready         (1'b0)
  );

endmodule
