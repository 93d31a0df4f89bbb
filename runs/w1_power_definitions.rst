W1: full load and idle defined, and what switches in idle
=========================================================

Up to run R14 the power check set idle from a chip reset against the
workload run, which has 40 active lines in 58 where the product has 768 in
800. Run W1 defined full load and idle in the plan (Idle power) before taking
any figure, built the cases and the check to match, and measured them on the
layout of the frozen RTL. These are the "before" figures for the clock gating
work. The RTL and the flow are unchanged.

Definitions and cases
---------------------

Full load is the production raster with both links sending a line frame in
every line time, random video and coverage, the workload run's bicubic map
and gamma curve, over display lines 32 to 39 of the first locked frame. Idle
is both links sending Idle words after the full-load lines stop, over lines
4 to 11 of the first display frame after the 816-line presence timeout. Each
window is eight whole lines, 19,200 core cycles.

The first definition of idle took it from a chip reset and held that register
contents were the one difference from idle after video. The measurement
disproved that, and idle was moved to after video in its own commit:

.. list-table:: Idle, routed netlist, typical corner (mW)
   :header-rows: 1

   * - Unit
     - After a reset
     - After video
   * - ``u_core.u_coord``
     - 0.382
     - 0.886
   * - ``u_core.u_vrx``, ``u_core.u_srx``
     - 1.632
     - 1.653
   * - the rest
     - 4.184
     - 4.184
   * - standard cells
     - 6.198
     - 6.723
   * - ratio to full load
     - 26.3%
     - 28.6%

After a reset the coordinate engine's step registers hold 0, so a step adds
nothing and fewer of its nets switch. The change raised the ratio.

Both windows come from the new ``fullload`` run of the model, written at build
time into ``build/checks/power/cases`` (948,904 entries a link, 17 MB, 23 s).
Its links send lines 0 to 71 of one frame, which keeps the streams inside the
bench and both links busy through display line 54. The stream bench now
compares every pixel of a locked frame that the case gives and checks
``disp_video`` is 0 outside DE and lock. The idle run of the routed netlist
compares the whole locked frame on its way to the idle window::

   dump ends at core cycle 3876083: display lines 4 to 11 of frame 2 (not locked), 19200 core cycles from cycle 3856883
   fullload: 3 frames seen, 1 compared; 781497 pixels compared, 4935 don't care, 0 mismatches; 0 video pixels not 0 outside DE or lock

The 4,935 don't-care pixels lie in display lines 0 to 13, which read window
lines not yet written.

Run W1 looked for a smaller activity format first. The simulator writes SAIF,
but only of the nets of the scope it is given, since it does not enter the
library cells. OpenSTA's ``read_saif`` annotates cell pins only and took 68
of 133,432 pins, the chip's ports. The dumps therefore stay VCD over eight
lines, 978 MB for full load and 319 MB for idle.

The check
---------

``check-power`` runs both dumps of the routed netlist and the ratio script.
Logic and repair cells that the tools name at the top level now take the unit
and clock root of the nearest register, gate, macro or pad they feed, so
that the tables hold no large "top level, other" row. The script prints both
states side by side by unit and by clock root. It fails where a dump does not
span the eight lines, where it annotates less than 99% of the pins, where a
root gate is open in idle or closed at full load, and where the cells do not
sum to the report's groups within 0.1%. Each of these was seen:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - full-load dump cut to 500 MB, through ``make check-power``
     - ``power: FAIL, build/checks/power/fullload.vcd spans 83479.900 ns,
       not the 8 lines of 166656.000 ns``
   * - full-load dump missing
     - ``power: FAIL, cannot read build/checks/power/missing.vcd``
   * - random text as the dump
     - ``power: FAIL, ... has no time scale``
   * - the RTL run's dump as full load
     - ``Annotated 68 pin activities``, ``power: FAIL, ... covers too few
       pins under the scope link_stream_tb/dut``
   * - the two dumps swapped
     - ``power: FAIL, root gate u_core.u_clk_rst.u_window_gate.u_cell is
       open in the idle dump``
   * - the idle dump as full load
     - ``power: FAIL, root gate u_core.u_clk_rst.u_window_gate.u_cell is
       closed in the full load dump``
   * - one expected pixel changed in the case, RTL run
     - ``expected 638, got 639``, ``PIXELS: FAIL``, exit 1
   * - a locked window asked of the idle case
     - ``the run ended before the dump window opened``, exit 1

The first version of the script passed the RTL dump, at a ratio of 100%. The
activity of the idle run stood in for every pin that the second dump missed.
The script now clears all activity before each dump.

Before figures
--------------

