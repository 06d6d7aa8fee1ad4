// ----------------------------------------------------------------------------
// rdg_core_receiver.sv: pointer, status and shot receivers
// ----------------------------------------------------------------------------
module rdg_core_receiver
  import rdg_pkg::SYNC_STAGES;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] pointer_gray,
  input  logic        group_status,
  input  logic        shot_req,
  input  logic [11:0] shot_base_hold,
  output logic        shot_ack,
  output logic [11:0] write_pointer,
  output logic        group_up,
  output logic        shot_pulse,
  output logic [11:0] shot_base
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic [11:0] pointer_sync;
  logic        status_sync;
  logic        req_sync;

  rdg_sync #(
    .WIDTH  (12),
    .STAGES (SYNC_STAGES)
  ) u_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pointer_gray),
    .q     (pointer_sync)
  );

  rdg_sync #(
    .WIDTH  (1),
    .STAGES (SYNC_STAGES)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (group_status),
    .q     (status_sync)
  );

  rdg_sync #(
    .WIDTH  (1),
    .STAGES (SYNC_STAGES)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (shot_req),
    .q     (req_sync)
  );

  // --------------------------------------------------------------------------
  // Pointer check
  // --------------------------------------------------------------------------

  logic [11:0] pointer_binary;
  logic [11:0] pointer_value;
  logic        status_q;
  logic        status_prev;
  logic        fault;
  logic        reload;
  logic [11:0] pointer_step;
  logic        step_ok;

  for (genvar i = 0; i < 12; i++) begin : g_binary
    assign pointer_binary[i] = ^pointer_sync[11:i];
  end

  // The reference is taken unchecked when the status rises, and status_prev resets
  // low so that the first cycle after a core reset counts as a rise
  assign reload       = status_q & ~status_prev;
  assign pointer_step = pointer_value - write_pointer;
  assign step_ok      = pointer_step <= 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_value <= '0;
      status_q      <= 1'b0;
      status_prev   <= 1'b0;
      write_pointer <= '0;
      fault         <= 1'b0;
      group_up      <= 1'b0;
    end else begin
      pointer_value <= pointer_binary;
      status_q      <= status_sync;
      status_prev   <= status_q;

      if (reload | (step_ok & ~fault)) begin
        write_pointer <= pointer_value;
      end

      if (~status_q) begin
        fault <= 1'b0;
      end else if (~reload & ~step_ok) begin
        fault <= 1'b1;
      end

      group_up <= status_q & ~fault;
    end
  end

  // --------------------------------------------------------------------------
  // Shot receiver
  // --------------------------------------------------------------------------

  // req_prev holds high until the request synchronizer has refilled after a core
  // reset, so a request left up across the reset is no shot
  logic [SYNC_STAGES-1:0] refill;
  logic                   req_prev;
  logic                   shot_rise;

  assign shot_rise = req_sync & ~req_prev;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refill     <= '0;
      req_prev   <= 1'b1;
      shot_ack   <= 1'b0;
      shot_pulse <= 1'b0;
      shot_base  <= '0;
    end else begin
      refill     <= {refill[SYNC_STAGES-2:0], 1'b1};
      req_prev   <= req_sync | ~refill[SYNC_STAGES-1];
      shot_ack   <= req_sync;
      shot_pulse <= shot_rise;

      if (shot_rise) begin
        shot_base <= shot_base_hold;
      end
    end
  end

endmodule
