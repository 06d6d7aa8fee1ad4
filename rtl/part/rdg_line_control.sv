// ----------------------------------------------------------------------------
// rdg_line_control.sv: line start, end and error state
// ----------------------------------------------------------------------------
module rdg_line_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_start,
  input  logic [11:0] line_rows,
  input  logic        line_abort,
  input  logic        group_up,
  input  logic [11:0] write_pointer,
  input  logic [11:0] shot_base,
  input  logic [15:0] overrun,
  input  logic        last_taken,
  input  logic        parity_fail,
  input  logic        lap_fail,
  output logic        start,
  output logic        busy,
  output logic        run,
  output logic        line_error,
  output logic [7:0]  line_base,
  output logic [11:0] pointer_offset,
  output logic [10:0] last_depth,
  output logic        overrun_event,
  output logic        parity_event,
  output logic        lap_event
);

  // --------------------------------------------------------------------------
  // Line state
  // --------------------------------------------------------------------------

  // A start while a line is still busy is ignored
  assign start = line_start & ~busy;
  assign run   = busy & ~line_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      line_error <= 1'b0;
    end else if (start) begin
      busy       <= 1'b1;
      line_error <= ~group_up;
    end else begin
      if (last_taken) begin
        busy <= 1'b0;
      end

      if (busy & (line_abort | ~group_up | (|overrun))) begin
        line_error <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Error events
  // --------------------------------------------------------------------------

  // Only an overrun that ends a clean line counts, so an abort or a group going
  // down is never reported as an overrun
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_event <= 1'b0;
      parity_event  <= 1'b0;
      lap_event     <= 1'b0;
    end else begin
      overrun_event <= run & ~line_abort & group_up & (|overrun);
      parity_event  <= run & parity_fail;
      lap_event     <= run & lap_fail;
    end
  end

  // --------------------------------------------------------------------------
  // Line geometry
  // --------------------------------------------------------------------------

  logic [11:0] base;

  assign line_base = base[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base              <= '0;
      last_depth        <= '0;
      pointer_offset    <= '0;
    end else begin
      if (start) begin
        base              <= shot_base;
        last_depth        <= 11'(line_rows - 12'd1);
      end

      pointer_offset <= write_pointer - base;
    end
  end

endmodule
