R5: chain ends
==============

The link domains now start chain 1, which then takes the second half of
core_clk, so both chains end in the core domain. A chain ends on the flop of
its last domain that is nearest its scan output pad, and that flop may be
neither a pin-side capture flop nor one that captures a crossing. The planner
marks 1,104 flops as crossing captures, because their D cone reaches another
clock or they start a reset synchronizer.

The first try failed in the planner with ``no flop can end chain 1``. The
search looked only at the last 50 flops, and they all lay along the
symbology buffer's capture row. The search now covers the whole last
segment::

   PASS  scan chain 0 end: ends on u_core.u_comp.slot_odd[123]$_DFFE_PP0P_
   PASS  scan chain 1 end: ends on u_core.u_regs.coef_u[363]$_DFFE_PP0P_
   PASS  scan balance: lengths [2532, 2532], allowed spread 4

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - Register and macro paths, WNS (ns)
     - 0.591
     - 1.172
   * - Setup TNS (ns)
     - -11.205
     - -9.419
   * - Worst scan output path (ns)
     - -1.439
     - met
