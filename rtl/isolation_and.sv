// AND gates kept through synthesis that hold a bus low while its enable is low.
module isolation_and #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data,
  input  logic             enable,
  output logic [WIDTH-1:0] held
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_and2_1 u_cell (
      .A (data[i]),
      .B (enable),
      .X (held[i])
    );
  end

endmodule
