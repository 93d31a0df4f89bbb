// Manapouri-CMP chip top: pad ring around the core.
module manapouri (
  input  logic        vlink_clk,
  input  logic [19:0] vlink_data,
  input  logic        slink_clk,
  input  logic [19:0] slink_data,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,
  output logic        disp_clk,
  output logic [9:0] disp_video,
  output logic        disp_hsync,
  output logic        disp_vsync,
  output logic        disp_de,
  output logic        stat_vlink_sync,
  output logic        stat_slink_sync,
  output logic        stat_frame_lock,
  output logic        stat_alarm
);

  // CORE SIDE OF THE PADS
  logic        core_vlink_clk;
  logic [19:0] core_vlink_data;
  logic        core_slink_clk;
  logic [19:0] core_slink_data;
  logic        core_core_clk;
  logic        core_rst_n;
  logic        core_test_mode;
  logic        core_scan_en;
  logic [1:0] core_scan_in;
  logic [1:0] core_scan_out;
  logic        core_disp_clk;
  logic [9:0] core_disp_video;
  logic        core_disp_hsync;
  logic        core_disp_vsync;
  logic        core_disp_de;
  logic        core_stat_vlink_sync;
  logic        core_stat_slink_sync;
  logic        core_stat_frame_lock;
  logic        core_stat_alarm;

  // WEST: VIDEO LINK
  pad_in u_pad_vlink_clk (.pad(vlink_clk), .core(core_vlink_clk));
  for (genvar i = 0; i <= 19; i++) begin : g_vlink_data
    pad_in u_pad (.pad(vlink_data[i]), .core(core_vlink_data[i]));
  end

  // NORTH: SYMBOLOGY LINK
  pad_in u_pad_slink_clk (.pad(slink_clk), .core(core_slink_clk));
  for (genvar i = 0; i <= 19; i++) begin : g_slink_data
    pad_in u_pad (.pad(slink_data[i]), .core(core_slink_data[i]));
  end

  // EAST: DISPLAY
  pad_out #(.DRIVE_MA(16)) u_pad_disp_clk (.core(core_disp_clk), .pad(disp_clk));
  for (genvar i = 0; i <= 9; i++) begin : g_disp_video
    pad_out #(.DRIVE_MA(16)) u_pad (.core(core_disp_video[i]), .pad(disp_video[i]));
  end
  pad_out #(.DRIVE_MA(16)) u_pad_disp_hsync (.core(core_disp_hsync), .pad(disp_hsync));
  pad_out #(.DRIVE_MA(16)) u_pad_disp_vsync (.core(core_disp_vsync), .pad(disp_vsync));
  pad_out #(.DRIVE_MA(16)) u_pad_disp_de (.core(core_disp_de), .pad(disp_de));

  // SOUTH: CLOCK, RESET, TEST AND STATUS
  pad_in u_pad_core_clk (.pad(core_clk), .core(core_core_clk));
  pad_in u_pad_rst_n (.pad(rst_n), .core(core_rst_n));
  pad_in u_pad_test_mode (.pad(test_mode), .core(core_test_mode));
  pad_in u_pad_scan_en (.pad(scan_en), .core(core_scan_en));
  for (genvar i = 0; i <= 1; i++) begin : g_scan_in
    pad_in u_pad (.pad(scan_in[i]), .core(core_scan_in[i]));
  end
  // The scan outputs are held low outside test mode, so that the toggling chain ends stay off the pins and
  // out of functional timing. The gate is a kit cell, which the chain stitching connects to.
  for (genvar i = 0; i <= 1; i++) begin : g_scan_out
    logic scan_out_gated;

    sg13g2_and2_1 u_gate (.A(core_scan_out[i]), .B(core_test_mode), .X(scan_out_gated));
    pad_out #(.DRIVE_MA(4)) u_pad (.core(scan_out_gated), .pad(scan_out[i]));
  end
  pad_out #(.DRIVE_MA(4)) u_pad_stat_vlink_sync (.core(core_stat_vlink_sync), .pad(stat_vlink_sync));
  pad_out #(.DRIVE_MA(4)) u_pad_stat_slink_sync (.core(core_stat_slink_sync), .pad(stat_slink_sync));
  pad_out #(.DRIVE_MA(4)) u_pad_stat_frame_lock (.core(core_stat_frame_lock), .pad(stat_frame_lock));
  pad_out #(.DRIVE_MA(4)) u_pad_stat_alarm (.core(core_stat_alarm), .pad(stat_alarm));

  // SUPPLY PADS
  pad_supply #(.KIND("vdd")) u_west_vdd0 ();
  pad_supply #(.KIND("vdd")) u_west_vdd1 ();
  pad_supply #(.KIND("vss")) u_west_vss0 ();
  pad_supply #(.KIND("vss")) u_west_vss1 ();
  pad_supply #(.KIND("iovdd")) u_west_iovdd0 ();
  pad_supply #(.KIND("iovdd")) u_west_iovdd1 ();
  pad_supply #(.KIND("iovss")) u_west_iovss0 ();
  pad_supply #(.KIND("vdd")) u_north_vdd0 ();
  pad_supply #(.KIND("vdd")) u_north_vdd1 ();
  pad_supply #(.KIND("vss")) u_north_vss0 ();
  pad_supply #(.KIND("vss")) u_north_vss1 ();
  pad_supply #(.KIND("iovdd")) u_north_iovdd0 ();
  pad_supply #(.KIND("iovss")) u_north_iovss0 ();
  pad_supply #(.KIND("iovss")) u_north_iovss1 ();
  pad_supply #(.KIND("vdd")) u_east_vdd0 ();
  pad_supply #(.KIND("vdd")) u_east_vdd1 ();
  pad_supply #(.KIND("vss")) u_east_vss0 ();
  pad_supply #(.KIND("vss")) u_east_vss1 ();
  pad_supply #(.KIND("iovdd")) u_east_iovdd0 ();
  pad_supply #(.KIND("iovdd")) u_east_iovdd1 ();
  pad_supply #(.KIND("iovss")) u_east_iovss0 ();
  pad_supply #(.KIND("iovss")) u_east_iovss1 ();
  pad_supply #(.KIND("vdd")) u_south_vdd0 ();
  pad_supply #(.KIND("vdd")) u_south_vdd1 ();
  pad_supply #(.KIND("vss")) u_south_vss0 ();
  pad_supply #(.KIND("vss")) u_south_vss1 ();
  pad_supply #(.KIND("iovdd")) u_south_iovdd0 ();
  pad_supply #(.KIND("iovss")) u_south_iovss0 ();

  // CORE
  cmp_core #(
    .WINDOW_LINES (32)
  ) u_core (
    .vlink_clk       (core_vlink_clk),
    .vlink_data      (core_vlink_data),
    .slink_clk       (core_slink_clk),
    .slink_data      (core_slink_data),
    .core_clk        (core_core_clk),
    .rst_n           (core_rst_n),
    .test_mode       (core_test_mode),
    .scan_en         (core_scan_en),
    .scan_in         (core_scan_in),
    .scan_out        (core_scan_out),
    .disp_clk        (core_disp_clk),
    .disp_video      (core_disp_video),
    .disp_hsync      (core_disp_hsync),
    .disp_vsync      (core_disp_vsync),
    .disp_de         (core_disp_de),
    .stat_vlink_sync (core_stat_vlink_sync),
    .stat_slink_sync (core_stat_slink_sync),
    .stat_frame_lock (core_stat_frame_lock),
    .stat_alarm      (core_stat_alarm)
  );

endmodule
