// ----------------------------------------------------------------------------
// rdg_reset_sync.sv: reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------
module rdg_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] sync_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_q <= '0;
    end else begin
      sync_q <= {sync_q[STAGES-2:0], 1'b1};
    end
  end

  // Scan shift and capture take the reset straight from its port
  assign rst_n_out = scan_mode ? rst_n_in : sync_q[STAGES-1];

endmodule
