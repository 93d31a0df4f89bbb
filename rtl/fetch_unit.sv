// Bilinear fetch from the warp window, one sample every issued coordinate.
module fetch_unit #(
  parameter  int WINDOW_LINES     = 32,
  localparam int WINDOW_ADDR_BITS = $clog2(WINDOW_LINES / 2) + 5
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             coord_valid,
  input  logic [23:0]                      coord_u,
  input  logic [23:0]                      coord_v,

  output logic                             rd_valid,
  output logic [3:0]                       rd_macro,
  output logic [3:0][WINDOW_ADDR_BITS-1:0] rd_addr,
  input  logic [7:0][63:0]                 rd_data,

  output logic                             sample_valid,
  output logic [9:0]                       sample
);

  localparam int SLOT_BITS = WINDOW_ADDR_BITS - 5;

  // E0 ADDRESS GENERATION
  // Columns ui and ui+1 differ in parity, and so do lines vi and vi+1, so the
  // four neighbours always sit in four different banks. The odd member of each
  // pair keeps the upper bits of ui (vi), and the even member is one higher
  // when ui (vi) is odd. Both wrap, at column 1023 and at the last window line.
  logic [8:0]           column_even;  // column bits [9:1]
  logic [8:0]           column_odd;
  logic [SLOT_BITS-1:0] slot_even;
  logic [SLOT_BITS-1:0] slot_odd;

  assign column_odd = coord_u[21:13];
  assign column_even = coord_u[21:13] + 9'(coord_u[12]);
  assign slot_odd = coord_v[12+SLOT_BITS:13];
  assign slot_even = coord_v[12+SLOT_BITS:13] + SLOT_BITS'(coord_v[12]);

  assign rd_valid = coord_valid;
  assign rd_addr[0] = {slot_even, column_even[7:3]};
  assign rd_addr[1] = {slot_even, column_odd[7:3]};
  assign rd_addr[2] = {slot_odd, column_even[7:3]};
  assign rd_addr[3] = {slot_odd, column_odd[7:3]};
  assign rd_macro = {column_odd[8], column_even[8], column_odd[8], column_even[8]};

  // E1 MACRO ACCESS
  logic       valid_e1;
  logic [2:0] lane_even_e1;
  logic [2:0] lane_odd_e1;
  logic       macro_even_e1;
  logic       macro_odd_e1;
  logic       column_swap_e1;  // ui odd, so p00 is in an odd-column bank
  logic       line_swap_e1;    // vi odd
  logic [3:0] fu_e1;
  logic [3:0] fv_e1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e1 <= 1'b0;
      lane_even_e1 <= '0;
      lane_odd_e1 <= '0;
      macro_even_e1 <= 1'b0;
      macro_odd_e1 <= 1'b0;
      column_swap_e1 <= 1'b0;
      line_swap_e1 <= 1'b0;
      fu_e1 <= '0;
      fv_e1 <= '0;
    end else begin
      valid_e1 <= coord_valid;
      lane_even_e1 <= column_even[2:0];
      lane_odd_e1 <= column_odd[2:0];
      macro_even_e1 <= column_even[8];
      macro_odd_e1 <= column_odd[8];
      column_swap_e1 <= coord_u[12];
      line_swap_e1 <= coord_v[12];
      fu_e1 <= coord_u[11:8];
      fv_e1 <= coord_v[11:8];
    end
  end

  // E2 DATA CAPTURE
  // Only the macro read in each bank loads its word, so the registers of the
  // other macro can have their clock gated.
  logic [3:0]       macro_e1;
  logic [7:0]       capture;
  logic [7:0][63:0] word_e2;
  logic             valid_e2;
  logic [2:0]       lane_even_e2;
  logic [2:0]       lane_odd_e2;
  logic             macro_even_e2;
  logic             macro_odd_e2;
  logic             column_swap_e2;
  logic             line_swap_e2;
  logic [3:0]       fu_e2;
  logic [3:0]       fv_e2;

  assign macro_e1 = {macro_odd_e1, macro_even_e1, macro_odd_e1, macro_even_e1};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      capture[2*bank] = valid_e1 & ~macro_e1[bank];
      capture[2*bank+1] = valid_e1 & macro_e1[bank];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_e2 <= '0;
    end else begin
      for (int macro = 0; macro < 8; macro++) begin
        if (capture[macro]) begin
          word_e2[macro] <= rd_data[macro];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e2 <= 1'b0;
      lane_even_e2 <= '0;
      lane_odd_e2 <= '0;
      macro_even_e2 <= 1'b0;
      macro_odd_e2 <= 1'b0;
      column_swap_e2 <= 1'b0;
      line_swap_e2 <= 1'b0;
      fu_e2 <= '0;
      fv_e2 <= '0;
    end else begin
      valid_e2 <= valid_e1;
      lane_even_e2 <= lane_even_e1;
      lane_odd_e2 <= lane_odd_e1;
      macro_even_e2 <= macro_even_e1;
      macro_odd_e2 <= macro_odd_e1;
      column_swap_e2 <= column_swap_e1;
      line_swap_e2 <= line_swap_e1;
      fu_e2 <= fu_e1;
      fv_e2 <= fv_e1;
    end
  end

  // E3 NEIGHBOUR SELECT
  // A neighbour of weight 0 is replaced by its partner on the other side, so a cell that does not
  // count is never read into the sample. In four states an unwritten cell times 0 would be unknown.
  logic [7:0][7:0] pixel;        // lane picked in each macro
  logic [3:0][7:0] bank_pixel;
  logic [3:0]      macro_e2;
  logic [3:0][2:0] lane_e2;
  logic [1:0]      bank_p00;
  logic [1:0]      column_step;  // bank of p01 relative to p00, none when fu is 0
  logic [1:0]      line_step;    // bank of p10 relative to p00, none when fv is 0
  logic            valid_e3;
  logic [7:0]      p00;
  logic [7:0]      p01;
  logic [7:0]      p10;
  logic [7:0]      p11;
  logic [3:0]      fu_e3;
  logic [3:0]      fv_e3;

  assign macro_e2 = {macro_odd_e2, macro_even_e2, macro_odd_e2, macro_even_e2};
  assign lane_e2 = {lane_odd_e2, lane_even_e2, lane_odd_e2, lane_even_e2};
  assign bank_p00 = {line_swap_e2, column_swap_e2};
  assign column_step = {1'b0, fu_e2 != 4'd0};
  assign line_step = {fv_e2 != 4'd0, 1'b0};

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      pixel[macro] = word_e2[macro][8*lane_e2[macro/2] +: 8];
    end
    for (int bank = 0; bank < 4; bank++) begin
      bank_pixel[bank] = macro_e2[bank] ? pixel[2*bank+1] : pixel[2*bank];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e3 <= 1'b0;
      p00 <= '0;
      p01 <= '0;
      p10 <= '0;
      p11 <= '0;
      fu_e3 <= '0;
      fv_e3 <= '0;
    end else begin
      valid_e3 <= valid_e2;
      p00 <= bank_pixel[bank_p00];
      p01 <= bank_pixel[bank_p00 ^ column_step];
      p10 <= bank_pixel[bank_p00 ^ line_step];
      p11 <= bank_pixel[bank_p00 ^ column_step ^ line_step];
      fu_e3 <= fu_e2;
      fv_e3 <= fv_e2;
    end
  end

  // E4 HORIZONTAL BLEND
  // p * (16 - f) + q * f is formed as 16p + f(q - p), one product instead of two.
  logic signed [8:0]  step0;
  logic signed [8:0]  step1;
  logic signed [11:0] h0_sum;
  logic signed [11:0] h1_sum;
  logic               valid_e4;
  logic [11:0]        h0;
  logic [11:0]        h1;
  logic [3:0]         fv_e4;

  assign step0 = $signed({1'b0, p01}) - $signed({1'b0, p00});
  assign step1 = $signed({1'b0, p11}) - $signed({1'b0, p10});
  assign h0_sum = $signed({p00, 4'b0000}) + step0 * $signed({1'b0, fu_e3});
  assign h1_sum = $signed({p10, 4'b0000}) + step1 * $signed({1'b0, fu_e3});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e4 <= 1'b0;
      h0 <= '0;
      h1 <= '0;
      fv_e4 <= '0;
    end else begin
      valid_e4 <= valid_e3;
      h0 <= h0_sum;
      h1 <= h1_sum;
      fv_e4 <= fv_e3;
    end
  end

  // E5 VERTICAL BLEND AND ROUNDING
  logic signed [12:0] step_v;
  logic [15:0]        s;

  assign step_v = $signed({1'b0, h1}) - $signed({1'b0, h0});
  assign s = 16'($signed({h0, 4'b0000}) + step_v * $signed({1'b0, fv_e4}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample <= '0;
    end else begin
      sample_valid <= valid_e4;
      sample <= 10'((s + 16'd32) >> 6);
    end
  end

endmodule
