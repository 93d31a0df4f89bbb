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
  input  logic pixel_enable,
  input  logic timer_enable,
  input  logic vmon_enable,
  input  logic smon_enable,
  input  logic vlink_restart,
  input  logic slink_restart,

  output logic clk_window,
  output logic clk_comp,
  output logic clk_coord,
  output logic clk_pixel,
  output logic clk_timer,
  output logic clk_vmon,
  output logic clk_smon,
  output logic clk_always,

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

  // ALWAYS-ON BRANCH
  // The gate is always open. It gives the ungated flops a branch that starts with the same cell
  // and delay as the gated ones, so the tree is balanced at the gates.
  clock_gate u_always_gate (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_always)
  );

  // CORE RESET
  reset_sync u_core_reset (
    .clk       (clk_always),
    .rst_n     (rst_n),
    .hold      (1'b0),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  // LINK RESETS
  link_reset u_vlink (
    .core_clk   (clk_always),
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
    .core_clk   (clk_always),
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

  // GATE RELEASE AFTER RESET
  // The branch gates below are also open while the core reset is applied, so that their
  // registers take the reset even where it arrives without an edge, as at power-up in
  // two-state simulation. The monitors' link read resets come with the core reset at power-up,
  // and a link restart is an edge of its own.
  logic reset_hold;

  always_ff @(posedge clk_always or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
    end
  end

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

  clock_gate u_pixel_gate (
    .clk         (core_clk),
    .enable      (pixel_enable | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (clk_pixel)
  );

  clock_gate u_timer_gate (
    .clk         (core_clk),
    .enable      (timer_enable | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (clk_timer)
  );

  clock_gate u_vmon_gate (
    .clk         (core_clk),
    .enable      (vmon_enable | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (clk_vmon)
  );

  clock_gate u_smon_gate (
    .clk         (core_clk),
    .enable      (smon_enable | reset_hold),
    .test_enable (scan_en),
    .gated_clk   (clk_smon)
  );

endmodule
