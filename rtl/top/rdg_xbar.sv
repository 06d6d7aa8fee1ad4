// ----------------------------------------------------------------------------
// rdg_xbar.sv: row gather and element-to-aperture crossbar
// ----------------------------------------------------------------------------
module rdg_xbar (
  input  logic              core_clk,
  input  logic              core_rst_n,

  input  logic [3:0][111:0] row_data,
  input  logic [3:0][7:0]   row_err,
  input  logic [3:0]        row_beat,
  input  logic [3:0]        row_valid,
  output logic [3:0]        row_ready,

  input  logic              run,
  input  logic [3:0]        part_mask,
  input  logic [5:0]        a0,
  input  logic [3:0]        tag,
  input  logic [10:0]       last_depth,
  input  logic              forced_error,
  output logic              last_issued,

  input  logic              credit,
  output logic              issue,
  output logic              beat_valid,
  output logic [465:0]      beat
);

  localparam int WINDOW_LANES = 48;
  localparam int SHIFT8_LANES = 39;
  localparam int STAGE1_LANES = 35;
  localparam int SHIFT2_LANES = 33;
  localparam int OUTPUT_LANES = 32;

  logic [3:0][223:0]               head_data;
  logic [3:0]                      head_valid;
  logic [3:0]                      head_error;
  logic [3:0]                      pop;

  logic [10:0]                     depth_q;
  logic                            done_q;
  logic                            last;
  logic                            row_error;

  logic [1:0]                      base_part;
  logic [2:0][3:0]                 window_select;
  logic [WINDOW_LANES-1:0][13:0]   window;
  logic [SHIFT8_LANES-1:0][13:0]   shift8;
  logic [STAGE1_LANES-1:0][13:0]   shift4;
  logic [SHIFT2_LANES-1:0][13:0]   shift2;
  logic [OUTPUT_LANES-1:0][13:0]   shift1;

  logic                            stage1_valid_q;
  logic [STAGE1_LANES-1:0][13:0]   stage1_data_q;
  logic [1:0]                      stage1_shift_q;
  logic [10:0]                     stage1_depth_q;
  logic                            stage1_last_q;
  logic [3:0]                      stage1_tag_q;
  logic                            stage1_error_q;

  logic                            stage2_valid_q;
  logic [OUTPUT_LANES-1:0][13:0]   stage2_data_q;
  logic [10:0]                     stage2_depth_q;
  logic                            stage2_last_q;
  logic [3:0]                      stage2_tag_q;
  logic                            stage2_error_q;

  logic                            last_issued_q;

  // --------------------------------------------------------------------------
  // Row gather
  // --------------------------------------------------------------------------

  for (genvar part = 0; part < 4; part++) begin : g_gather
    rdg_gather u_gather (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .enable         (part_mask[part]),
      .row_data       (row_data[part]),
      .row_err        (row_err[part]),
      .row_beat       (row_beat[part]),
      .row_valid      (row_valid[part]),
      .row_ready      (row_ready[part]),
      .pop            (pop[part]),
      .head_valid     (head_valid[part]),
      .head_data      (head_data[part]),
      .head_error     (head_error[part])
    );
  end

  // --------------------------------------------------------------------------
  // Row issue
  // --------------------------------------------------------------------------

  // A line with no active lane issues rows of zeros on its own
  assign issue     = run & ~done_q & credit & (&(~part_mask | head_valid));
  assign pop       = {4{issue}} & part_mask;
  assign last      = (depth_q == last_depth);
  assign row_error = |(part_mask & head_error) | forced_error;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      depth_q <= '0;
      done_q  <= 1'b0;
    end else if (!run) begin
      depth_q <= '0;
      done_q  <= 1'b0;
    end else if (issue) begin
      depth_q <= depth_q + 11'd1;
      done_q  <= last;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_issued_q <= 1'b0;
    end else begin
      last_issued_q <= issue & last;
    end
  end

  assign last_issued = last_issued_q;

  // --------------------------------------------------------------------------
  // Partition window
  // --------------------------------------------------------------------------

  // Aperture lane i is element a0+i, so three partitions from a0[5:4] on
  // cover it; partitions out of the line read as zero.
  assign base_part = a0[5:4];

  always_comb begin
    for (int slice = 0; slice < 3; slice++) begin
      for (int part = 0; part < 4; part++) begin
        window_select[slice][part] = part_mask[part] & (32'(base_part) + slice == part);
      end
    end
  end

  always_comb begin
    window = '0;
    for (int slice = 0; slice < 3; slice++) begin
      for (int part = 0; part < 4; part++) begin
        if (window_select[slice][part]) begin
          window[16*slice +: 16] = head_data[part];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane shifter
  // --------------------------------------------------------------------------

  // Stage 1 shifts by 8 and 4 lanes
  always_comb begin
    for (int lane = 0; lane < SHIFT8_LANES; lane++) begin
      shift8[lane] = a0[3] ? window[lane+8] : window[lane];
    end
    for (int lane = 0; lane < STAGE1_LANES; lane++) begin
      shift4[lane] = a0[2] ? shift8[lane+4] : shift8[lane];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    stage1_data_q  <= shift4;
    stage1_shift_q <= a0[1:0];
    stage1_depth_q <= depth_q;
    stage1_last_q  <= last;
    stage1_tag_q   <= tag;
    stage1_error_q <= row_error;
  end

  // Stage 2 shifts by 2 and 1 lanes
  always_comb begin
    for (int lane = 0; lane < SHIFT2_LANES; lane++) begin
      shift2[lane] = stage1_shift_q[1] ? stage1_data_q[lane+2] : stage1_data_q[lane];
    end
    for (int lane = 0; lane < OUTPUT_LANES; lane++) begin
      shift1[lane] = stage1_shift_q[0] ? shift2[lane+1] : shift2[lane];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    stage2_data_q  <= shift1;
    stage2_depth_q <= stage1_depth_q;
    stage2_last_q  <= stage1_last_q;
    stage2_tag_q   <= stage1_tag_q;
    stage2_error_q <= stage1_error_q;
  end

  // --------------------------------------------------------------------------
  // Output beat
  // --------------------------------------------------------------------------

  assign beat_valid = stage2_valid_q;
  assign beat       = {stage2_error_q,
                       stage2_last_q,
                       (stage2_depth_q == 11'd0),
                       stage2_tag_q,
                       stage2_depth_q,
                       stage2_data_q};

endmodule
