// Piecewise-linear intensity curve over 16 segments.
module intensity_curve (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             sample_valid,
  input  logic [9:0]       sample,
  input  logic [16:0][9:0] curve_point,

  output logic             video_valid,
  output logic [9:0]       video
);

  // E6 SEGMENT AND SLOPE
  logic [3:0]         segment;
  logic [5:0]         position;
  logic [9:0]         start_point;
  logic signed [10:0] rise;
  logic               valid_e6;
  logic [9:0]         base;
  logic signed [16:0] offset;  // rise * position, 6 fraction bits

  assign segment = sample[9:6];
  assign position = sample[5:0];
  assign start_point = curve_point[segment];
  assign rise = $signed({1'b0, curve_point[5'(segment) + 5'd1]}) - $signed({1'b0, start_point});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e6 <= 1'b0;
      base <= '0;
      offset <= '0;
    end else begin
      valid_e6 <= sample_valid;
      base <= start_point;
      offset <= rise * $signed({1'b0, position});
    end
  end

  // E7 SUM
  // The floored offset keeps the result between the two points, so no clamp is needed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      video_valid <= 1'b0;
      video <= '0;
    end else begin
      video_valid <= valid_e6;
      video <= 10'($signed({1'b0, base}) + (offset >>> 6));
    end
  end

endmodule
