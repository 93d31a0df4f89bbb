R4: capture cells at their pins
===============================

Before global placement, the pin-side capture step now walks each read data
pin (``A_DOUT`` of the window, ``B_DOUT`` of the buffers) to its flop and puts
the flop and its enable logic on the nearer of the two rows past the halo,
centred on the pin. A window bit takes 21.1 um of row (flop, ``a22oi``,
``inv``) against a pin pitch of 12.3 um, so two rows are needed. The cells are
fixed (FIRM) and kept from resizing. The stitch step opens them only to
connect SCD. All 640 read pins got their cluster::

   pin-side capture: 640 clusters placed, 0 pins without a free cluster
   figure window_read_slack_ns 0.977
   figure window_capture_distance_um max 31.3 mean 27.3 over 512 loads, 0 loads not on a flop
   figure sbuf_capture_distance_um max 25.1 mean 24.9 over 64 loads, 0 loads not on a flop

The distances are measured from the pin to the flop's centre, and the 20 um
halo accounts for most of them. The design repair no longer buffers any DOUT
net.

One new failure came up. Chain 1 ended on a video link capture flop at the
west pads, whose Q then ran to ``scan_out[1]`` on the south edge::

   u_core.u_vrx.group_capture[9]$_DFF_PP0_ -> scan_out[1]   -1.439 slack (VIOLATED)

Fix for R5: end both chains in core_clk, on a movable flop near the scan
output pad.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R4
   * - Window / vbuf / sbuf read slack (ns)
     - 0.428 / 1.120 / 0.567
     - 0.977 / 1.178 / 1.178
   * - Window capture distance max (um)
     - 602.5
     - 31.3
   * - sbuf capture distance max (um)
     - 693.0
     - 25.1
   * - Register and macro paths, WNS (ns)
     - 1.944 (flops only)
     - 0.591
