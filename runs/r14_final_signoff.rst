R14: whole sign-off run of the frozen RTL's layout
==================================================

The layout of R13 (decap cells in the rows, Activ and GatPoly tiles) is the
layout of the frozen RTL (commit 693da78): nothing that feeds synthesis or
the layout stages has changed since commit 13b5e0c. This record holds the
whole sign-off run on it and the project's own checks of it.

The layout was built again on a new machine into an empty build folder with
``make layout``, from synthesis to ``build/pnr/final.gds``, in 1 min 57 s.
The pictures of this build (``make placed-image route-images``) are
byte-identical to the ones committed from the earlier build of the same
inputs, and every figure below that the earlier build had also measured came
out the same (stage-10 slacks, clock tree, timing summary).

Whole sign-off run
------------------

``signoff run signoff/manapouri.toml -j 4 -D layout=build/pnr/final --record``
at commit 4066b42, 75 min 21 s::

   SIGNOFF PASS manapouri: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Items
     - Main figure or finding
   * - lock, design, size, structure
     - 2, 14, 2, 7
     - 27,304 cells without buffers and ties (29,646 in all), 5,049
       registers, the 2 lockup latches listed
   * - crossings, exceptions, constrained, sdc
     - 12, 3, 19, 22
     - 20 exceptions, 10 of them multicycles, over 12,460 endpoints;
       32,999 timed endpoints, none unconstrained
   * - equiv, rtl
     - 6, 7
     - routed netlist equal to the synthesized one; 18 of 18 outputs, every
       clock, reset and macro input and 4,515 of 5,051 register next states
       of the synthesized netlist proved equal to the RTL
   * - bench, coverage, mutants, gatesim
     - 17, 3, 2, 24
     - 2.000 core cycles a pixel; lines 96.496%, branches 95.806%; mutants
       28 of 30 and 19 of 20 (record M2); twelve runs on the synthesized and
       the final netlist from four start states each
   * - placement, macros, grid, antenna
     - 3, 11, 11, 1
     - 37,888 cells, 623,564 um2 of standard cells and 1,803,420 um2 of
       macros in a core of 4,744,729 um2 (51.15%); 0 antenna faults
   * - parasitics, corners, slack, clocks, electrical
     - 3, 12, 39, 22, 19
     - setup +0.656 ns (func, slow), hold +0.024 ns (func, fast); core_clk
       port skew 0.287 ns at the slow corner (limit 0.5); clock slew 57.6 ps
   * - power, ir
     - 5, 2
     - 38.38 mW for the workload, of which 15.53 mW in pads and 3.50 mW in
       macros; static drop 0.204% on VDD and 0.193% on VSS
   * - drc
     - 3
     - 0 markers from 863 rules with density; 1,160 Pad.fR markers inside
       the kit's pad cells, where a bond pad meets its I/O cell, not counted
   * - lvs
     - 25
     - 201,009 instances, 38,775 nets and 72 ports compared, 0 opens, 0
       shorts
   * - routing
     - 6
     - 2.49 m of wire on Metal2 to Metal5, 290,011 vias, 0 router faults
   * - goals
     - 1
     - cycles a pixel 2 (at most 2)

The 15 recorded figures are in ``runs/signoff.csv``. The decap cells broke
no rule: the deck found no M1.b marker. The project's own checks are not part
of the command's verdict; the idle power ratio fails (below) and stays on
the pending list.

After this run the bench gained the check of ``scan_out`` (record M2), and a
second whole run was made on that commit (see the end of this record).

Flat timing
-----------

``make timing-report`` on the same layout (extraction with the kit's rules,
each corner in a session of its own) closes with::

   result: 201 slacks over 3 corners, none negative, worst 0.042 ns (hold_wns_func_fast_ns)

.. list-table:: Worst slack by mode and corner (ns); every TNS is 0.000
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Sign-off setup
     - Sign-off hold
   * - func
     - slow
     - 0.742
     - 0.083
     - 0.656
     - 0.137
   * - func
     - typical
     - 2.389
     - 0.067
     - 2.426
     - 0.069
   * - func
     - fast
     - 2.938
     - 0.042
     - 2.982
     - 0.024
   * - shift
     - slow
     - 9.501
     - 0.083
     - 9.358
     - 0.137
   * - shift
     - typical
     - 11.427
     - 0.067
     - 11.443
     - 0.069
   * - shift
     - fast
     - 11.238
     - 0.042
     - 11.251
     - 0.024

The two timers differ by up to 0.09 ns of setup at the slow corner and
0.05 ns of hold, in both directions. Sign-off scales the kit's nominal
extraction by 1.12 and 0.88 for its slow and fast corners, and the project's
report uses the nominal values at every corner, which explains the direction
of the setup difference at the slow corner; the hold differences were not
traced path by path.

