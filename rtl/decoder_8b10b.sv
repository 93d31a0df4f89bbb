// Fibre Channel 8b/10b decoder for one character.
module decoder_8b10b (
  input  logic [9:0] code,            // bit a in bit 0, j in bit 9
  input  logic       rd_in,           // 1 = positive running disparity
  output logic [7:0] data,
  output logic       k,
  output logic       rd_out,
  output logic       code_error,
  output logic       disparity_error
);

  // SUB-BLOCKS IN TRANSMISSION ORDER
  logic [5:0] six;                    // abcdei
  logic [3:0] four;                   // fghj

  assign six  = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};

  // 6B TABLE
  logic [10:0] six_entry;              // x, minus, plus, K28, A7 after minus, A7 after plus, K.x.7
  logic [4:0]  x;
  logic        six_minus;              // valid after negative disparity
  logic        six_plus;               // valid after positive disparity
  logic        k28;
  logic        alt_minus;              // D.17, D.18, D.20 take A7 after negative disparity
  logic        alt_plus;               // D.11, D.13, D.14 take A7 after positive disparity
  logic        k_seven;                // 6b codes shared by K23.7, K27.7, K29.7 and K30.7

  always_comb begin
    case (six)
      6'b100111: six_entry = {5'd0,  6'b100000};
      6'b011000: six_entry = {5'd0,  6'b010000};
      6'b011101: six_entry = {5'd1,  6'b100000};
      6'b100010: six_entry = {5'd1,  6'b010000};
      6'b101101: six_entry = {5'd2,  6'b100000};
      6'b010010: six_entry = {5'd2,  6'b010000};
      6'b110001: six_entry = {5'd3,  6'b110000};
      6'b110101: six_entry = {5'd4,  6'b100000};
      6'b001010: six_entry = {5'd4,  6'b010000};
      6'b101001: six_entry = {5'd5,  6'b110000};
      6'b011001: six_entry = {5'd6,  6'b110000};
      6'b111000: six_entry = {5'd7,  6'b100000};
      6'b000111: six_entry = {5'd7,  6'b010000};
      6'b111001: six_entry = {5'd8,  6'b100000};
      6'b000110: six_entry = {5'd8,  6'b010000};
      6'b100101: six_entry = {5'd9,  6'b110000};
      6'b010101: six_entry = {5'd10, 6'b110000};
      6'b110100: six_entry = {5'd11, 6'b110010};
      6'b001101: six_entry = {5'd12, 6'b110000};
      6'b101100: six_entry = {5'd13, 6'b110010};
      6'b011100: six_entry = {5'd14, 6'b110010};
      6'b010111: six_entry = {5'd15, 6'b100000};
      6'b101000: six_entry = {5'd15, 6'b010000};
      6'b011011: six_entry = {5'd16, 6'b100000};
      6'b100100: six_entry = {5'd16, 6'b010000};
      6'b100011: six_entry = {5'd17, 6'b110100};
      6'b010011: six_entry = {5'd18, 6'b110100};
      6'b110010: six_entry = {5'd19, 6'b110000};
      6'b001011: six_entry = {5'd20, 6'b110100};
      6'b101010: six_entry = {5'd21, 6'b110000};
      6'b011010: six_entry = {5'd22, 6'b110000};
      6'b111010: six_entry = {5'd23, 6'b100001};
      6'b000101: six_entry = {5'd23, 6'b010001};
      6'b110011: six_entry = {5'd24, 6'b100000};
      6'b001100: six_entry = {5'd24, 6'b010000};
      6'b100110: six_entry = {5'd25, 6'b110000};
      6'b010110: six_entry = {5'd26, 6'b110000};
      6'b110110: six_entry = {5'd27, 6'b100001};
      6'b001001: six_entry = {5'd27, 6'b010001};
      6'b001110: six_entry = {5'd28, 6'b110000};
      6'b101110: six_entry = {5'd29, 6'b100001};
      6'b010001: six_entry = {5'd29, 6'b010001};
      6'b011110: six_entry = {5'd30, 6'b100001};
      6'b100001: six_entry = {5'd30, 6'b010001};
      6'b101011: six_entry = {5'd31, 6'b100000};
      6'b010100: six_entry = {5'd31, 6'b010000};
      6'b001111: six_entry = {5'd28, 6'b101000};
      6'b110000: six_entry = {5'd28, 6'b011000};
      default:   six_entry = 11'd0;
    endcase
  end

  assign {x, six_minus, six_plus, k28, alt_minus, alt_plus, k_seven} = six_entry;

  // DISPARITY AFTER THE 6B BLOCK
  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic       six_neutral;            // leaves the running disparity as it was
  logic       six_positive;
  logic       rd_six;
  logic       rd_six_minus;           // as if rd_in were negative
  logic       rd_six_plus;            // as if rd_in were positive

  assign six_ones     = 3'(code[0]) + 3'(code[1]) + 3'(code[2]) + 3'(code[3]) + 3'(code[4]) + 3'(code[5]);
  assign four_ones    = 3'(code[6]) + 3'(code[7]) + 3'(code[8]) + 3'(code[9]);
  assign six_neutral  = (six_ones == 3'd3) & (six != 6'b000111) & (six != 6'b111000);
  assign six_positive = (six_ones > 3'd3) | (six == 6'b000111);
  assign rd_six_minus = six_neutral ? 1'b0 : six_positive;
  assign rd_six_plus  = six_neutral ? 1'b1 : six_positive;
  assign rd_six       = rd_in ? rd_six_plus : rd_six_minus;

  // 4B VALIDITY FOR EITHER INCOMING DISPARITY
  function automatic logic four_valid(
    input logic [3:0] block,
    input logic       rd,
    input logic       is_k28,
    input logic       is_alt_minus,
    input logic       is_alt_plus,
    input logic       is_k_seven
  );
    case (block)
      4'b1011, 4'b1100, 4'b1101: four_valid = ~rd;
      4'b0100, 4'b0011, 4'b0010: four_valid = rd;
      4'b1001, 4'b0101, 4'b1010, 4'b0110: four_valid = 1'b1;
      4'b1110: four_valid = ~rd & ~is_k28 & ~is_alt_minus;
      4'b0001: four_valid = rd & ~is_k28 & ~is_alt_plus;
      4'b0111: four_valid = ~rd & (is_k28 | is_alt_minus | is_k_seven);
      4'b1000: four_valid = rd & (is_k28 | is_alt_plus | is_k_seven);
      default: four_valid = 1'b0;
    endcase
  endfunction

  logic valid_minus;
  logic valid_plus;

  assign valid_minus = six_minus & four_valid(four, rd_six_minus, k28, alt_minus, alt_plus, k_seven);
  assign valid_plus  = six_plus & four_valid(four, rd_six_plus, k28, alt_minus, alt_plus, k_seven);

  assign code_error      = ~valid_minus & ~valid_plus;
  assign disparity_error = ~code_error & ~(rd_in ? valid_plus : valid_minus);

  // 3B VALUE
  // The 4b block of K28 after 110000 is sent inverted, so it is decoded from its complement.
  logic [3:0] four_plain;
  logic [2:0] y;

  assign four_plain = (k28 & (six == 6'b110000)) ? ~four : four;

  always_comb begin
    case (four_plain)
      4'b1011, 4'b0100: y = 3'd0;
      4'b1001:          y = 3'd1;
      4'b0101:          y = 3'd2;
      4'b1100, 4'b0011: y = 3'd3;
      4'b1101, 4'b0010: y = 3'd4;
      4'b1010:          y = 3'd5;
      4'b0110:          y = 3'd6;
      default:          y = 3'd7;
    endcase
  end

  assign data = {y, x};
  assign k    = k28 | (k_seven & ((four == 4'b0111) | (four == 4'b1000)));

  // DISPARITY AFTER THE 4B BLOCK
  assign rd_out = (four_ones > 3'd2) | (four == 4'b0011) | ((four_ones == 3'd2) & (four != 4'b1100) & rd_six);

endmodule