``make check-power`` on the layout of the frozen RTL, built with
``make layout`` into an empty build folder::

   standard-cell power: idle 6.723 mW, full load 23.537 mW
   idle ratio: 28.6% (limit 15.0%)
   power: FAIL, idle ratio 28.6% is above 15.0%

.. list-table:: By unit, with the clock tree of each root (mW)
   :header-rows: 1

   * - Unit
     - Idle
     - Full load
   * - top level, tree of ``u_pad_core_clk.u_cell``
     - 1.390
     - 1.390
   * - ``u_core.u_coord``
     - 0.886
     - 3.772
   * - ``u_core.u_vrx``
     - 0.872
     - 0.869
   * - ``u_core.u_srx``
     - 0.782
     - 0.890
   * - top level, tree of ``u_pad_slink_clk.u_cell``
     - 0.420
     - 0.420
   * - top level, tree of ``u_pad_vlink_clk.u_cell``
     - 0.397
     - 0.397
   * - ``u_core.u_timing``
     - 0.389
     - 0.398
   * - ``u_core.u_clk_rst``
     - 0.240
     - 0.258
   * - ``u_core.u_vbuf``
     - 0.231
     - 0.543
   * - ``u_core.u_out``
     - 0.223
     - 0.271
   * - ``u_core.u_sbuf``
     - 0.215
     - 0.584
   * - ``u_core.u_vmon``
     - 0.135
     - 0.130
   * - ``u_core.u_smon``
     - 0.134
     - 0.130
   * - ``u_core.u_regs``
     - 0.127
     - 0.137
   * - ``u_core.u_regq``
     - 0.122
     - 0.128
   * - top level, fillers and decap cells
     - 0.111
     - 0.111
   * - ``u_core.u_status``
     - 0.025
     - 0.025
   * - pad ring (standard cells before the output pads)
     - 0.013
     - 0.039
   * - ``u_core.u_comp``
     - 0.002
     - 2.000
   * - ``u_core.u_fetch``
     - 0.001
     - 4.123
   * - ``u_core.u_window``
     - 0.000
     - 0.576
   * - ``u_core.u_curve``
     - 0.000
     - 0.303
   * - top level, tree of the window gate
     - 0.000
     - 2.486
   * - top level, tree of the compositor gate
     - 0.000
     - 1.789
   * - top level, tree of the coordinate gate
     - 0.000
     - 1.763
   * - trees of the register file and FIFO gates, and other cells
     - 0.008
     - 0.007
   * - standard cells
     - 6.723
     - 23.537

.. list-table:: By clock root of the registers each cell serves (mW)
   :header-rows: 1

   * - Root
     - Idle
     - Full load
   * - ``core_clk`` pad, ungated
     - 2.687
     - 2.753
   * - ``vlink_clk`` pad
     - 1.521
     - 1.525
   * - ``slink_clk`` pad
     - 1.476
     - 1.594
   * - coordinate gate
     - 0.886
     - 5.534
   * - compositor gate
     - 0.003
     - 4.453
   * - window gate
     - 0.002
     - 7.488
   * - register file and FIFO gates
     - 0.022
     - 0.038
   * - no clock (fillers, decap and tie cells)
     - 0.126
     - 0.151

These rows are not comparable with R14's table, whose "other cells at the top
level" held all synthesized logic. Lines 40 to 47 of the same frame gave
23.569 mW at full load, 0.14% above lines 32 to 39.

What switches in idle
---------------------

``make power-idle-toggles`` lists the idle power by kind of cell and unit,
and the busiest cells and nets. The limit allows 3.531 mW of idle, so 3.19 mW
must go. Grouped by cause:

