// ----------------------------------------------------------------------------
// rdg_align_buffer.sv: depth-ordered sample queue of one element
// ----------------------------------------------------------------------------
module rdg_align_buffer #(
  parameter int ALIGN_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        write,
  input  logic [14:0] write_data,
  input  logic        pop,
  output logic        present,
  output logic [14:0] head
);

  localparam int INDEX_BITS = $clog2(ALIGN_DEPTH);
  localparam int COUNT_BITS = $clog2(ALIGN_DEPTH + 1);
  localparam int LAST       = ALIGN_DEPTH - 1;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  // Credits in the address generator keep writes within ALIGN_DEPTH
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else if (clear) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (write) begin
        write_index <= (write_index == INDEX_BITS'(LAST)) ? '0 : write_index + 1'b1;
      end

      if (pop) begin
        read_index <= (read_index == INDEX_BITS'(LAST)) ? '0 : read_index + 1'b1;
      end

      count <= count + COUNT_BITS'(write) - COUNT_BITS'(pop);
    end
  end

  assign present = count != '0;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // One clock gate per entry replaces the hold multiplexer of every bit
  logic [14:0] entry [ALIGN_DEPTH];

  for (genvar i = 0; i < ALIGN_DEPTH; i++) begin : g_entry
    logic entry_gclk;

    rdg_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (write & (write_index == INDEX_BITS'(i))),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    logic [14:0] value;

    always_ff @(posedge entry_gclk) begin
      value <= write_data;
    end

    assign entry[i] = value;
  end

  assign head = entry[read_index];

endmodule
