R11: the first whole sign-off run
=================================

The whole sign-off run read the R11 layout (``build/pnr/final.def`` and
``final.gds``). Timing, power, supply, macros and LVS passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 42 of 42, setup +0.270 ns, hold +0.041 ns
   * - clocks, corners, parasitics, electrical
     - 22 of 22, 12 of 12, 3 of 3, 19 of 19
   * - placement, macros, grid, antenna
     - 3 of 3, 11 of 11, 11 of 11, 1 of 1
   * - power, ir
     - 5 of 5, 2 of 2
   * - equiv, rtl, gatesim, bench
     - 6 of 6, 7 of 7, 24 of 24, 17 of 17
   * - lvs
     - 25 of 25

These items failed:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``routing/top_layer``
     - 68 nets above Metal5
     - signal ports on the bond pads in TopMetal2, moved to Metal5 in R12
   * - ``structure/latch``
     - 2 latches
     - the two scan lockup latches (``scan_lockup_1_0``, ``scan_lockup_1_1``)
       are not listed under ``[[allow]]`` in the sign-off configuration
   * - ``crossings/reset/rst_n``
     - 11 of 12
     - open on the pending list. The stage 1 flop of the video link's base
       reset synchronizer also drives the lockup latch ``scan_lockup_1_1``,
       which the chain stitching placed behind it
   * - ``constrained/crossings/func``
     - 18 of 19
     - the scan path from ``core_clk`` into
       ``u_core.u_srx.group_capture[3]`` SCD has no bound in func
   * - ``drc``, 3 of 9
     - AFil.g 30.96%, GFil.g 13.85%, M1.j 29.69%, M2.j 27.89%, M1Fil.h
       2 windows, M2Fil.h 6 windows
     - metal fill too coarse for the rows, and too little room for Activ and
       GatPoly fill outside the cells (R12)
   * - ``mutants/pending``
     - 2 of 3
     - the pending row for the mutants is stale, because the mutants now
       pass

Of the drc decks, the front-end, back-end, well and extra-rule parts found
no marker outside the density rules. The back-end deck's 1,160 Pad.fR markers,
where the kit's bond pads meet its pad cells, are noted and not counted.

The routing and density fails are the ones that the stages after placement
caused. The
latch, crossing and constraint items come from the scan stitching of the
placement flow and from the sign-off configuration and SDC, which this run
did not change.

The run ended after 110 minutes with::

   SIGNOFF FAIL manapouri (not signed off): 23 passed; failed: mutants, structure, routing, drc, constrained, record; open: crossings; not applicable: frozen, rebuilt, levels, faults

The ``record`` item failed because ``runs/signoff.csv`` has no row for the
design yet (a run with ``--record`` writes it). The run's main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power, of which clock and pads (mW)
     - 51.99, 9.80 and 15.94
   * - Static IR drop
     - 0.25% (3.0 mV)
   * - core_clk latency, slow (ns)
     - 2.369
   * - Clock skew (ns)
     - 0.606
   * - Clock slew (ps)
     - 76
   * - Signal wire (m)
     - 2.40, none on Metal1

Note that the run's clock skew figure, 0.606 ns, is above the 0.6 ns of the
specification, while the clock tree check reads 0.350 ns over the rising-edge
flops and the 12 macro pins from late arrivals. The run did not fail on it,
and the two have not been reconciled.