.. list-table:: Worst slack by path class in func (ns), slow / typical / fast
   :header-rows: 1

   * - Class
     - Setup
     - Hold
   * - Window read into the fetch unit
     - 0.947 / 3.955 / 5.661
     - 6.052 / 3.598 / 2.194
   * - Video buffer read
     - 1.315 / 4.208 / 5.837
     - 6.026 / 3.562 / 2.149
   * - Symbology buffer read
     - 1.150 / 4.092 / 5.757
     - 6.004 / 3.553 / 2.150
   * - Display outputs
     - 3.757 / 4.128 / 4.291
     - 1.114 / 1.554 / 1.873
   * - ``vlink_data`` inputs
     - 8.749 / 9.133 / 9.362
     - 0.426 / 0.614 / 0.722
   * - ``slink_data`` inputs
     - 8.668 / 9.073 / 9.313
     - 0.454 / 0.637 / 0.749
   * - core_clk registers (4,128)
     - 0.742 / 2.389 / 2.938
     - 0.295 / 0.165 / 0.090
   * - vlink_clk registers (317)
     - 9.413 / 12.691 / 14.574
     - 0.418 / 0.246 / 0.140
   * - slink_clk registers (604)
     - 7.356 / 11.407 / 13.782
     - 0.431 / 0.246 / 0.140

The worst core_clk setup path runs from ``u_vbuf.read_count`` to
``u_comp.compose_line`` at the slow corner. The crossings between the link
clocks and core_clk meet their ``set_max_delay`` bounds with 1.71 ns
(video to core) and 1.76 ns (symbology to core) to spare at the slow corner.

Display ports
-------------

The 13 display ports are timed against the output delay of 7.8 ns on
``disp_clk``, the hold of 1.5 ns and 10 pF of load. Worst setup slack 3.757
(slow), 4.128 (typical) and 4.291 ns (fast), worst hold slack 1.114, 1.554
and 1.873 ns, both on ``disp_video[1]`` and ``disp_de`` respectively.

Hold at the macro inputs
------------------------

Every timed input pin of the 12 macros (1,328 of 3,456 pins; the rest are
tied) at each corner, worst over both modes:

.. list-table:: Worst hold slack at a macro input (ns)
   :header-rows: 1

   * - Macro
     - Slow
     - Typical
     - Fast
   * - ``u_window.u_bank0_m0``
     - 0.083
     - 0.067
     - 0.042
   * - ``u_window.u_bank0_m1``
     - 0.216
     - 0.149
     - 0.100
   * - ``u_window.u_bank1_m0``
     - 0.084
     - 0.067
     - 0.042
   * - ``u_window.u_bank1_m1``
     - 0.215
     - 0.149
     - 0.100
   * - ``u_window.u_bank2_m0``
     - 0.240
     - 0.151
     - 0.107
   * - ``u_window.u_bank2_m1``
     - 0.123
     - 0.089
     - 0.075
   * - ``u_window.u_bank3_m0``
     - 0.240
     - 0.151
     - 0.107
   * - ``u_window.u_bank3_m1``
     - 0.200
     - 0.137
     - 0.105
   * - ``u_sbuf.u_mem0``
     - 0.258
     - 0.158
     - 0.103
   * - ``u_sbuf.u_mem1``
     - 0.248
     - 0.154
     - 0.103
   * - ``u_vbuf.u_mem0``
     - 0.213
     - 0.126
     - 0.068
   * - ``u_vbuf.u_mem1``
     - 0.213
     - 0.127
     - 0.069

The worst pins are the window's write data (``A_DIN``) from the
compositor's slot registers and the video buffer's read address. The
routed netlist holds 629 delay cells (193 ``sg13g2_dlygate4sd1_1``, 110
``sd2`` and 326 ``sd3``). Hold repair added 618 of them and 380 buffers
(328 ``sg13g2_buf_1``, 39 ``buf_2``, 13 ``buf_4``), 998 cells in all, over
the whole chip; the report does not split them by the endpoint they serve.

Clock trees
-----------

``make check-clock-tree`` on the routed database, slow corner, from the
core_clk pad::

   core_clk sinks: 4127 rising-edge flops, 12 macro clock pins, 1 falling-edge flops
   figure clock_flops_ns min 2.160 max 2.448 over 4127 pins
   figure clock_macros_ns min 2.025 max 2.408 over 12 pins
   figure clock_falling_edge_ns 4.167 at u_core.u_out.disp_clk$_DFF_NN0_/CLK
   clock tree check passed: insertion 2.448 ns (limit 3.50), skew 0.423 ns (limit 0.60)

