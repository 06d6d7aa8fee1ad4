// ----------------------------------------------------------------------------
// scan_shift_part_stub.sv: partition stand-in with short known chains
// ----------------------------------------------------------------------------
`timescale 1ns/10ps

// Chain k holds k + 1 flops, so that swapped or crossed chain ports at the
// top show up as wrong lengths
module rdg_part (
  input  logic         word_clk,
  input  logic         word_rst_n,
  input  logic [111:0] word_data,
  input  logic         word_valid,
  input  logic         word_sof,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,
  input  logic [63:0]  desc_data,
  input  logic [3:0]   desc_elem,
  input  logic         desc_valid,
  input  logic         line_start,
  input  logic [11:0]  line_rows,
  input  logic         line_abort,
  input  logic         line_end,
  output logic         line_group_up,
  output logic         line_shot,
  output logic         line_busy,
  output logic         line_overrun,
  output logic         line_parity_error,
  output logic         line_lap_error,
  output logic [111:0] row_data,
  output logic [7:0]   row_err,
  output logic         row_beat,
  output logic [10:0]  row_depth,
  output logic         row_last,
  output logic         row_valid,
  input  logic         row_ready
);

  logic [0:0] word_chain;
  logic [1:0] core_chain1;
  logic [2:0] core_chain2;
  logic [3:0] core_chain3;
  logic [4:0] core_chain4;

  always_ff @(posedge word_clk) begin
    if (scan_en && scan_mode && word_rst_n) begin
      word_chain <= scan_in[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (scan_en && scan_mode && core_rst_n) begin
      core_chain1 <= {core_chain1[0:0], scan_in[1]};
      core_chain2 <= {core_chain2[1:0], scan_in[2]};
      core_chain3 <= {core_chain3[2:0], scan_in[3]};
      core_chain4 <= {core_chain4[3:0], scan_in[4]};
    end
  end

  assign scan_out = {core_chain4[4], core_chain3[3], core_chain2[2], core_chain1[1], word_chain[0]};

  assign line_group_up     = 1'b0;
  assign line_shot         = 1'b0;
  assign line_busy         = 1'b0;
  assign line_overrun      = 1'b0;
  assign line_parity_error = 1'b0;
  assign line_lap_error    = 1'b0;
  assign row_data          = '0;
  assign row_err           = '0;
  assign row_beat          = 1'b0;
  assign row_depth         = '0;
  assign row_last          = 1'b0;
  assign row_valid         = 1'b0;

endmodule
