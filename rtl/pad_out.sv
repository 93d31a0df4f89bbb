// Output pad wrapper with a choice of drive strength.
module pad_out #(
  parameter int DRIVE_MA = 4
) (
  input  logic core,
  output logic pad
);

  if (DRIVE_MA == 16) begin : g_16ma
    sg13g2_IOPadOut16mA u_cell (
      .c2p (core),
      .pad (pad)
    );
  end else begin : g_4ma
    sg13g2_IOPadOut4mA u_cell (
      .c2p (core),
      .pad (pad)
    );
  end

endmodule
