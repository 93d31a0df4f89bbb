// Single-port 64-bit window macro with its test port held off.
module sram_1p_512x64 #(
  parameter int DEPTH = 512
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic                     read,
  input  logic [$clog2(DEPTH)-1:0] addr,
  input  logic [63:0]              din,
  input  logic [63:0]              mask,
  output logic [63:0]              dout
);

  // A_DLY is tied high as the datasheet recommends
  if (DEPTH == 512) begin : g_macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (enable),
      .A_WEN       (write),
      .A_REN       (read),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        (mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end else begin : g_macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (enable),
      .A_WEN       (write),
      .A_REN       (read),
      .A_ADDR      (addr),
      .A_DIN       (din),
      .A_DLY       (1'b1),
      .A_DOUT      (dout),
      .A_BM        (mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0)
    );
  end

endmodule
