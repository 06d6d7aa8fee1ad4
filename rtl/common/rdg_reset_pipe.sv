// ----------------------------------------------------------------------------
// rdg_reset_pipe.sv: local two-stage core reset pipeline
// ----------------------------------------------------------------------------
module rdg_reset_pipe (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  // Both flops stay off the scan chains: a shifted 0 here would reset the block during shift
  logic [1:0] pipe_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      pipe_q <= '0;
    end else begin
      pipe_q <= {pipe_q[0], 1'b1};
    end
  end

  assign rst_n_out = scan_mode ? rst_n_in : pipe_q[1];

endmodule
