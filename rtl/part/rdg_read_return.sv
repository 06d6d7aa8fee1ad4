// ----------------------------------------------------------------------------
// rdg_read_return.sv: bank read capture, slot check and select
// ----------------------------------------------------------------------------
module rdg_read_return (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             read_en,
  input  logic [1:0]       winner,
  input  logic [3:0]       read_lap,
  input  logic [3:0]       read_half,
  input  logic [3:0]       read_second_half,
  input  logic [3:0]       read_double,
  input  logic [31:0]      read_data,
  input  logic [3:0]       lap_inject,
  input  logic [3:0]       parity_inject,
  output logic [3:0]       buffer_write,
  output logic [3:0][14:0] buffer_data,
  output logic             parity_fail,
  output logic             lap_fail
);

  // --------------------------------------------------------------------------
  // Request pipeline
  // --------------------------------------------------------------------------

  // Stage 1 runs beside the bank's address latch, stage 2 beside the data capture
  logic       stage1_valid;
  logic [1:0] stage1_slot;
  logic       stage1_lap;
  logic       stage1_half;
  logic       stage1_second_half;
  logic       stage1_double;

  logic       stage2_valid;
  logic [1:0] stage2_slot;
  logic       stage2_lap;
  logic       stage2_half;
  logic       stage2_second_half;
  logic       stage2_double;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= read_en;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_slot        <= winner;
    stage1_lap         <= read_lap[winner];
    stage1_half        <= read_half[winner];
    stage1_second_half <= read_second_half[winner];
    stage1_double      <= read_double[winner];

    stage2_slot        <= stage1_slot;
    stage2_lap         <= stage1_lap;
    stage2_half        <= stage1_half;
    stage2_second_half <= stage1_second_half;
    stage2_double      <= stage1_double;
  end

  // --------------------------------------------------------------------------
  // Data capture
  // --------------------------------------------------------------------------

  // Nothing may sit between B_DOUT and these flops, because the macro leaves
  // about 0.8 ns of the cycle
  logic [31:0] word;

  always_ff @(posedge clk) begin
    word <= read_data;
  end

  // --------------------------------------------------------------------------
  // Slot check and select
  // --------------------------------------------------------------------------

  logic [15:0] first_slot;
  logic [15:0] second_slot;
  logic        parity_flip;
  logic        lap_flip;
  logic        first_parity;
  logic        second_parity;
  logic        first_lap;
  logic        second_lap;
  logic        first_error;
  logic        second_error;
  logic [14:0] first_sample;
  logic [14:0] second_sample;

  assign first_slot    = stage2_half ? word[31:16] : word[15:0];
  assign second_slot   = stage2_second_half ? word[31:16] : word[15:0];
  assign parity_flip   = parity_inject[stage2_slot];
  assign lap_flip      = lap_inject[stage2_slot];

  assign first_parity  = ^first_slot[14:0] ^ parity_flip;
  assign second_parity = ^second_slot[14:0] ^ parity_flip;
  assign first_lap     = first_slot[15] ^ stage2_lap ^ lap_flip;
  assign second_lap    = second_slot[15] ^ stage2_lap ^ lap_flip;
  assign first_error   = first_parity | first_lap;
  assign second_error  = second_parity | second_lap;
  assign first_sample  = {first_error, first_error ? 14'd0 : first_slot[13:0]};
  assign second_sample = {second_error, second_error ? 14'd0 : second_slot[13:0]};

  // Error causes for the status register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_fail <= 1'b0;
      lap_fail    <= 1'b0;
    end else begin
      parity_fail <= stage2_valid & (first_parity | (stage2_double & second_parity));
      lap_fail    <= stage2_valid & (first_lap | (stage2_double & second_lap));
    end
  end

  // --------------------------------------------------------------------------
  // Left-over sample
  // --------------------------------------------------------------------------

  // The second depth of a double read is written one cycle later. An element is
  // never granted on consecutive cycles, so its write port is free then.
  logic        leftover_valid;
  logic [1:0]  leftover_slot;
  logic [14:0] leftover_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leftover_valid <= 1'b0;
    end else begin
      leftover_valid <= stage2_valid & stage2_double;
    end
  end

  always_ff @(posedge clk) begin
    leftover_slot   <= stage2_slot;
    leftover_sample <= second_sample;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic first_hit;
    logic leftover_hit;

    assign first_hit          = stage2_valid & (stage2_slot == 2'(slot));
    assign leftover_hit       = leftover_valid & (leftover_slot == 2'(slot));
    assign buffer_write[slot] = first_hit | leftover_hit;
    assign buffer_data[slot]  = leftover_hit ? leftover_sample : first_sample;
  end

endmodule
