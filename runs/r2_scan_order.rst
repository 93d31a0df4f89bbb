R2: chains by clock root
========================

The chains were now grouped by clock root. ``scan_in[0]`` started with the
divider flop and ran on through core_clk, and the lockup latches fell from
three to two. Both chains passed the floorplan check. With the deeper trace,
the report now showed what R1 had missed::

   figure window_read_slack_ns 0.428
   figure window_capture_distance_um max 602.5 mean 101.1 over 321 loads, 191 loads not on a flop
   figure sbuf_read_slack_ns 0.567
   figure sbuf_capture_distance_um max 693.0 mean 267.4 over 64 loads, 0 loads not on a flop

The read stage has about 1.5 ns for the wire, the capture setup and the skew,
and the macro's clock-to-output changes with its load. The capture flops had
drifted up to 700 um from their pins, pulled by their fan-out. The window's
lane selects take bits from across the whole macro, and the symbology buffer's
data goes to the compositor. Design repair then buffered the long DOUT nets
(``max_cap`` and ``rebuffer`` cells on ``A_DOUT``). The window read slack
changed from 0.919 to 0.428 ns between R1 and R2 on the same netlist. Only the
scan wires had changed, so these flops had no fixed place.

Fix for R3: hold the capture flops, and the enable logic ahead of them, in the
channel in front of their pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - Window read slack (ns)
     - 0.919
     - 0.428
   * - sbuf read slack (ns)
     - 0.968
     - 0.567
   * - Window capture distance max (um)
     - not measured
     - 602.5
   * - Lockup latches
     - 3
     - 2
