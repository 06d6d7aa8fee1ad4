// ----------------------------------------------------------------------------
// rdg_desc_store.sv: descriptor banks and access priority
// ----------------------------------------------------------------------------
module rdg_desc_store (
  input  logic        core_clk,
  input  logic        scan_mode,

  input  logic        load_read,
  input  logic [8:0]  load_addr,

  input  logic        access_request,
  input  logic        access_write,
  input  logic        access_bank,
  input  logic [8:0]  access_addr,
  input  logic [63:0] access_write_data,
  output logic        access_grant,

  output logic [63:0] bank_a_data,
  output logic [63:0] bank_b_data
);

  logic        enable_a;
  logic        enable_b;
  logic        write_a;
  logic        write_b;
  logic [8:0]  addr;
  logic [63:0] read_a;
  logic [63:0] read_b;

  // --------------------------------------------------------------------------
  // Access priority
  // --------------------------------------------------------------------------

  // Line loads win; a register access waits out the 16-cycle load
  assign access_grant = access_request & ~load_read;

  assign enable_a = load_read | (access_grant & ~access_bank);
  assign enable_b = load_read | (access_grant & access_bank);
  assign write_a  = access_grant & ~access_bank & access_write;
  assign write_b  = access_grant & access_bank & access_write;
  assign addr     = load_read ? load_addr : access_addr;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  rdg_sram_1p u_bank_a (
    .clk        (core_clk),
    .enable     (enable_a),
    .write      (write_a),
    .addr       (addr),
    .write_data (access_write_data),
    .read_data  (read_a),
    .scan_mode  (scan_mode)
  );

  rdg_sram_1p u_bank_b (
    .clk        (core_clk),
    .enable     (enable_b),
    .write      (write_b),
    .addr       (addr),
    .write_data (access_write_data),
    .read_data  (read_b),
    .scan_mode  (scan_mode)
  );

  // Output capture at the macro pins
  // Clock-to-output leaves no room for logic, so the flops sit at the pins
  // and every user reads them a cycle later.
  always_ff @(posedge core_clk) begin
    bank_a_data <= read_a;
    bank_b_data <= read_b;
  end

endmodule
