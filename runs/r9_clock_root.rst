R9: the clock root beside the core_clk pad
==========================================

The first clock tree was built on the R8 placement with trunk buffers at most
200 um apart and the three root gates where the placer had left them. The
placer pulls each gate toward its loads, so they stood well up the spine and
above the window:

.. list-table::
   :header-rows: 1

   * - Root gate
     - Placed at (um)
     - From the pad (um)
   * - ``u_window_gate``
     - (1536, 862)
     - 700
   * - ``u_coord_gate``
     - (1504, 1399)
     - 1205
   * - ``u_comp_gate``
     - (1308, 1724)
     - 1474

Distances are Manhattan, from the middle of the inner edge of the
``core_clk`` pad at (1378, 320) um. The clock therefore ran up the
spine through a chain of single-fanout buffers to each gate and was spread
back from there. The slowest branch, into the coordinate engine, was 29
buffers deep, and the clock tree check failed on insertion::

   figure clock_insertion_ns 4.447 at u_core.u_coord.a_step[31]$_DFFE_PN0P_/CLK
   figure clock_skew_ns 0.491
   CHECK FAILED: insertion 4.447 ns at u_core.u_coord.a_step[31]$_DFFE_PN0P_/CLK is over 3.50 ns

At that point the check still counted from the port, with the 0.30 ns of the
board driver that the SDC models. Its first version also took the write clock
pins (``A_CLK``) of the four two-port buffers as ``core_clk`` sinks, because
the timer lists every clock pin of a register. It found 16 macro pins instead
of 12 and failed on that as well. Each pin is now held to its own clock.

R9b fixed the three gates in the first rows at the south end of the
spine, 10 um in from its west edge and within 130 um of the pad, as the plan
places the clock root. Trunk buffers may now stand 600 um apart. A
``sg13g2_buf_16`` drives that much Metal4 with about 20 ps of wire delay, so
the shorter spacing only added stages. The slowest branch fell to 16 buffers.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placement estimate)
     - R9a
     - R9b
   * - Insertion, latest sink (ns)
     - 4.447
     - 2.717
   * - Skew over flops and macro pins (ns)
     - 0.491
     - 0.359
   * - Setup WNS after repair (ns)
     - 0.256
     - 0.290
   * - Hold WNS after repair, slow / fast (ns)
     - 0.163 / 0.101
     - 0.107 / 0.100

The check now counts from the input of the ``core_clk`` pad. On the routed
layout of R11, with the kit's extraction rules, it reads::

   core_clk sinks: 4126 rising-edge flops, 12 macro clock pins, 1 falling-edge flops
   figure clock_insertion_ns 2.260 at u_core.u_fetch.word_e2[472]$_DFFE_PN0P_/CLK
   figure clock_skew_ns 0.350
   figure clock_macros_ns min 1.911 max 2.177 over 12 pins
   clock tree check passed: insertion 2.260 ns (limit 3.50), skew 0.350 ns (limit 0.60)

The macros are clocked 0.06 to 0.35 ns ahead of the flops, which adds to the
time of the read stages. To see the check fail, it was run on the placed R11
tree with limits of 2.0 ns and 0.2 ns::

   CHECK FAILED: insertion 2.439 ns at u_core.u_coord.d2_step[34]$_DFFE_PN0P_/CLK is over 2.00 ns
   CHECK FAILED: skew 0.373 ns between u_core.u_vbuf.u_mem0.u_macro/B_CLK and u_core.u_coord.d2_step[34]$_DFFE_PN0P_/CLK is over 0.20 ns

make stopped with exit status 2.

The falling-edge divider flop read 2.804 ns from the falling edge at the pad
input on the placed tree. On the routed layout the router's extraction gives
the bond pad net about 1.6 pF and a slow edge into the pad, and the figure
rises to 4.068 ns. Sign-off's extraction has 0.24 pF on that net, so the
routed figure for the divider is not a reliable reading.
