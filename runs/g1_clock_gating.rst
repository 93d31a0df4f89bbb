G1: clock gating of the link receivers and the core branches
============================================================

This run builds the clock gating of the Manapouri-CMP plan (Clock gating,
with review rows G1 to G6) and measures its idle power. The RTL gains a frame
gate on each link receiver, five gates at the core clock root (pixel, timer,
two monitors and an always-on gate), gates for the register FIFO read side
and the register file's list control, and isolation gates on the CRC bytes
and the coordinate strobes. The layout fixes the eight root gates beside the
core_clk pad, each frame gate beside its link clock pad, and the always-on
units in a region east of the coordinate fence.

The layout was built from synthesis to ``build/pnr/final.gds`` with
``make layout ROUTE_THREADS=4``. The frozen RTL's layout was first built the
same way in the same build folder, and gave r14's clock tree figures and the
same 6.189 mW and 22.298 mW, so r14 stands for "before" below. Power comes
from ``make check-power`` as it stands on this branch, whose cases are those
of r14: idle is cycles 2,000 to 12,000 of the ``idle`` stream, full load is
one locked frame of the ``workload`` stream (139,200 cycles from cycle
286,000), both on the routed netlist with its extracted wires at the typical
corner. The production raster was not measured::

   standard-cell power: idle 3.387 mW, workload 19.876 mW
   idle ratio: 17.0% (limit 15.0%)
   power: FAIL, idle ratio 17.0% is above 15.0%

Idle power fell by 2.80 mW, but full load fell by 2.42 mW instead of the
planned 1.0 mW, so the limit fell with it to 2.98 mW. The check fails by
0.41 mW, and the item stays open.

Power by unit and clock root
----------------------------

Standard cells only, in mW. A "tree of" row holds the clock buffers named
after the nets that the root drives.

.. list-table::
   :header-rows: 1

   * - Part
     - Idle r14
     - Idle now
     - Planned
     - Workload r14
     - Workload now
   * - core_clk tree from the pad (the trunk to the root gates in this run)
     - 1.390
     - 0.077
     - 0.55 for the three trees
     - 1.390
     - 0.077
   * - tree of the always-on gate
     -
     - 0.511
     -
     -
     - 0.511
   * - tree of the pixel gate
     -
     - 0.187
     -
     -
     - 0.187
   * - other top-level cells (logic, repair and hold cells)
     - 1.005
     - 0.479
     - 0.52
     - 2.856
     - 2.862
   * - link receivers ``u_vrx``, ``u_srx``
     - 1.207
     - 0.779
     - 0.76
     - 1.193
     - 0.969
   * - link clock trees from the pads (video, symbology)
     - 0.817
     - 0.475
     - 0.45
     - 0.817
     - 0.475
   * - trees of the frame gates
     -
     - 0.000
     -
     -
     - 0.152
   * - display timing and output ``u_timing``, ``u_out``
     - 0.468
     - 0.208
     - 0.21
     - 0.452
     - 0.246
   * - buffers ``u_vbuf``, ``u_sbuf``
     - 0.440
     - 0.029
     - 0.03
     - 1.055
     - 0.800
   * - clock and reset unit ``u_clk_rst`` (root gates included)
     - 0.216
     - 0.243
     - 0.40 for these six rows
     - 0.231
     - 0.262
   * - monitors ``u_vmon``, ``u_smon``
     - 0.268
     - 0.152
     -
     - 0.247
     - 0.145
   * - register FIFO ``u_regq``
     - 0.121
     - 0.089
     -
     - 0.111
     - 0.081
   * - register file ``u_regs``
     - 0.115
     - 0.020
     -
     - 0.118
     - 0.021
   * - status ``u_status``
     - 0.025
     - 0.025
     -
     - 0.025
     - 0.025
   * - strobe isolation
     -
     - 0.000
     -
     -
     - 0.002
   * - fillers and decap cells
     - 0.111
     - 0.112
     - 0.11
     - 0.111
     - 0.112
   * - window, fetch, compositor, coordinates, curve and the trees of
       their root gates
     - 0.007
     - 0.001
     - 0.02
     - 13.692
     - 12.911
   * - trees of the register file, FIFO and timer and monitor gates
     - 0.000
     - 0.000
     -
     - 0.000
     - 0.036
   * - standard cells
     - 6.189
     - 3.387
     - 3.05
     - 22.298
     - 19.876

