// ----------------------------------------------------------------------------
// rdg_sram_1p.sv: 512x64 single-port descriptor bank
// ----------------------------------------------------------------------------
module rdg_sram_1p (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        scan_mode
);

  logic men;
  logic wen;
  logic ren;

  // Bank idle during scan
  assign men = enable & ~scan_mode;
  assign wen = men & write;
  assign ren = men & ~write;

  // DLY tied high as the datasheet asks; BIST port unused
  RM_IHPSG13_1P_512x64_c2_bm_bist u_bank (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

endmodule
