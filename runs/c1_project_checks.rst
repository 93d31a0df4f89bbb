C1: the project's own checks
============================

Four targets of the chip are not measured by the sign-off command: the
coordinate latency, unknown control outputs after reset, the idle power ratio
and the utilization. Each now has a check that ``make signoff`` runs through
the ``checks`` target. The latency, reset and utilization checks take a few
minutes together and also run in CI. The power check needs two dumps of the
netlist and about 16 minutes, so it runs at sign-off only.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Input
     - Make target
   * - Latency
     - at most 9 core cycles
     - synthesized netlist
     - ``check-latency``
   * - Unknown outputs
     - none after reset, links idle and running
     - RTL and synthesized netlist in four states
     - ``check-reset``
   * - Idle power
     - at most 15% of the workload's
     - synthesized netlist and its dumps
     - ``check-power``
   * - Utilization
     - at most 53%
     - placed DEF
     - ``check-utilization``

Every check exits non-zero on a missing input, a run that ends early or a
time-out. Each was also run once on a bad input, which is not committed.

Latency
-------

The check follows the synthesized netlist from the coordinate issue register
(``u_coord.coord_u`` and ``coord_v``) through logic, registers and the window
macros to the ``disp_video`` pads, and takes the shortest chain. A macro counts
as one stage, and so does a register behind an inferred clock gate whose
enable the chain reaches. The issue register is cycle 0, as in the Latency
section of the Manapouri-CMP plan, so the count is the number of register
stages including both ends. ``coord_valid`` is left out because it reaches
the pads as soon by way of the compositor and the frame lock, which says
nothing about the coordinate.

::

     cycle  0  u_core.u_coord.coord_u[10]$_DFFE_PN0P_
     cycle  1  u_core.u_fetch.fu_e1[2]$_DFF_PN0_
     cycle  2  u_core.u_fetch.fu_e2[2]$_DFF_PN0_
     cycle  3  u_core.u_fetch.fu_e3[2]$_DFF_PN0_
     cycle  4  u_core.u_fetch.h0[10]$_DFF_PN0_
     cycle  5  u_core.u_fetch.sample[4]$_DFF_PN0_
     cycle  6  u_core.u_curve.offset[10]$_DFF_PN0_
     cycle  7  u_core.u_curve.video[4]$_DFF_PN0_
     cycle  8  u_core.u_out.disp_video[4]$_DFFE_PN0P_
   latency: 9 register stages, 8 clock edges after issue (limit 9 cycles)

The chain matches the plan stage by stage, and the Latency section of the
Manapouri-CMP interface, which puts the issue 8 cycles before the output
registers. The netlist of the proposed synthesis script gives the same 9
stages. A copy of the RTL with one more register in front of the pad
registers in ``disp_out`` was synthesized with the committed script, and the
check then found 10 stages and failed.

Unknown outputs after reset
---------------------------

The bench ``tests/link_stream_tb.sv`` drives the link streams of a case of
the sign-off bench with its reset timing and symbology offset, and samples
``disp_clk``, the raster outputs, the four status pins and ``scan_out`` at
every falling core clock edge from the fourth cycle of reset on. The run fails
if any of them is unknown, or if it ends before its cycle count.

.. list-table::
   :header-rows: 1

   * - Design
     - Case
     - Core cycles checked
     - In frame lock
     - Unknown
   * - RTL
     - idle
     - 12,048
     - 0
     - 0
   * - RTL
     - workload
     - 663,193
     - not counted
     - 0
   * - netlist, committed script
     - idle
     - 12,048
     - 0
     - 0
   * - netlist, committed script
     - workload, whole run
     - 663,193
     - 516,722
     - 0
   * - netlist, proposed script
     - idle
     - 12,048
     - 0
     - 0
   * - netlist, proposed script
     - workload, first 200,000 cycles
     - 200,048
     - 53,577
     - 0

