// ----------------------------------------------------------------------------
// rdg_word_capture.sv: word bus capture and sample pairing
// ----------------------------------------------------------------------------
module rdg_word_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [111:0] word_data,
  input  logic         word_valid,
  input  logic         word_sof,
  output logic         job_valid,
  output logic         job_half,
  output logic [111:0] job_even,
  output logic [111:0] job_odd,
  output logic [11:0]  job_pair,
  output logic         shot_valid,
  output logic [11:0]  shot_base
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic [111:0] beat_data;
  logic         beat_valid;
  logic         beat_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_sof   <= 1'b0;
    end else begin
      beat_valid <= word_valid;
      beat_sof   <= word_sof;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= word_data;
  end

  // --------------------------------------------------------------------------
  // Beat order and pairing
  // --------------------------------------------------------------------------

  logic         second_beat;
  logic [12:0]  sample_index;
  logic [111:0] even_low;
  logic [111:0] even_high;
  logic         filler_pending;
  logic [11:0]  filler_pair;

  logic         odd_sample;
  logic         shot;
  logic         beat_zero;
  logic         beat_one;
  logic         pair_low;
  logic         pair_high;
  logic         filler_low;
  logic         filler_high;
  logic         index_step;

  // An odd index means an even sample is held and waits for its partner
  assign odd_sample = sample_index[0];
  assign shot       = beat_valid & beat_sof;
  assign beat_zero  = beat_valid & (beat_sof | ~second_beat);
  assign beat_one   = beat_valid & ~beat_sof & second_beat;

  // Pair jobs, at most one a cycle. A filler partner completes a held even
  // sample at a shot start or when the bus goes idle. If beat 0 of the odd
  // sample was already paired, only the upper half is refilled, so slots 0 and 1
  // of that pair keep the dropped beat.
  assign pair_low    = beat_zero & ~beat_sof & odd_sample;
  assign pair_high   = beat_one & odd_sample;
  assign filler_low  = odd_sample & ~second_beat & (shot | ~beat_valid);
  assign filler_high = filler_pending | (shot & odd_sample & second_beat);
  assign index_step  = beat_one | (odd_sample & (shot | (~beat_valid & ~second_beat)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_beat    <= 1'b0;
      sample_index   <= '0;
      filler_pending <= 1'b0;
      shot_valid     <= 1'b0;
    end else begin
      if (beat_zero) begin
        second_beat <= 1'b1;
      end else if (beat_one) begin
        second_beat <= 1'b0;
      end

      if (index_step) begin
        sample_index <= sample_index + 13'd1;
      end

      filler_pending <= filler_low;
      shot_valid     <= shot;
    end
  end

  // Even sample halves
  logic low_gclk;
  logic high_gclk;

  rdg_clock_gate u_low_gate (
    .clk     (clk),
    .enable  (beat_zero & (beat_sof | ~odd_sample)),
    .scan_en (scan_en),
    .gclk    (low_gclk)
  );

  rdg_clock_gate u_high_gate (
    .clk     (clk),
    .enable  (beat_one & ~odd_sample),
    .scan_en (scan_en),
    .gclk    (high_gclk)
  );

  always_ff @(posedge low_gclk) begin
    even_low <= beat_data;
  end

  always_ff @(posedge high_gclk) begin
    even_high <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (filler_low) begin
      filler_pair <= sample_index[12:1];
    end
  end

  // --------------------------------------------------------------------------
  // Job and shot outputs
  // --------------------------------------------------------------------------

  assign job_valid = pair_low | pair_high | filler_low | filler_high;
  assign job_half  = pair_high | filler_high;
  assign job_even  = job_half ? even_high : even_low;
  assign job_odd   = (pair_low | pair_high) ? beat_data : '0;
  assign job_pair  = filler_pending ? filler_pair : sample_index[12:1];

  // One cycle after the shot beat the index is even and points at its first sample
  assign shot_base = sample_index[12:1];

endmodule
