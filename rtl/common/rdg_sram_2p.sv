// ----------------------------------------------------------------------------
// rdg_sram_2p.sv: 512x32 two-port ring bank
// ----------------------------------------------------------------------------
module rdg_sram_2p (
  input  logic        write_clk,
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        scan_mode
);

  logic write_men;
  logic read_men;

  // Bank idle during scan
  assign write_men = write_en & ~scan_mode;
  assign read_men  = read_en & ~scan_mode;

  // Port A writes only, port B reads only; DLY tied high as the datasheet asks
  RM_IHPSG13_2P_512x32_c2_bm_bist u_bank (
    .A_CLK       (write_clk),
    .A_MEN       (write_men),
    .A_WEN       (write_men),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (read_clk),
    .B_MEN       (read_men),
    .B_WEN       (1'b0),
    .B_REN       (read_men),
    .B_ADDR      (read_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ('0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

endmodule