The netlist runs with the kit's cell models and their delays off. In the
check the netlist runs the workload case only up to cycle 200,000, past the
first lock, which keeps ``check-reset`` at about two minutes.

A copy of the RTL whose ``stat_alarm`` flop had lost its reset failed the idle
case with all 12,048 cycles unknown (``status 000x``).

Idle power
----------

Standard-cell power comes from the power report of OpenSTA at the typical
corner, with the activity of a dump of the netlist in each case. Macros and
pads are left out. The dumps cover core cycles 2,000 to 12,000 of the idle
case and one whole locked frame of the workload case, 139,200 cycles from
cycle 286,000. The check also fails when a dump covers fewer than 99% of the
pins, which is what a wrong scope gives. Run with a wrong scope, and with a
missing dump, it failed before any power was computed. This is an estimate
from the synthesized netlist, with no clock tree, no parasitics and no repair
buffers.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Idle (mW)
     - Workload (mW)
     - Ratio
   * - committed script, 3 root gates
     - 17.61
     - 29.27
     - 60.2%
   * - proposed script, 459 gates
     - 10.85
     - 17.40
     - 62.4%

The first row is the result of ``make check-power``, which took 16 minutes.
An earlier dump of the same idle case gave 17.53 mW, 0.5% less, and the
breakdown below comes from that dump. The cause of the difference has not
been found.

The ratio misses 15% by far. Most of the idle power is in the register file,
which runs on the ungated clock:

.. list-table::
   :header-rows: 1

   * - Idle power (mW)
     - Committed
     - Proposed
   * - ``u_regs``, pending list (``list_entry``, 992 flops)
     - 6.12
     - 6.12
   * - ``u_regs``, coefficients (``coef_u``, ``coef_v``, 768 flops)
     - 4.74
     - 0.00
   * - ``u_regs``, curve points (170 flops)
     - 1.05
     - 0.00
   * - ``u_regs`` in all
     - 12.83
     - 6.40
   * - link receivers ``u_vrx`` and ``u_srx``
     - 1.39
     - 1.39
   * - register FIFO ``u_regq``
     - 0.90
     - 0.85
   * - cells named at the top level (buffers, inferred gates)
     - 0.61
     - 0.95
   * - everything else
     - 1.80
     - 1.27
   * - standard cells
     - 17.53
     - 10.85

Almost all of it is the clock pins of flops that hold their value. With the
inferred gates the coefficients and curve points cost nothing in idle. The
pending list stays ungated: its write enable is decoded from the kind bits of
the register FIFO word, which come from storage on the symbology link clock
through the crossing bound, and synthesis keeps the multiplexer of any enable
on such a path. The timing report shows the path from ``u_regq.entries`` on
``slink_clk`` to ``list_entry`` under that bound. A trial synthesis without
the bound timed the crossing between the two unrelated periods instead, and
the pending list was still not gated.

Gating the pending list would take an RTL change, such as a core-side
register for the FIFO word ahead of the list write. Even then the idle
estimate would be about 4.7 mW against 11.3 mW (42%), far above 15%.

Note that the workload case runs a raster of 40 active lines in 58, where the
real display has 768 in 800, so its average understates full load. The
layout's clock tree will add power to both runs, and the ungated part of it
counts fully in idle.

Utilization
-----------

The check adds the LEF area of every standard cell and macro in the placed
DEF and divides by the area of the rows' bounding box. Pads, corners and bond
pads are left out. The limit is the plan's starting target of 53%.

::

   core       2179.20 x 2177.28 um = 4,744,729 um2
   standard cells   35343        583,553 um2
   macros              12      1,803,420 um2
   utilization 50.3% (limit 53.0%)

A copy of the DEF without the top tenth of its rows gave 55.9% and failed.

Not checked
-----------

* ``make ci`` was not run in full, because its placement steps share
  ``build/pnr`` with the layout work in progress. The three steps added to it
  were run by themselves.
* The power check has not run on a routed netlist with parasitics.
* The latency check reads the synthesized netlist, not the placed one.
