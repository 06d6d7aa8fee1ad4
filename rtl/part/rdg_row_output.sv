// ----------------------------------------------------------------------------
// rdg_row_output.sv: row beats, skid register and row port
// ----------------------------------------------------------------------------
module rdg_row_output (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic              busy,
  input  logic              line_error,
  input  logic [10:0]       last_depth,
  input  logic [15:0]       active,
  input  logic [15:0]       present,
  input  logic [15:0][14:0] head,
  input  logic              row_ready,
  output logic [15:0]       pop,
  output logic              last_taken,
  output logic [10:0]       next_depth,
  output logic              second_beat,
  output logic [4:0]        rows_left_low,
  output logic [4:0]        rows_left_high,
  output logic              skid_valid,
  output logic [111:0]      row_data,
  output logic [7:0]        row_err,
  output logic              row_beat,
  output logic [10:0]       row_depth,
  output logic              row_last,
  output logic              row_valid
);

  // --------------------------------------------------------------------------
  // Beat forming
  // --------------------------------------------------------------------------

  logic         rows_done;
  logic         error_row_q;
  logic         error_row;
  logic         all_present;
  logic         form;
  logic         last_row;
  logic [111:0] beat_data;
  logic [7:0]   beat_err;

  // A row already begun finishes from the buffer, and error rows start at the
  // next row boundary
  assign all_present = &(present | ~active);
  assign error_row   = second_beat ? error_row_q : line_error;
  assign form        = busy & ~rows_done & ~skid_valid & (second_beat | line_error | all_present);
  assign last_row    = next_depth == last_depth;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        lane_active;
    logic [14:0] lane_head;

    assign lane_active = second_beat ? active[lane+8] : active[lane];
    assign lane_head   = second_beat ? head[lane+8] : head[lane];

    assign beat_err[lane]             = error_row | (lane_active & lane_head[14]);
    assign beat_data[14*lane +: 14]   = (error_row | ~lane_active) ? 14'd0 : lane_head[13:0];
    assign pop[lane]                  = form & ~error_row & ~second_beat & active[lane];
    assign pop[lane+8]                = form & ~error_row & second_beat & active[lane+8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_done   <= 1'b0;
      second_beat <= 1'b0;
      error_row_q <= 1'b0;
      next_depth  <= '0;
    end else if (start) begin
      rows_done   <= 1'b0;
      second_beat <= 1'b0;
      error_row_q <= 1'b0;
      next_depth  <= '0;
    end else if (form) begin
      second_beat <= ~second_beat;

      if (~second_beat) begin
        error_row_q <= line_error;
      end else begin
        next_depth <= next_depth + 11'd1;
        rows_done  <= last_row;
      end
    end
  end

  // Rows each half still has to leave, held at 16 once past 15. Elements 0 to 7
  // have already left the row whose beat 1 is pending.
  logic [10:0] rows_left;
  logic [10:0] rows_left_first;

  assign rows_left       = last_depth - next_depth;
  assign rows_left_first = rows_left - {10'd0, second_beat};
  assign rows_left_high  = (rows_left[10:4] != 7'd0) ? 5'd16 : {1'b0, rows_left[3:0]};
  assign rows_left_low   = (rows_left_first[10:4] != 7'd0) ? 5'd16 : {1'b0, rows_left_first[3:0]};

  // --------------------------------------------------------------------------
  // Skid register
  // --------------------------------------------------------------------------

  // row_ready reaches only the gates of the port and skid registers. A beat is
  // formed only into an empty skid, so the forming logic never sees row_ready.
  logic         out_free;
  logic [111:0] skid_data;
  logic [7:0]   skid_err;
  logic         skid_beat;
  logic [10:0]  skid_depth;
  logic         skid_last;

  assign out_free = ~row_valid | row_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (form) begin
      skid_valid <= 1'b1;
    end
  end

  logic skid_gclk;

  rdg_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (~out_free & form),
    .scan_en (scan_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_data  <= beat_data;
    skid_err   <= beat_err;
    skid_beat  <= second_beat;
    skid_depth <= next_depth;
    skid_last  <= last_row;
  end

  // --------------------------------------------------------------------------
  // Row port
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (out_free) begin
      row_valid <= skid_valid | form;
    end
  end

  // Gating the port register keeps row_ready off the data multiplexers
  logic port_gclk;

  rdg_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (out_free & (skid_valid | form)),
    .scan_en (scan_en),
    .gclk    (port_gclk)
  );

  always_ff @(posedge port_gclk or negedge rst_n) begin
    if (!rst_n) begin
      row_data  <= '0;
      row_err   <= '0;
      row_beat  <= 1'b0;
      row_depth <= '0;
      row_last  <= 1'b0;
    end else if (skid_valid) begin
      row_data  <= skid_data;
      row_err   <= skid_err;
      row_beat  <= skid_beat;
      row_depth <= skid_depth;
      row_last  <= skid_last;
    end else begin
      row_data  <= beat_data;
      row_err   <= beat_err;
      row_beat  <= second_beat;
      row_depth <= next_depth;
      row_last  <= last_row;
    end
  end

  assign last_taken = row_valid & row_ready & row_beat & row_last;

endmodule
