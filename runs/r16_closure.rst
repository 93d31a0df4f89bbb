R16: closure layout
===================

This layout closes the work that followed the RTL freeze: the clock gating of
the plan's Clock gating section (design review rows G1 to G6, runs g1 and
g2), the functional fixes of rows F1 to F7 and P5, the production-raster
definitions of full load and idle (run w1) and the 2,840 um outline with the
spare cells beside the fetch unit (run r15). Every input of synthesis and
the layout stages is as at commit e96b54b. That commit follows a first
build from commit 31f06e2, on which the sign-off command found the core_clk
port skew at 0.559 ns against 0.5 ns (below), and changes only the net that
clocks the falling-edge divider.

The layout was built with ``make layout`` in 1 min 37 s, and its
``final.def`` is byte-identical in three build folders. Figures below are of
commit e96b54b unless a line names 31f06e2.

Project checks
--------------

``make checks check-floorplan`` on that layout passed every check in
16 min 58 s:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-gating
     - 24 streams, every register behind a new gate agrees with its twin
       whose gates are held open; both broken copies caught first
   * - check-latency
     - 9 register stages, 8 clock edges after issue (limit 9 cycles)
   * - check-reset
     - no unknown output, RTL and netlist, idle and workload
   * - check-utilization
     - 52.5% after placement (limit 53%)
   * - check-clock-tree
     - insertion 2.460 ns, skew 0.441 ns over 21 roots (limits 3.5 and
       0.6 ns), each root's sink count and window as in the table; divider
       at 2.089 ns rising-edge equivalent, display registers 0.200 to
       0.318 ns after it
   * - timing-report
     - 201 slacks, none negative; func setup 0.880 / 2.090 / 2.772 ns and
       hold 0.175 / 0.099 / 0.055 ns at slow / typical / fast; display
       ports setup 3.927 ns and hold 1.327 ns at slow, 4.340 and 1.975 ns
       at fast; macro input hold 0.183 / 0.108 / 0.068 ns; 322 delay cells
   * - check-scan
     - 16 gates on core_clk, 1 on vlink_clk, 2 on slink_clk, each test
       enable traced to scan_en; two chains of 2,552 flops, 0 mismatches
   * - check-power
     - idle 3.171 mW against full load 21.280 mW, 14.9% (limit 15%)
   * - check-isolation
     - none of the 35 isolation outputs toggles in idle
   * - check-gate-runs, check-link-gate, check-fourstate
     - 4 runs, 7 frame gate cases and the registers run in four states pass
   * - check-floorplan
     - pads, rings, regions, scan chains and layer range as planned

The power check's lines::

   standard-cell power: idle 3.171 mW, full load 21.280 mW
   idle ratio: 14.9% (limit 15.0%)
   power: pass

Recorded figures
----------------

``signoff run signoff/manapouri.toml -j 4 --only bench,size,placement,routing,power,slack,constrained,exceptions,clocks --record -D layout=build/pnr/final``
renewed ``runs/signoff.csv`` in 14 min 16 s (SIGNOFF PARTIAL, 9 passed):

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r16 (31f06e2)
     - r16 (e96b54b)
   * - cells from synthesis
     - 29,646
     - 30,164
     - 30,164
   * - standard-cell area (um2)
     - 619,832
     - 633,015
     - 630,058
   * - wire length (m)
     - 2.43
     - 2.55
     - 2.54
   * - setup slack (ns, func, slow)
     - +0.881
     - +0.332
     - +0.606
   * - hold slack (ns, func, fast)
     - +0.028
     - +0.051
     - +0.036
   * - core_clk port skew (ns, slow; limit 0.5)
     - 0.167
     - 0.559
     - 0.455
   * - workload power (mW)
     - 37.92
     - 35.45
     - 35.44
   * - timed endpoints
     - 32,999
     - 33,341
     - 33,341

The port skew on 31f06e2 came from the falling-edge divider. Run g2 put it in
the always-on region, on a leaf of the always-on branch, where its falling
edge arrived at 3.022 ns against a mean of 2.464 ns over the 18 port
registers. On e96b54b the inverter in front of it takes its clock from the
net above its leaf buffer, after repair and legalization, about 0.11 ns
earlier. A first try that moved it before repair left the clocks passing but
setup at -0.178 ns in the window read path, since repair then placed and
sized differently; moved after repair the rest of the layout stays as
repair left it.

Whole sign-off
--------------

``make signoff`` from a clean clone of commit e7c510a with an empty build
folder built the layout of 31f06e2 (the commits between change no layout
input) and finished the whole sign-off about 65 minutes after its start::

   SIGNOFF FAIL manapouri (not signed off): 29 passed; failed: clocks; open: mutants; not applicable: frozen, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - clocks
     - fail: port_skew/func/slow_1p08V_125C/core_clk 0.5586 ns (at most
       0.5), ``u_core.u_out.disp_clk$_DFF_NN0_/CLK`` at 3.022, mean 2.464;
       fixed in e96b54b, where clocks and slack pass (0.455 ns)
   * - mutants (open, on the pending list)
     - all 80% (24 of 30, 3 others proved equivalent), control 80%
   * - coverage
     - lines 97.3%, branches 96.6%
   * - drc
     - 863 KLayout rules with density, 0 markers; 1,160 Pad.fR markers
       inside the kit's pad black boxes not counted
   * - lvs
     - 25 of 25 items
   * - ir
     - 0.424% at most (limit 3%)
   * - gatesim, equiv, rtl, crossings, structure, antenna, macros, grid
     - pass
   * - rebuilt, record, goals
     - pass (pad list, 17 recorded figures, die area)

The layout of e96b54b differs from the one above in the net that clocks the
divider and in what routing made of that change.

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 4015928
with an empty build folder built the layout of e96b54b again (the commits
between change no layout input) and ran the whole sign-off and every project
check in 69 min 8 s, with make's exit status 0::

   SIGNOFF OPEN manapouri (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - slack, clocks
     - pass; setup +0.606 ns, hold +0.036 ns
   * - mutants (open, on the pending list)
     - all 80% (24 of 30, 3 others proved equivalent), control 80%; by the
       design's own bench alone, which binds at a release, 73.3% and 80.0%
   * - coverage
     - lines 97.3%, branches 96.6% (97.2% and 96.4% by the design's own
       bench alone)
   * - ir
     - 0.371% at most (limit 3%)
   * - drc, lvs, gatesim, equiv, rtl, crossings, structure, antenna,
       macros, grid, power, routing, rebuilt, goals
     - pass
   * - record
     - the 15 figures written to ``runs/signoff.csv`` equal the committed
       ones

Every project check then passed in the same clone: gating (32 streams),
latency (8 cycles), reset, utilization (52.5%), clock tree (insertion 2.460
ns, skew 0.441 ns over 21 roots), flat timing (201 slacks, worst 0.055 ns),
scan (2 x 2,552 flops, shift passes), power (14.9%), isolation, gate runs,
frame gates and four-state runs.

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of e8b11c3, whose
frozen layout is again byte-identical (``final.def`` md5 1dae65e0), took 50
min. The release run failed on the mutant row alone, which at a release
counts only the design's own twelve runs (22 of 30 caught, 73.3%), and every
project check passed::

   SIGNOFF FAIL manapouri (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