What worked as planned: the CRC and strobe isolation took 0.53 mW off the
top-level cells, the frame gates took the link sides of the buffers to
0.03 mW and the receivers to 0.78 mW, the pixel and timer gates halved the
display timing, and the register file's list control gate (G1) brought it to
0.02 mW. The isolation check below sees no output of the 35 isolation gates
toggle in idle.

What misses: the three core_clk trees take 0.775 mW against 0.55 planned,
0.511 mW of it on the always-on branch. That branch is carried 1.3 mm from
the root at the south end of the spine to the region at its north end
through five ``sg13g2_buf_16`` of 26 to 40 uW each, and from there to eight
register file gates spread over 500 um. The monitors, FIFO, register file,
status and the clock and reset unit take 0.529 mW against 0.40 planned. The
eight root gates with their clocks running are inside ``u_clk_rst``, which
rose by 0.027 mW.

Full load fell by 2.42 mW: 0.56 mW in the window gate's tree, which the tree
builder built with fewer buffers, 0.61 mW in the core_clk trees, 0.34 mW in
the link trees, 0.26 mW in the buffers' write sides and 0.22 mW in the
receivers, mostly between line frames. Against 19.876 mW the limit is
2.98 mW, below the plan's target of 3.0 mW.

Two tree builds were tried and not taken:

* Without ``sg13g2_buf_16`` in the tree cells, idle fell to 3.324 mW and
  core_clk skew to 0.328 ns, but the router's stage-10 report read func
  setup at -0.003 ns at the slow corner.
* With delay buffers put behind each root gate that a trial tree left late,
  by its lateness, the second tree was balanced against the longer branches
  and core_clk skew rose to 0.706 and 0.720 ns (0.1 and 0.14 ns a buffer).

Clock trees
-----------

``make check-clock-tree`` on the routed database, slow corner, from each
clock's pad input::

   figure clock_insertion_ns 2.337 at u_core.u_fetch.word_e2[248]$_DFFE_PN0P_/CLK
   figure clock_skew_ns 0.533
   figure trunk_buffers 8
   figure always_on_buffers 35, longest single-fanout string 4
   figure clock_falling_edge_ns 4.156 at u_core.u_out.disp_clk$_DFF_NN0_/CLK, rising-edge equivalent 1.980
   figure display_registers_ns 2.065 to 2.186 over 13, 0.085 to 0.206 after the divider
   Error: check_clock_tree.tcl, 405 8 clock tree checks failed

The tree builder made 807 buffers for core_clk, 75 for vlink_clk and 122
for slink_clk (979, 64 and 125 in r14). At the clock tree stage, before
routing, the same check read insertion 2.509 ns and skew 0.516 ns and failed
on nine window items: the coordinate, timer and monitor gates' pins, the
coordinate and pixel sinks (to 2.509 and 2.467 ns), the FIFO read gate's pin
(1.873 ns) and the capture flops of both links (1.267 and 1.391 ns).

Every sink count matches the table of clock roots (4,129 rising-edge flops,
1 falling-edge flop and 12 macro pins on core_clk) and every core_clk sink
has a gate on its path. The failing items are the plan's windows:

