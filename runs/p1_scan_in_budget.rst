Placed timing with the functional scan_in budget
=================================================

The placed runs up to r8 had a setup WNS of -5.344 ns in func mode at the slow
corner. The two worst endpoints were the scan data pins of the first flop of
each chain, reached from ``scan_in`` under an input delay of 8.0 ns. The
first flop of chain 0 is the falling-edge ``disp_clk`` divider, so that path
had half a core cycle.

A setup false path from ``scan_in`` removed those paths but also removed the
bound on the crossing from ``core_clk`` (the clock of the ``scan_in`` input
delay) into the symbology link's first chain flop. The early sign-off check
then failed::

   FAIL  constrained  18 of 19 items passed
     fail crossings/func: core_clk to slink_clk: no bound on the paths to u_core.u_srx.group_capture[3]$_DFF_PN0_/SCD

The false path was dropped. The tester holds ``scan_in`` steady outside shift,
so the functional budget of ``scan_in`` is now 0.5 to 1.0 ns and the 2.0 to
8.0 ns budget applies in shift only. The early check then passed all 19
``constrained`` items.

Placed result (``make place`` from a clean checkout, detailed placement, ideal
clocks, slow corner, func mode, 5% OCV, 0.261 ns setup uncertainty):

.. list-table::
   :header-rows: 1

   * - Figure
     - r8
     - this run
   * - Setup WNS (ns)
     - -5.344
     - -0.279
   * - Setup TNS (ns)
     - -9.362
     - -3.407
   * - Register-to-register WNS (ns)
     - +1.161
     - +1.049
   * - Window read stage slack (ns)
     - +1.001
     - +0.987
   * - Video and symbology buffer read stage slack (ns)
     - +1.178
     - +1.178
   * - Capture flop distance from its DOUT pin, window, max (um)
     - 31.4
     - 30.6
   * - Spine cell density (%)
     - 28.0
     - 26.2

The worst paths left are the 13 display outputs. With ideal clocks the
``disp_clk`` capture edge carries none of the delay of its divider and output
pad, so these paths read about 5 ns pessimistic until the clock tree is
built::

   Startpoint: u_core.u_out.disp_video[0]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: disp_video[0] (output port clocked by disp_clk)
     0.318    0.318 ^ u_core.u_out.disp_video[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     4.490    4.978 ^ g_disp_video[0].u_pad.g_16ma.u_cell/pad (sg13g2_IOPadOut16mA)
    13.020   13.020   clock disp_clk (rise edge)
     0.000   13.020   clock network delay (ideal)
    -7.800    4.699   output external delay
    -0.279   slack (VIOLATED)

The window read stage, the tightest internal stage, comes next::

   Startpoint: u_core.u_window.u_bank2_m0.g_macro.u_macro
   Endpoint: u_core.u_fetch.word_e2[291]$_DFFE_PN0P_
     6.761    6.761 ^ u_core.u_window.u_bank2_m0.g_macro.u_macro/A_DOUT[35]
     0.156    6.917 ^ _46546_/Y (sg13g2_nor2b_1)
     0.177    7.094 ^ _46547_/X (sg13g2_a21o_1)
    -0.337    8.082   library setup time
     0.987   slack (MET)

Not checked here: hold (left to the clock tree and hold repair), global
routing and anything after it.
