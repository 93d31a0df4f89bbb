R6 to R8: the coordinate engine above the spine
===============================================

R6 ran the R5 flow on the current netlist (30,202 cells, 5,047 flops) and
met the read-stage targets again. It also showed the case that the
floorplan is meant to avoid. Of the coordinate engine's 608 registers, 268
sat in the window's spine, where they had followed the fetch unit's address
logic. The coefficients would then cross the window, and the spine would
fill with logic that belongs above it.

In R7 the engine's registers went into a region covering everything above
the window east of the video buffer. A region keeps all other cells out, so
the register file, compositor and display output were pushed west of the
video buffer and into the window's channels::

   figure centre_u_regs_um 510 1821 over 2079 registers
   figure centre_u_curve_um 633 951 over 32 registers
   figure setup_wns_internal_ns -0.009
   figure setup_tns_ns -137.323

For R8 the fence holds the engine's registers and the 6,617 cells in their
fan-in, which makes 100,364 um2. It is sized at 55% density and set at the
spine's north end, east of the video buffer, at 427 x 427 um::

   unit fence: 608 registers and 6617 cells of their fan-in, 100364 um2, in 1335.7 1409.6 1762.9 1836.8
   figure window_address_slack_ns 1.868
   figure density_spine_pct 28.0

No engine register is left in the spine. The register file is centred at
(1998, 1852) um, beside the fence and above the window. The compositor has
205 of its 424 registers at the spine's north end, which is where its write
bus enters the window.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
     - R8
   * - Engine registers in the spine
     - 268 of 608
     - 0
     - 0
   * - Window address slack (ns)
     - 2.469
     - 0.667
     - 1.868
   * - Register and macro paths, WNS (ns)
     - 1.480
     - -0.009
     - 1.161
   * - Setup WNS / TNS (ns)
     - -5.344 / -9.548
     - -5.451 / -137.323
     - -5.344 / -9.362
   * - Hold WNS, ideal clocks (ns)
     - -0.594
     - -0.239
     - -0.444
   * - Spine / channel 1 / channel 2 density
     - 34.9 / 24.9 / 45.4%
     - 40.5 / 32.7 / 53.3%
     - 28.0 / 25.3 / 39.5%

R8 is the current layout. Its setup paths at the slow corner, with 5% OCV and
the SDC's uncertainty, fall into three groups:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst (ns)
     - TNS (ns)
     - Cause
   * - ``scan_in`` to SCD, 2 endpoints
     - -5.344
     - -6.095
     - functional constraints time the scan inputs (see R1)
   * - display outputs, 13 endpoints
     - -0.273
     - -3.267
     - ideal clocks leave out disp_clk's source latency through its divider
       and pad. This shows up again once the clocks are propagated
   * - all other paths
     - +0.648 (inputs), +1.161 (registers and macros)
     - 0
     -

Leaving out the two ``scan_in`` paths, the worst slack is -0.273 ns, within
the -0.43 ns target. Hold is negative with ideal clocks (-0.444 ns). It is
left to the clock tree and hold repair, and so are routing, overflow after
global routing and DRC, none of which were run. A repeat of R8 from an empty
folder gave the same figures and the same picture.

.. list-table::
   :header-rows: 1

   * - Stage (4 threads)
     - Time (s)
   * - Floorplan and pads, macros, scan swap, grid
     - 0 to 2 each
   * - Global placement
     - 4 to 7
   * - Stitching, repair and timing-driven placement
     - 10 to 20
   * - Detailed placement
     - 3
   * - Whole ``place`` target with the checks and the picture
     - 30 to 49, with the machine's load
