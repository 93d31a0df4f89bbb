# SINKS PER CLOCK ROOT OF THE ECO DESIGN
# The frozen design's table with the 114 registers that the patched RTL adds, counted per root in the synthesized
# netlists of the frozen and the patched RTL. New registers hang from leaf buffers of their own below the frozen
# tree, so roots, parents and windows stay.
#   u_window_gate  +74  the fetch unit's held-line bounds and last column (held_before, held_last, shown_last,
#                       column_last, 12 each), display line (10), outside tests and flags (outside_e1 6,
#                       neighbour_out_e2 4, shown_e1, outside_e3, outside_e4, sample_outside) and the curve's
#                       outside_e6 and video_outside
#   u_comp_gate     +1  short_line_event
#   u_coord_gate   +29  the top 2 bits of u and 7 of v with their accumulator and line-start bits, which the
#                       frozen netlist had left out
#   u_pixel_gate    +1  outside_shown in the output stage
#   u_always_gate   +1  tail_started of the display timing
#   u_raster_gate   +8  BORDER_LEVEL
set clock_roots {
  {core_clk  u_core.u_clk_rst.u_window_gate.u_cell  pad  741  0  8  {0 1.2}     {1.95 2.50}}
  {core_clk  u_core.u_clk_rst.u_comp_gate.u_cell    pad  648  0  4  {0 1.2}     {1.95 2.50}}
  {core_clk  u_core.u_clk_rst.u_coord_gate.u_cell   pad  637  0  0  {0 1.2}     {1.95 2.50}}
  {core_clk  u_core.u_clk_rst.u_pixel_gate.u_cell   pad   59  0  0  {0 1.2}     {1.95 2.45}}
  {core_clk  u_core.u_clk_rst.u_timer_gate.u_cell   pad   25  0  0  {0 1.2}     {1.95 2.50}}
  {core_clk  u_core.u_clk_rst.u_vmon_gate.u_cell    pad   12  0  0  {0 1.2}     {1.95 2.50}}
  {core_clk  u_core.u_clk_rst.u_smon_gate.u_cell    pad   12  0  0  {0 1.2}     {1.95 2.50}}
  {core_clk  u_core.u_clk_rst.u_always_gate.u_cell  pad   99  1  0  {0 0.65}    {1.95 2.50}}
  {core_clk  u_core.u_regq.u_read_gate.u_cell       u_core.u_clk_rst.u_always_gate.u_cell    8  0  0  {0 1.2}    {1.95 2.50}}
  {core_clk  u_core.u_regs.u_control_gate.u_cell    u_core.u_clk_rst.u_always_gate.u_cell   28  0  0  {0 1.2}    {1.95 2.50}}
  {core_clk  u_core.u_regs.u_list0_gate.u_cell      u_core.u_clk_rst.u_always_gate.u_cell  992  0  0  {0 1.2}    {1.95 2.50}}
  {core_clk  u_core.u_regs.u_list1_gate.u_cell      u_core.u_clk_rst.u_always_gate.u_cell  992  0  0  {0 1.2}    {1.95 2.50}}
  {core_clk  u_core.u_regs.u_replay_gate.u_cell     u_core.u_clk_rst.u_always_gate.u_cell   31  0  0  {0 1.2}    {1.95 2.50}}
  {core_clk  u_core.u_regs.u_raster_gate.u_cell     u_core.u_clk_rst.u_always_gate.u_cell  108  0  0  {0 1.2}    {1.95 2.50}}
  {core_clk  u_core.u_regs.u_coef_u_gate.u_cell     u_core.u_clk_rst.u_always_gate.u_cell  384  0  0  {0 1.2}    {1.95 2.50}}
  {core_clk  u_core.u_regs.u_coef_v_gate.u_cell     u_core.u_clk_rst.u_always_gate.u_cell  384  0  0  {0 1.2}    {1.95 2.50}}
  {core_clk  u_core.u_regs.u_curve_gate.u_cell      u_core.u_clk_rst.u_always_gate.u_cell  170  0  0  {0 1.2}    {1.95 2.50}}
  {vlink_clk u_core.u_vrx.u_frame_gate.u_cell       pad  184  0  2  {0 0.65}    {}}
  {vlink_clk pad                                    {}   134  0  0  {}          {}}
  {slink_clk u_core.u_srx.u_frame_gate.u_cell       pad  216  0  2  {0 0.65}    {}}
  {slink_clk u_core.u_regq.u_entry_gate.u_cell      pad  264  0  0  {}          {}}
  {slink_clk pad                                    {}   154  0  0  {}          {}}
}
