// ----------------------------------------------------------------------------
// rdg_ring_slave.sv: register ring node, ring half of crossing
// ----------------------------------------------------------------------------
module rdg_ring_slave
  import rdg_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [63:0] request_data,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [63:0] response_data
);

  localparam logic [3:0] NODE_ID = 4'h5;

  typedef enum logic [1:0] {
    MODE_IDLE = 2'd0,
    MODE_PASS = 2'd1,
    MODE_TAKE = 2'd2,
    MODE_DROP = 2'd3
  } mode_t;

  mode_t                   mode_q;
  logic [2:0]              take_count_q;
  logic                    take_bad_q;
  logic                    request_q;
  logic                    pending_q;
  logic                    request_write_q;
  logic [15:0]             request_addr_q;
  logic [63:0]             request_data_q;
  logic                    acknowledge_sync;
  logic [SYNC_STAGES-1:0]  settle_q;
  logic                    sending_q;
  logic [2:0]              send_count_q;
  logic                    send_error_q;

  logic                    new_message;
  logic                    for_node;
  logic                    pass_flit;
  logic                    take_flit;
  logic                    node_idle;
  logic                    hold_open;
  logic                    take_done;
  logic                    truncated;
  logic                    local_error;
  logic                    response_taken;
  logic                    send_last;
  logic [15:0]             send_flit;
  logic [15:0]             send_payload;

  // --------------------------------------------------------------------------
  // Acknowledge synchronizer
  // --------------------------------------------------------------------------

  rdg_sync #(
    .WIDTH  (1),
    .STAGES (SYNC_STAGES)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // The synchronizer reads 0 until it has refilled after a ring reset, so a
  // request waits that long before it is raised.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[SYNC_STAGES-2:0], 1'b1};
    end
  end

  // --------------------------------------------------------------------------
  // Message parse
  // --------------------------------------------------------------------------

  assign new_message = ring_in_valid & ring_in_first;
  assign for_node    = (ring_in_data[15:12] == NODE_ID) & ~ring_in_data[11];
  assign pass_flit   = ring_in_valid & (ring_in_first ? ~for_node : (mode_q == MODE_PASS));
  assign take_flit   = ring_in_valid & ~ring_in_first & (mode_q == MODE_TAKE);

  // Held fields change only while both handshake levels are low
  assign hold_open = ~request_q & ~acknowledge_sync;
  assign node_idle = hold_open & ~pending_q & ~sending_q & (mode_q != MODE_TAKE);

  assign take_done   = take_flit & (request_write_q ? (take_count_q == 3'd5) : (take_count_q == 3'd1));
  assign truncated   = new_message & (mode_q == MODE_TAKE);
  assign local_error = truncated | (take_done & take_bad_q);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mode_q       <= MODE_IDLE;
      take_count_q <= '0;
      take_bad_q   <= 1'b0;
    end else begin
      if (new_message) begin
        if (!for_node) begin
          mode_q <= MODE_PASS;
        end else if (node_idle) begin
          mode_q <= MODE_TAKE;
        end else begin
          mode_q <= MODE_DROP;
        end
        take_count_q <= 3'd1;
        take_bad_q   <= |ring_in_data[9:0];
      end else if (take_done) begin
        mode_q <= MODE_IDLE;
      end else if (take_flit) begin
        take_count_q <= take_count_q + 3'd1;
      end
    end
  end

  // Held command fields
  // These are left out of the ring reset: a request already caught by the core
  // synchronizer must still find the fields it was raised with.
  always_ff @(posedge ring_clk) begin
    if (hold_open) begin
      if (new_message & for_node & node_idle) begin
        request_write_q <= ring_in_data[10];
        request_addr_q  <= '0;
      end

      if (take_flit) begin
        case (take_count_q)
          3'd1:    request_addr_q        <= ring_in_data;
          3'd2:    request_data_q[15:0]  <= ring_in_data;
          3'd3:    request_data_q[31:16] <= ring_in_data;
          3'd4:    request_data_q[47:32] <= ring_in_data;
          default: request_data_q[63:48] <= ring_in_data;
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------------

  assign response_taken = request_q & acknowledge_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      if (take_done & ~take_bad_q) begin
        pending_q <= 1'b1;
      end else if (pending_q & settle_q[SYNC_STAGES-1] & ~acknowledge_sync) begin
        pending_q <= 1'b0;
        request_q <= 1'b1;
      end else if (response_taken) begin
        request_q <= 1'b0;
      end
    end
  end

  assign request       = request_q;
  assign request_write = request_write_q;
  assign request_addr  = request_addr_q;
  assign request_data  = request_data_q;

  // --------------------------------------------------------------------------
  // Response send
  // --------------------------------------------------------------------------

  assign send_last = request_write_q ? (send_count_q == 3'd1) : (send_count_q == 3'd5);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sending_q    <= 1'b0;
      send_count_q <= '0;
      send_error_q <= 1'b0;
    end else if (sending_q) begin
      send_count_q <= send_count_q + 3'd1;
      if (send_last) begin
        sending_q <= 1'b0;
      end
    end else if (local_error) begin
      sending_q    <= 1'b1;
      send_count_q <= '0;
      send_error_q <= 1'b1;
    end else if (response_taken) begin
      sending_q    <= 1'b1;
      send_count_q <= '0;
      send_error_q <= response_error;
    end
  end

  // Read data is taken straight from the core's held response; it stays put
  // until this node raises its next request.
  always_comb begin
    case (send_count_q)
      3'd2:    send_payload = response_data[15:0];
      3'd3:    send_payload = response_data[31:16];
      3'd4:    send_payload = response_data[47:32];
      default: send_payload = response_data[63:48];
    endcase
  end

  always_comb begin
    case (send_count_q)
      3'd0:    send_flit = {NODE_ID, 1'b1, request_write_q, send_error_q, 9'd0};
      3'd1:    send_flit = request_addr_q;
      default: send_flit = send_error_q ? 16'd0 : send_payload;
    endcase
  end

  // --------------------------------------------------------------------------
  // Ring output
  // --------------------------------------------------------------------------

  // A passing flit that meets an outgoing response is lost; the single
  // outstanding transaction of the ring master keeps the two apart.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data  <= '0;
    end else if (sending_q) begin
      ring_out_valid <= 1'b1;
      ring_out_first <= (send_count_q == 3'd0);
      ring_out_data  <= send_flit;
    end else begin
      ring_out_valid <= pass_flit;
      ring_out_first <= ring_in_first & pass_flit;
      ring_out_data  <= ring_in_data;
    end
  end

endmodule
