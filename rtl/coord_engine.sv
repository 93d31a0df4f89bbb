// Bicubic source coordinates, evaluated once a line and stepped once a pixel.
module coord_engine (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [15:0][23:0] coef_u,
  input  logic [15:0][23:0] coef_v,

  input  logic              eval_start,
  input  logic [9:0]        eval_line,
  input  logic              line_load,
  input  logic              pixel_step,

  output logic              coord_valid,
  output logic [23:0]       coord_u,
  output logic [23:0]       coord_v
);

  // EVALUATION SEQUENCE
  // One pass is 32 multiply-adds: axis u then v, terms i = 0 to 3, and four
  // Horner steps on a[i][3] down to a[i][0]. count = {axis, term, step}.
  logic        busy;
  logic [4:0]  count;
  logic [4:0]  count_next;
  logic [3:0]  coef_index;
  logic [23:0] coefficient;  // a[i][3 - step], fetched a cycle ahead

  assign count_next = eval_start ? 5'd0 : count + 5'(busy);
  assign coef_index = {count_next[3:2], ~count_next[1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
      coefficient <= '0;
    end else begin
      if (eval_start) begin
        busy <= 1'b1;
      end else if (count == 5'd31) begin
        busy <= 1'b0;
      end
      count <= count_next;
      coefficient <= count_next[4] ? coef_v[coef_index] : coef_u[coef_index];
    end
  end

  // HORNER STEP
  // t = a + ((t * y) >>> 10) with the floor taken from the low bits of one sum.
  // The first step of a term zeroes y, which loads t with a[i][3].
  logic signed [25:0]    t;
  logic [9:0]            y;
  logic signed [35:0]    product_sum;
  logic signed [25:0]    result;
  logic [1:0][23:0]      c0;  // only the bits that reach A
  logic [1:0][3:1][25:0] c;   // c[axis][i]

  assign y = (count[1:0] == 2'd0) ? 10'd0 : eval_line;
  assign product_sum = t * $signed({1'b0, y}) + 36'($signed({coefficient, 10'd0}));
  assign result = 26'(product_sum >>> 10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t <= '0;
      c0 <= '0;
      c <= '0;
    end else if (busy) begin
      t <= result;
      if (count[3:0] == 4'd3) begin
        c0[count[4]] <= result[23:0];
      end
      if (count[1:0] == 2'd3 && count[3:2] != 2'd0) begin
        c[count[4]][count[3:2]] <= result;
      end
    end
  end

  // LINE START VALUES AND STEPPING
  // Within a line of at most 1024 steps D1 and D2 stay inside 49 and 40 bits,
  // so only those bits are kept. A wraps modulo 2^54 and is kept whole.
  logic [1:0][53:0] a_step;
  logic [1:0][48:0] d1_step;
  logic [1:0][39:0] d2_step;
  logic [1:0][28:0] d3_step;

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic signed [25:0] c1;
    logic signed [25:0] c2;
    logic signed [25:0] c3;
    logic signed [28:0] six_c3;
    logic signed [48:0] d1_start;
    logic signed [39:0] d2_start;

    assign c1 = c[axis][1];
    assign c2 = c[axis][2];
    assign c3 = c[axis][3];
    assign six_c3 = (29'(c3) <<< 2) + (29'(c3) <<< 1);
    assign d1_start = (49'(c1) <<< 20) + (49'(c2) <<< 10) + 49'(c3);
    assign d2_start = (40'(c2) <<< 11) + 40'(six_c3);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a_step[axis] <= '0;
        d1_step[axis] <= '0;
        d2_step[axis] <= '0;
        d3_step[axis] <= '0;
      end else if (line_load) begin
        a_step[axis] <= {c0[axis], 30'd0};
        d1_step[axis] <= d1_start;
        d2_step[axis] <= d2_start;
        d3_step[axis] <= six_c3;
      end else if (pixel_step) begin
        a_step[axis] <= a_step[axis] + 54'($signed(d1_step[axis]));
        d1_step[axis] <= d1_step[axis] + 49'($signed(d2_step[axis]));
        d2_step[axis] <= d2_step[axis] + 40'($signed(d3_step[axis]));
      end
    end
  end

  // ISSUE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coord_valid <= 1'b0;
      coord_u <= '0;
      coord_v <= '0;
    end else begin
      coord_valid <= pixel_step;
      if (pixel_step) begin
        coord_u <= a_step[0][53:30];
        coord_v <= a_step[1][53:30];
      end
    end
  end

endmodule
