// ----------------------------------------------------------------------------
// rdg_packetizer.sv: beamformer stream output buffer
// ----------------------------------------------------------------------------
module rdg_packetizer (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         issue,
  output logic         credit,
  input  logic         beat_valid,
  input  logic [465:0] beat,

  output logic [465:0] bf_data,
  output logic         bf_valid,
  input  logic         bf_ready
);

  logic [1:0]   reserved_q;
  logic [465:0] head_q;
  logic         head_valid_q;
  logic [465:0] spare_q;
  logic         spare_valid_q;
  logic         head_free;
  logic         send;

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // A row holds its credit from issue until it leaves the pins, so the
  // crossbar pipeline needs no stall and the spare entry never overflows.
  // Two credits cover the four-cycle loop at one row every two cycles.
  assign send = head_valid_q & bf_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= reserved_q + {1'b0, issue} - {1'b0, send};
    end
  end

  assign credit = (reserved_q != 2'd2);

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  // bf_ready only steers the enables of these flops, so nothing combinational
  // runs from it to an output.
  assign head_free = ~head_valid_q | bf_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (head_free) begin
      head_valid_q  <= spare_valid_q | beat_valid;
      spare_valid_q <= spare_valid_q & beat_valid;
    end else begin
      spare_valid_q <= spare_valid_q | beat_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_free) begin
      if (spare_valid_q) begin
        head_q <= spare_q;
      end else if (beat_valid) begin
        head_q <= beat;
      end
    end
    if (beat_valid & (spare_valid_q | ~head_free)) begin
      spare_q <= beat;
    end
  end

  assign bf_data  = head_q;
  assign bf_valid = head_valid_q;

endmodule
