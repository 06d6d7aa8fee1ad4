// ----------------------------------------------------------------------------
// rdg_reset_sync_unreset.sv: reset synchronizer without asynchronous clear
// ----------------------------------------------------------------------------
// The stages shift ones in from their first clock edges whatever the reset
// port does, so the domain leaves reset before any flop was cleared
module rdg_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] sync_q;

  always_ff @(posedge clk) begin
    sync_q <= {sync_q[STAGES-2:0], 1'b1};
  end

  assign rst_n_out = scan_mode ? rst_n_in : sync_q[STAGES-1];

endmodule