.. list-table::
   :header-rows: 1

   * - Root
     - Gate pin (ns)
     - Sinks (ns)
     - Window, pin and sinks (ns)
     - r14 (ns)
   * - window gate
     - 0.585
     - 1.985 to 2.337
     - 0.65, 1.95 to 2.45
     - 2.025 to 2.448 for the three root gates
   * - compositor gate
     - 0.450
     - 1.804 to 2.241, fails (``u_sbuf.u_mem0`` B_CLK)
     - 0.65, 1.95 to 2.45
     -
   * - coordinate gate
     - 0.893, fails
     - 2.146 to 2.314
     - 0.65, 1.95 to 2.45
     -
   * - pixel gate
     - 0.585
     - 2.039 to 2.203
     - 0.65, 1.95 to 2.45
     - 2.160 to 2.357 as ungated flops
   * - timer gate
     - 1.104, fails
     - 2.196 to 2.200
     - 0.65, 1.95 to 2.45
     -
   * - video and symbology monitor gates
     - 1.104, fails
     - 2.194 to 2.308
     - 0.65, 1.95 to 2.45
     -
   * - always-on gate
     - 0.307
     - 2.009 to 2.086
     - 0.65, 1.95 to 2.45
     - 2.160 to 2.357
   * - register FIFO read gate, list-control gate
     - 1.697, 1.538
     - 2.085 to 2.127
     - 1.3 to 1.8, 1.95 to 2.45
     -
   * - register file gates
     - 1.244 (list, fails) to 1.538
     - 2.084 to 2.173
     - 1.3 to 1.8, 1.95 to 2.45
     - 2.220 to 2.346
   * - video frame gate
     - 0.292
     - 1.074 to 1.333 (free 1.205 to 1.405)
     - 0.65, within 0.3 of the free sinks
     -
   * - symbology frame gate
     - 0.409
     - 1.077 to 1.388 (free 1.291 to 1.361)
     - 0.65, within 0.3 of the free sinks
     -
   * - capture flops, video and symbology
     -
     - 1.206 to 1.219 and 1.329 to 1.352, both fail
     - at most 1.20
     - 1.145 to 1.191 and 1.116 to 1.158

The timer and monitor gates' pins at 1.104 ns, and the coordinate gate's at
0.893 ns, are the tree builder balancing their short branches against the
always-on branch with buffers on the trunk in front of the gates, which run
in idle. The trunk has 8 buffers in all. The capture flops are later than in
r14 because the tree builder balances the free-running branch against the
gated one on each link. The divider and the display pad registers meet G5.

Timing
------

``make timing-report`` passes::

   result: 201 slacks over 3 corners, none negative, worst 0.037 ns (hold_wns_func_fast_ns)

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - r14
     - Now
   * - setup, slow / typical / fast (ns)
     - 0.742 / 2.389 / 2.938
     - 0.841 / 3.001 / 3.327
   * - hold, slow / typical / fast (ns)
     - 0.083 / 0.067 / 0.042
     - 0.109 / 0.067 / 0.037
   * - display output setup, slow / fast (ns)
     - 3.757 / 4.291
     - 3.909 / 4.389
   * - display output hold, slow / fast (ns)
     - 1.114 / 1.873
     - 1.339 / 1.943
   * - link input hold, video / symbology, slow (ns)
     - 0.426 / 0.454
     - 0.476 / 0.603
   * - delay cells in the routed netlist
     - 629
     - 295

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sign-off bench, ``--only lock,design,bench``
     - pass, 17 of 17, 2.000 cycles a pixel
   * - ``make equiv-synth``, ``make equiv-placed``
     - pass, both equivalent
   * - ``make check-gating``
     - pass on all 12 streams in 192 s, after failing as required on both
       broken copies (frame gate closing an edge early, on
       ``link_errors``; timer gate blind to ``frame_mark``, on ``relock``)
   * - ``make check-isolation``
     - pass: 35 gates, 3 inputs of each wrapper toggle in idle and no
       output does; fails with the workload dump in place of the idle one
   * - ``make check-scan``
     - pass, chains of 2,527 and 2,526 flops, 0 mismatches in 10,104 bits
       a chain
   * - ``make check-reset``
     - pass, RTL and netlist, idle and workload
   * - ``make check-latency``, ``make check-utilization``
     - pass, 8 cycles; 50.4% after placement
   * - ``make check-floorplan``, ``make signoff-early``
     - pass
   * - ``make timing-report``
     - pass, as above
   * - ``make check-clock-tree``
     - FAIL, eight window items (above); insertion and skew within limits
   * - ``make check-power``
     - FAIL, 17.0% against 15%

The ``registers`` stream ends with BENCH FAIL in the four-state simulator
(32 pixels at x 63 unknown in each of the first four frames) on the frozen
RTL as well as on this one. It passes in the sign-off bench, which is
two-state, and the gating check compares both copies without a difference.

Not checked
-----------

* The whole sign-off run and the sign-off slack check were not run on this
  layout, nor gate-level simulation of the new netlist.
* The frame gate runs of the plan (``gate_start``, ``gate_phases``,
  ``gate_reset``) and the frame gate probe are not on this branch, so the
  gating check has not seen frames at every alignment offset.
* Full load at the production raster was not measured.
* The scan check does not yet count the gates of each clock pad (16, 1 and 2
  in this netlist); the counts above come from the clock tree check.
