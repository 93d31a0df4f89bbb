// CRC-32 (IEEE 802.3, reflected) advanced over two bytes.
module crc32_step (
  input  logic [31:0] crc_in,
  input  logic [15:0] bytes,          // first byte in [15:8]
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // BIT-SERIAL FORM, LEAST SIGNIFICANT BIT OF EACH BYTE FIRST
  always_comb begin
    crc_out = crc_in;
    for (int i = 0; i < 16; i++) begin
      if (crc_out[0] ^ bytes[(i < 8) ? (i + 8) : (i - 8)])
        crc_out = (crc_out >> 1) ^ POLY;
      else
        crc_out = crc_out >> 1;
    end
  end

endmodule
