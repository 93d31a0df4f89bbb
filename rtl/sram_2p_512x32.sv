// Two-port 512x32 SRAM, port A write-only and port B read-only.
module sram_2p_512x32 (
  input  logic        a_clk,
  input  logic        a_enable,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic        b_clk,
  input  logic        b_enable,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_dout
);

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_enable),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (b_clk),
    .B_MEN       (b_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
