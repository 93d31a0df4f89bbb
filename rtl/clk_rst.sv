// Clock gates, reset synchronizers and link hold control.
module clk_rst (
  input  logic core_clk,
  input  logic vlink_clk,
  input  logic slink_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,

  input  logic window_enable,
  input  logic comp_enable,
  input  logic coord_enable,
  input  logic vlink_restart,
  input  logic slink_restart,

  output logic clk_window,
  output logic clk_comp,
  output logic clk_coord,

  output logic rst_core_n,
  output logic rst_vlink_n,
  output logic rst_slink_n,
  output logic rst_vread_n,
  output logic rst_sread_n,
  output logic vlink_hold,
  output logic slink_hold,
  output logic vlink_clock_lost,
  output logic slink_clock_lost
);

  // CORE RESET
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .hold      (1'b0),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  // LINK RESETS
  link_reset u_vlink (
    .core_clk   (core_clk),
    .link_clk   (vlink_clk),
    .rst_n      (rst_n),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .restart    (vlink_restart),
    .rst_link_n (rst_vlink_n),
    .rst_read_n (rst_vread_n),
    .hold       (vlink_hold),
    .clock_lost (vlink_clock_lost)
  );

  link_reset u_slink (
    .core_clk   (core_clk),
    .link_clk   (slink_clk),
    .rst_n      (rst_n),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .restart    (slink_restart),
    .rst_link_n (rst_slink_n),
    .rst_read_n (rst_sread_n),
    .hold       (slink_hold),
    .clock_lost (slink_clock_lost)
  );

  // ROOT CLOCK GATES
  clock_gate u_window_gate (
    .clk         (core_clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_window)
  );

  clock_gate u_comp_gate (
    .clk         (core_clk),
    .enable      (comp_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_comp)
  );

  clock_gate u_coord_gate (
    .clk         (core_clk),
    .enable      (coord_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_coord)
  );

endmodule
