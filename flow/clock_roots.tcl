# SINKS PER CLOCK ROOT
# A sink's root is the nearest clock gate on its clock path, or the clock pad where there is none. Each row
# gives the clock, the root, the root above it, the rising-edge flops, falling-edge flops and macro clock
# pins behind it, and at the slow corner from the clock's pad input the window of the root's own clock pin
# and of its sinks (ns). An empty window is not checked here. Counts are those of the synthesized netlist.
set clock_roots {
  {core_clk  u_core.u_clk_rst.u_window_gate.u_cell  pad  667  0  8  {0 1.2}     {1.95 2.50}}
  {core_clk  u_core.u_clk_rst.u_comp_gate.u_cell    pad  647  0  4  {0 1.2}     {1.95 2.50}}
  {core_clk  u_core.u_clk_rst.u_coord_gate.u_cell   pad  608  0  0  {0 1.2}     {1.95 2.50}}
  {core_clk  u_core.u_clk_rst.u_pixel_gate.u_cell   pad   58  0  0  {0 1.2}     {1.95 2.45}}
  {core_clk  u_core.u_clk_rst.u_timer_gate.u_cell   pad   25  0  0  {0 1.2}     {1.95 2.50}}
  {core_clk  u_core.u_clk_rst.u_vmon_gate.u_cell    pad   12  0  0  {0 1.2}     {1.95 2.50}}
  {core_clk  u_core.u_clk_rst.u_smon_gate.u_cell    pad   12  0  0  {0 1.2}     {1.95 2.50}}
  {core_clk  u_core.u_clk_rst.u_always_gate.u_cell  pad   98  1  0  {0 0.65}    {1.95 2.50}}
  {core_clk  u_core.u_regq.u_read_gate.u_cell       u_core.u_clk_rst.u_always_gate.u_cell    8  0  0  {0 1.2}    {1.95 2.50}}
  {core_clk  u_core.u_regs.u_control_gate.u_cell    u_core.u_clk_rst.u_always_gate.u_cell   28  0  0  {0 1.2}    {1.95 2.50}}
  {core_clk  u_core.u_regs.u_list0_gate.u_cell      u_core.u_clk_rst.u_always_gate.u_cell  992  0  0  {0 1.2}    {1.95 2.50}}
  {core_clk  u_core.u_regs.u_list1_gate.u_cell      u_core.u_clk_rst.u_always_gate.u_cell  992  0  0  {0 1.2}    {1.95 2.50}}
  {core_clk  u_core.u_regs.u_replay_gate.u_cell     u_core.u_clk_rst.u_always_gate.u_cell   31  0  0  {0 1.2}    {1.95 2.50}}
  {core_clk  u_core.u_regs.u_raster_gate.u_cell     u_core.u_clk_rst.u_always_gate.u_cell  100  0  0  {0 1.2}    {1.95 2.50}}
  {core_clk  u_core.u_regs.u_coef_u_gate.u_cell     u_core.u_clk_rst.u_always_gate.u_cell  384  0  0  {0 1.2}    {1.95 2.50}}
  {core_clk  u_core.u_regs.u_coef_v_gate.u_cell     u_core.u_clk_rst.u_always_gate.u_cell  384  0  0  {0 1.2}    {1.95 2.50}}
  {core_clk  u_core.u_regs.u_curve_gate.u_cell      u_core.u_clk_rst.u_always_gate.u_cell  170  0  0  {0 1.2}    {1.95 2.50}}
  {vlink_clk u_core.u_vrx.u_frame_gate.u_cell       pad  184  0  2  {0 0.65}    {}}
  {vlink_clk pad                                    {}   134  0  0  {}          {}}
  {slink_clk u_core.u_srx.u_frame_gate.u_cell       pad  216  0  2  {0 0.65}    {}}
  {slink_clk u_core.u_regq.u_entry_gate.u_cell      pad  264  0  0  {}          {}}
  {slink_clk pad                                    {}   154  0  0  {}          {}}
}
