// ----------------------------------------------------------------------------
// rdg_word_pointer.sv: write pointer, group status and shot request
// ----------------------------------------------------------------------------
module rdg_word_pointer
  import rdg_pkg::SYNC_STAGES;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_done,
  input  logic [11:0] pair_index,
  input  logic        shot_valid,
  input  logic [11:0] shot_base,
  input  logic        shot_ack,
  output logic [11:0] pointer_gray,
  output logic        group_status,
  output logic        shot_req,
  output logic [11:0] shot_base_hold
);

  // --------------------------------------------------------------------------
  // Pair pointer
  // --------------------------------------------------------------------------

  // Taken from the completed pair rather than counted, so a lost job shows as a jump
  logic [11:0] pointer_next;

  assign pointer_next = pair_index + 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_gray <= '0;
    end else if (pair_done) begin
      pointer_gray <= pointer_next ^ (pointer_next >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Group status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_status <= 1'b0;
    end else begin
      group_status <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Shot request
  // --------------------------------------------------------------------------

  logic ack_sync;

  rdg_sync #(
    .WIDTH  (1),
    .STAGES (SYNC_STAGES)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (shot_ack),
    .q     (ack_sync)
  );

  // A shot that finds the handshake busy is not reported
  logic shot_accept;

  assign shot_accept = shot_valid & ~shot_req & ~ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_req <= 1'b0;
    end else if (shot_req & ack_sync) begin
      shot_req <= 1'b0;
    end else if (shot_accept) begin
      shot_req <= 1'b1;
    end
  end

  // Held steady for the core side while the request is up. Left out of the
  // word reset, which may assert while the core half samples it.
  always_ff @(posedge clk) begin
    if (shot_accept) begin
      shot_base_hold <= shot_base;
    end
  end

endmodule