The falling-edge divider flop is reported on its own: its 4.167 ns counts
from the rising pad edge and holds the half period. The sign-off command
reports its own core_clk port skew of 0.287 ns over the 18 registers at the
ports, a different set of pins; the two figures are not compared.

Project checks
--------------

``make checks`` on the same build took 7 min 38 s:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-latency``
     - pass: 9 register stages, 8 clock edges from the coordinate issue
       register to the ``disp_video`` pads (limit 9 cycles)
   * - ``check-reset``
     - pass: no unknown control output in RTL and netlist, idle and workload
   * - ``check-utilization``
     - pass: 35,205 cells, 583,959 um2, with the macros 50.3% of the core
       after placement (limit 53%)
   * - ``check-clock-tree``
     - pass, as above
   * - ``timing-report``
     - pass, 201 slacks none negative
   * - ``check-scan``
     - pass: chains of 2,525 and 2,524 flops, 2,524 shift cycles each,
       10,096 bits compared a chain, 0 mismatches
   * - ``check-power``
     - FAIL: idle 6.189 mW against 22.298 mW, 27.8% (limit 15%)

The ratio is 0.2 points above the 27.6% (6.00 against 21.73 mW) measured on
the layout before the decap cells. The fillers now take 0.111 mW in each run;
the rest of the change, 0.08 mW in idle and 0.46 mW in the workload, was not
traced.

Idle power
----------

``check-power`` now splits the cells at the top level by the root of their
clock tree. The idle run at the typical corner:

.. list-table::
   :header-rows: 1

   * - Part
     - Idle (mW)
     - Workload (mW)
   * - core_clk tree from the pad, up to the root gates and the ungated flops
     - 1.390
     - 1.390
   * - other cells at the top level (repair and fanout buffers, hold cells)
     - 1.005
     - 2.856
   * - link receivers ``u_vrx`` and ``u_srx``
     - 1.207
     - 1.194
   * - link clock trees (symbology 0.420, video 0.397)
     - 0.817
     - 0.817
   * - display timing and output ``u_timing``, ``u_out``
     - 0.468
     - 0.452
   * - link sides of the buffers ``u_vbuf``, ``u_sbuf``
     - 0.440
     - 1.055
   * - monitors, resets, register file and FIFO, status
     - 0.746
     - 0.731
   * - fillers and decap cells
     - 0.111
     - 0.111
   * - window, fetch, compositor, coordinate engine, curve, and the gated
       trees of the root and register file gates
     - 0.007
     - 13.692
   * - standard cells
     - 6.189
     - 22.298

The root gates work: the gated units and their trees take 7 uW in idle. What
remains is the logic that runs in idle by the specification (receivers
searching for frames, display timing, monitors) and the ungated part of the
core_clk tree, which alone is 6.2% of the workload. The limit allows
3.34 mW, 2.84 mW below today's idle figure, so closing it needs both a much
smaller always-on tree and gating inside the receivers between frames; the
workload case also understates full load (40 active lines in 58, where the
display has 768 in 800). This is open, on the pending list.

Second whole run
----------------

The same command on the same layout at commit e0b3af1, with the bench's
``scan_out`` check (record M2), took 75 min 10 s::

   SIGNOFF PASS manapouri: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed with the same item counts as the first run, the 15
recorded figures were the same, and the mutant check had the same three
survivors (11, 18 and 95). ``runs/signoff.csv`` holds the figures of this
run.

make signoff from a clean clone
-------------------------------

``make signoff`` ran in a fresh clone of commit 31821ae, with an empty build
folder and an environment holding only ``PATH``, ``HOME``, ``PDK_ROOT`` and
``FLOW_HOME``, in 82 min 27 s. It built the sealed GDS from synthesis on, ran
the whole sign-off and then the project checks::

   SIGNOFF PASS manapouri: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock tree check passed: insertion 2.448 ns (limit 3.50), skew 0.423 ns (limit 0.60)
   result: 201 slacks over 3 corners, none negative, worst 0.042 ns (hold_wns_func_fast_ns)
   power: FAIL, idle ratio 27.8% is above 15.0%
   checks: check-power FAIL
   signoff: project checks FAIL

The ``record`` item, not applicable in the two runs above, passed 17 of 17
against ``runs/signoff.csv``. Every other project check passed with the
figures above, and the target exited 1 for the power check alone. Its GDS
has the same length as the one in the working build, and a walk over both
files' records found 405 that differ, every one a library or structure
header (BGNLIB, BGNSTR), which hold the time of writing; all other records
are the same byte for byte.

Not checked
-----------

* The differences between the project's timing report and sign-off's were
  not traced path by path.
* The delay cells of hold repair were counted over the chip, not by the
  macro pin they serve.
