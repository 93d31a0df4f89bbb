// Pad registers for the projector port and the forwarded pixel clock.
module disp_out (
  input  logic       clk,
  input  logic       clk_pixel,         // clk on the edges that end a cycle with pixel_phase high
  input  logic       rst_n,

  input  logic       locked,
  input  logic       video_valid,
  input  logic [9:0] video,
  input  logic       early_de,
  input  logic       early_hsync,
  input  logic       early_vsync,
  input  logic       pixel_phase,

  output logic       disp_clk,
  output logic [9:0] disp_video,
  output logic       disp_hsync,
  output logic       disp_vsync,
  output logic       disp_de
);

  // RASTER DELAY
  // The raster and lock bits step once a pixel, three pixels behind, so they
  // reach the pads with the pixel issued beside them eight cycles earlier.
  logic [2:0] de_delay;
  logic [2:0] hsync_delay;
  logic [2:0] vsync_delay;
  logic [2:0] locked_delay;

  always_ff @(posedge clk_pixel or negedge rst_n) begin
    if (!rst_n) begin
      de_delay <= '0;
      hsync_delay <= '0;
      vsync_delay <= '0;
      locked_delay <= '0;
    end else if (pixel_phase) begin
      de_delay <= {de_delay[1:0], early_de};
      hsync_delay <= {hsync_delay[1:0], early_hsync};
      vsync_delay <= {vsync_delay[1:0], early_vsync};
      locked_delay <= {locked_delay[1:0], locked};
    end
  end

  // PAD REGISTERS
  // The video is blanked by the delayed DE as well as by the lock bit, because the
  // curve's output register holds its last pixel while the window clock is off.
  always_ff @(posedge clk_pixel or negedge rst_n) begin
    if (!rst_n) begin
      disp_video <= '0;
      disp_hsync <= 1'b0;
      disp_vsync <= 1'b0;
      disp_de <= 1'b0;
    end else if (pixel_phase) begin
      disp_video <= (video_valid && locked_delay[2] && de_delay[2]) ? video : 10'd0;
      disp_hsync <= hsync_delay[2];
      disp_vsync <= vsync_delay[2];
      disp_de <= de_delay[2];
    end
  end

  // PIXEL CLOCK
  // Sampling pixel_phase on the falling edge puts the rising edge of disp_clk
  // 1.5 core cycles after the pad registers change, in the middle of the pixel.
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_clk <= 1'b0;
    end else begin
      disp_clk <= pixel_phase;
    end
  end

endmodule
