// ----------------------------------------------------------------------------
// rdg_gather.sv: two-row beat buffer for one partition
// ----------------------------------------------------------------------------
module rdg_gather (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         enable,
  input  logic [111:0] row_data,
  input  logic [7:0]   row_err,
  input  logic         row_beat,
  input  logic         row_valid,
  output logic         row_ready,

  input  logic         pop,
  output logic         head_valid,
  output logic [223:0] head_data,
  output logic         head_error
);

  logic [111:0] data_q [2][2];
  logic         error_any_q [2][2];
  logic         write_row_q;
  logic         read_row_q;
  logic [1:0]   rows_q;
  logic [1:0]   rows_next;
  logic         ready_q;
  logic         take;
  logic         row_done;

  // --------------------------------------------------------------------------
  // Beat capture
  // --------------------------------------------------------------------------

  assign take     = row_valid & ready_q;
  assign row_done = take & row_beat;

  always_ff @(posedge core_clk) begin
    if (take) begin
      data_q[write_row_q][row_beat]      <= row_data;
      error_any_q[write_row_q][row_beat] <= |row_err;
    end
  end

  // --------------------------------------------------------------------------
  // Row count and ready
  // --------------------------------------------------------------------------

  assign rows_next = rows_q + {1'b0, row_done} - {1'b0, pop};

  // Ready is a flop and cannot see a pop in its own cycle, so it drops
  // whenever two whole rows are held.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_row_q <= 1'b0;
      read_row_q  <= 1'b0;
      rows_q      <= '0;
      ready_q     <= 1'b0;
    end else begin
      if (row_done) begin
        write_row_q <= ~write_row_q;
      end
      if (pop) begin
        read_row_q <= ~read_row_q;
      end
      rows_q  <= rows_next;
      ready_q <= enable & (rows_next != 2'd2);
    end
  end

  assign row_ready = ready_q;

  // --------------------------------------------------------------------------
  // Head row
  // --------------------------------------------------------------------------

  assign head_valid = (rows_q != 2'd0);
  assign head_data  = {data_q[read_row_q][1], data_q[read_row_q][0]};
  assign head_error = error_any_q[read_row_q][0] | error_any_q[read_row_q][1];

endmodule
