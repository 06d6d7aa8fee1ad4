// ----------------------------------------------------------------------------
// rdg_registers.sv: core half of ring crossing, register decode
// ----------------------------------------------------------------------------
module rdg_registers
  import rdg_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_addr,
  input  logic [63:0] request_data,
  output logic        acknowledge,
  output logic        response_error,
  output logic [63:0] response_data,

  output logic        desc_request,
  output logic        desc_write,
  output logic        desc_bank,
  output logic [8:0]  desc_addr,
  output logic [63:0] desc_write_data,
  input  logic        desc_grant,
  input  logic [63:0] bank_a_data,
  input  logic [63:0] bank_b_data,

  output logic        line_push,
  output logic [26:0] line_command,
  input  logic        queue_full,
  input  logic [2:0]  queue_count,
  output logic        abort_request,
  input  logic        line_active,
  input  logic [3:0]  line_tag,
  input  logic [3:0]  group_up,
  input  logic [2:0]  refused,
  input  logic [5:0]  error_events
);

  localparam logic [15:0] ADDR_LINE_CMD = 16'h0400;
  localparam logic [15:0] ADDR_STATUS   = 16'h0401;
  localparam logic [15:0] ADDR_ERRORS   = 16'h0402;
  localparam logic [15:0] ADDR_ABORT    = 16'h0403;
  localparam logic [15:0] ADDR_ID       = 16'h0404;
  localparam logic [63:0] ID_VALUE      = 64'h4A52_4447_0001_0000;

  typedef enum logic [1:0] {
    STATE_IDLE   = 2'd0,
    STATE_DECODE = 2'd1,
    STATE_DESC   = 2'd2,
    STATE_ACK    = 2'd3
  } state_t;

  state_t                  state_q;
  logic                    request_sync;
  logic [SYNC_STAGES-1:0]  settle_q;
  logic                    seen_low_q;
  logic                    withdrawn_q;
  logic                    command_write_q;
  logic [15:0]             command_addr_q;
  logic [63:0]             command_data_q;
  logic                    desc_request_q;
  logic [1:0]              desc_pending_q;
  logic                    acknowledge_q;
  logic                    response_error_q;
  logic [63:0]             response_data_q;
  logic [6:0]              errors_q;
  logic [2:0]              refused_q;

  logic                    settled;
  logic                    is_desc;
  logic                    is_line_cmd;
  logic                    is_status;
  logic                    is_errors;
  logic                    is_abort;
  logic                    is_id;
  logic [5:0]              command_a0;
  logic [11:0]             command_rows;
  logic                    command_valid;
  logic                    line_reject;
  logic                    decode_error;
  logic [63:0]             decode_data;
  logic                    finish;
  logic                    finish_error;
  logic [63:0]             finish_data;
  logic [6:0]              errors_clear;

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------

  rdg_sync #(
    .WIDTH  (1),
    .STAGES (SYNC_STAGES)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // A low request means nothing until the synchronizer has refilled after
  // the core reset, so seen_low waits for settle_q.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle_q   <= '0;
      seen_low_q <= 1'b0;
    end else begin
      settle_q <= {settle_q[SYNC_STAGES-2:0], 1'b1};
      if (settled & ~request_sync) begin
        seen_low_q <= 1'b1;
      end
    end
  end

  assign settled = settle_q[SYNC_STAGES-1];

  // --------------------------------------------------------------------------
  // Command capture
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (state_q == STATE_IDLE) begin
      command_write_q <= request_write;
      command_addr_q  <= request_addr;
      command_data_q  <= request_data;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  assign is_desc     = (command_addr_q[15:10] == 6'd0);
  assign is_line_cmd = (command_addr_q == ADDR_LINE_CMD);
  assign is_status   = (command_addr_q == ADDR_STATUS);
  assign is_errors   = (command_addr_q == ADDR_ERRORS);
  assign is_abort    = (command_addr_q == ADDR_ABORT);
  assign is_id       = (command_addr_q == ADDR_ID);

  // Line command check
  assign command_a0    = command_data_q[10:5];
  assign command_rows  = command_data_q[22:11];
  assign command_valid = (command_a0 <= 6'd32) & (command_rows != 12'd0) & (command_rows <= 12'd2048);
  assign line_reject   = (state_q == STATE_DECODE) & command_write_q & is_line_cmd & (~command_valid | queue_full);

  always_comb begin
    decode_error = 1'b0;
    decode_data  = '0;
    if (is_line_cmd | is_abort) begin
      decode_error = command_write_q & is_line_cmd & (~command_valid | queue_full);
    end else if (is_status) begin
      decode_error = command_write_q;
      decode_data  = {49'd0, refused_q, line_tag, line_active, queue_count, group_up};
    end else if (is_errors) begin
      decode_data = {57'd0, errors_q};
    end else if (is_id) begin
      decode_error = command_write_q;
      decode_data  = ID_VALUE;
    end else begin
      decode_error = 1'b1;
    end
  end

  assign line_push     = (state_q == STATE_DECODE) & command_write_q & is_line_cmd & command_valid & ~queue_full;
  assign line_command  = command_data_q[26:0];
  assign abort_request = (state_q == STATE_DECODE) & command_write_q & is_abort;
  assign errors_clear  = ((state_q == STATE_DECODE) & command_write_q & is_errors) ? command_data_q[6:0] : 7'd0;

  // --------------------------------------------------------------------------
  // Descriptor access
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      desc_request_q <= 1'b0;
      desc_pending_q <= '0;
    end else begin
      if ((state_q == STATE_DECODE) & is_desc) begin
        desc_request_q <= 1'b1;
      end else if (desc_grant) begin
        desc_request_q <= 1'b0;
      end
      desc_pending_q <= {desc_pending_q[0], desc_request_q & desc_grant};
    end
  end

  assign desc_request    = desc_request_q;
  assign desc_write      = command_write_q;
  assign desc_bank       = command_addr_q[4];
  assign desc_addr       = {command_addr_q[9:5], command_addr_q[3:0]};
  assign desc_write_data = command_data_q;

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  assign finish       = ((state_q == STATE_DECODE) & ~is_desc) | ((state_q == STATE_DESC) & desc_pending_q[1]);
  assign finish_error = (state_q == STATE_DECODE) & decode_error;
  assign finish_data  = (state_q == STATE_DECODE) ? decode_data : (command_addr_q[4] ? bank_b_data : bank_a_data);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state_q       <= STATE_IDLE;
      withdrawn_q   <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          withdrawn_q <= 1'b0;
          if (settled & request_sync) begin
            if (seen_low_q) begin
              state_q <= STATE_DECODE;
            end else begin
              acknowledge_q <= 1'b1;
              state_q       <= STATE_ACK;
            end
          end
        end

        STATE_DECODE,
        STATE_DESC: begin
          if (finish) begin
            if (withdrawn_q | ~request_sync) begin
              state_q <= STATE_IDLE;
            end else begin
              acknowledge_q <= 1'b1;
              state_q       <= STATE_ACK;
            end
          end else begin
            state_q <= STATE_DESC;
            if (!request_sync) begin
              withdrawn_q <= 1'b1;
            end
          end
        end

        default: begin
          if (!request_sync) begin
            acknowledge_q <= 1'b0;
            state_q       <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Held response
  // Left out of the core reset: the ring side may still be sending the
  // previous response when a core reset alone arrives.
  always_ff @(posedge core_clk) begin
    if ((state_q == STATE_IDLE) & settled & request_sync & ~seen_low_q) begin
      response_error_q <= 1'b1;
    end else if (finish) begin
      response_error_q <= finish_error;
      if (!command_write_q & !finish_error) begin
        response_data_q <= finish_data;
      end
    end
  end

  assign acknowledge    = acknowledge_q;
  assign response_error = response_error_q;
  assign response_data  = response_data_q;

  // --------------------------------------------------------------------------
  // ERRORS register
  // --------------------------------------------------------------------------

  // Refusal reasons gather until ERRORS bit 0 is cleared
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      errors_q  <= '0;
      refused_q <= '0;
    end else begin
      errors_q  <= (errors_q & ~errors_clear) | {line_reject, error_events};
      refused_q <= (refused_q & ~{3{errors_clear[0]}}) | refused;
    end
  end

endmodule