.. list-table::
   :header-rows: 1

   * - Cause
     - Cells
     - Idle (uW)
     - Share of idle
     - Share of full load
   * - link-side registers that hold their value
     - 596
     - 1,410
     - 21.0%
     - 6.0%
   * - ungated ``core_clk`` tree
     - 135
     - 1,390
     - 20.7%
     - 5.9%
   * - ungated core-side registers
     - 216
     - 1,114
     - 16.6%
     - 4.7%
   * - coordinate engine behind its closed gate
     - 921
     - 886
     - 13.2%
     - 3.8%
   * - link clock trees
     - 149
     - 817
     - 12.1%
     - 3.5%
   * - receivers following the Idle words
     - 3,146
     - 754
     - 11.2%
     - 3.2%
   * - display path, ``disp_clk`` divider and raster
     - 866
     - 159
     - 2.4%
     - 0.7%
   * - fillers and decap cells, leakage
     - 162,803
     - 111
     - 1.7%
     - 0.5%
   * - the rest (clock gates' own clock pins 16 uW, latches 7 uW)
     -
     - 82
     - 1.2%
     - 0.3%
   * - standard cells
     -
     - 6,723
     - 100%
     - 28.6%

* Link-side registers that hold their value. Over the window their outputs
  never switch, and the power is that of their clock pins on the running link
  clocks: ``u_srx`` 203 flops (486 uW), ``u_vrx`` 175 (422 uW), ``u_vbuf`` 98
  (225 uW), ``u_sbuf`` 94 (215 uW), ``u_regq`` 18 (41 uW) and the link side of
  ``u_clk_rst`` 8 (21 uW).
* Ungated ``core_clk`` tree. 135 buffers (13 ``sg13g2_buf_16``, 26
  ``buf_8``, 46 ``buf_4``, 50 ``buf_2``) serve 225 sinks: 215 flops, the
  three root gates, the six register file gates and the inverter ahead of the
  divider flop. Large buffers drive few pins, for example
  ``clkbuf_leaf_0__00924_`` (``buf_16``, 45.6 uW) drives five.
* Ungated core-side registers. 216 flops: ``u_timing`` 66 (330 uW),
  ``u_clk_rst`` 30 (180 uW), ``u_out`` 26 (136 uW), ``u_vmon`` 27 (135 uW),
  ``u_smon`` 27 (134 uW), ``u_regs`` 19 (95 uW), ``u_regq`` 16 (80 uW),
  ``u_status`` 5 (25 uW). Most hold their value.
* Coordinate engine behind its closed gate. ``pixel_step`` comes from the
  ungated ``u_timing`` and switches 0.853 times a core cycle in every active
  line, in idle too. It selects the next state of the step registers, so 313
  cells follow it (503 uW, among them the repair buffers of its fan-out), and
  the 608 stopped registers take 376 uW of internal power at their switching
  data pins. The three busiest are ``_38653_`` (7.4 uW), ``_39059_`` (7.0 uW)
  and ``rebuffer8515`` (5.9 uW).
* Link clock trees. 85 buffers on ``slink_clk`` (420 uW) and 64 on
  ``vlink_clk`` (397 uW).
* Receivers following the Idle words. 61 registers that switch (324 uW),
  2,708 logic cells of the decoders and alignment (373 uW), 329 repair
  buffers (39 uW) and 48 hold cells on the link data paths (18 uW). The hold
  cells are small.
* Display path. ``u_timing.pixel_phase`` reaches the ``disp_clk`` divider
  through two repair inverters, one of them in a fan-out of six, and the
  divider reaches its pad through three more. Each switches once a core
  cycle, and the nets of ``rebuffer8765``, ``rebuffer6616`` and
  ``rebuffer9077`` take 19.1, 14.5 and 12.1 uW. ``disp_clk``, the raster and
  the zero video run in idle by the specification.

Repair buffers take 419 uW of idle in all, 243 uW of it in the coordinate
engine. Busiest nets outside the gated units, from the report::

   net                       driver                    toggles  loads switching (uW)
   clknet_leaf_0__00924_     clkbuf_leaf_0__00924_       2.000      5     28.13
   net8765                   rebuffer8765                1.000      1     19.10
   clknet_3_2_0__00924_      clkbuf_3_2_0__00924_        2.000      1     17.96
   clknet_10_7_0__00924_     clkbuf_10_7_0__00924_       2.000      2     15.72
   net6616                   rebuffer6616                1.000      1     14.46

Wall times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make layout``, synthesis to GDS
     - 2 min 32 s
   * - ``make check-power`` from empty dumps
     - 11 min 14 s
   * - full-load dump alone, 2,023,283 core cycles
     - 2 min 30 s
   * - idle dump alone, 3,876,083 core cycles
     - 7 min 39 s
   * - ratio script alone, with both dumps present
     - 1 min 22 s
   * - ``make power-idle-toggles``
     - 1 min 5 s
   * - ``make check-reset``, with the new stream bench
     - 1 min 4 s

Not checked
-----------

* Full load was not averaged over a whole frame, only over lines 32 to 39
  and, once, 40 to 47.
* Idle after video depends on the state the coordinate engine holds when the
  gates close, which follows the map and where video stops. Only the map and
  stop point of the ``fullload`` run were measured.
* Typical corner only, and without the macros and pads, as defined.
* A cell that feeds registers of several units counts in the unit of the
  nearest one.
* ``check-power`` still runs outside CI. ``make checks`` and the sign-off
  bench were not run; the committed cases and the sign-off bench are
  unchanged, and the committed cases written again came out byte for byte.
