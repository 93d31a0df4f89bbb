R1: first layout on the derived floorplan
=========================================

This was the first run of the whole flow on the full netlist (30,249 cells,
5,064 flops). The floorplan script printed::

   pad ring        2600.0 um (28 pads of 80 um, corners of 180 um)
   die             2880.0 x 2880.0 um (bond pad 70 um, seal ring offset 70 um)
   core            2179.20 x 2177.28 um, 4.745 mm2
   macros          12, 1.803 mm2, 38.0% of the core
   warp window     1719.0 x 1038.1 um, east strip 180.3 um

Every stage passed its checks, and the flow took 38 s on 4 threads. The worst
setup path runs from ``scan_in[0]`` into SCD of the disp_clk divider, the one
falling-edge flop::

   8.000    8.000 v input external delay
   0.790    9.036 v g_scan_in[0].u_pad.u_cell/p2c (sg13g2_IOPadIn)
            3.693   data required time
           -5.344   slack (VIOLATED)

The functional constraints time ``scan_in`` with an 8.0 ns input delay, and
case analysis on ``scan_en`` leaves the SCD setup arc in place, because the
Liberty arc has no condition on SCE. Placement cannot fix this. It
needs a false path from ``scan_in`` in the functional mode, and it stays
open in every later run.

Two problems were found in the scan order. Chain 0 ran core_clk (falling),
slink_clk, vlink_clk and then core_clk (rising), with three lockup latches.
The first latch followed the falling-edge flop. A latch gated by an inverted
clock opens on the same edge that a falling-edge flop captures on, so the
falling flop must lead its chain. The second problem was in the report. The
window capture distance was not reported at all, because the window read data
passes an enable mux (``a22oi`` and ``inv``) before its flop.

Fixes for R2:

* order chains by clock root, with falling-edge flops first inside core_clk,
  and put lockup latches only where the root changes;
* follow read data through up to three cells to find the capture flop.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
   * - Setup WNS / TNS (ns)
     - -5.344 / -10.918
   * - Window / vbuf / sbuf read slack (ns)
     - 0.919 / 1.139 / 0.968
   * - sbuf capture distance, max / mean (um)
     - 230.3 / 71.4
   * - Utilization after repair
     - 50.4%

Hold, routing and DRC were not run.
