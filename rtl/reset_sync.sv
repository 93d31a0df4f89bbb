// Reset synchronizer: asynchronous assertion, release after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic test_mode,
  output logic rst_out_n
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // In test mode the hold is a scan flop like any other, so the clear follows rst_n alone.
  assign clear_n = rst_n & (test_mode | ~hold);

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan runs with the reset pin driving every flop directly. The bypass is a
  // kit mux so that synthesis cannot fold rst_n into the release path.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
