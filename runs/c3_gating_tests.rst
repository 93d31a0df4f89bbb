C3: idle power breakdown and the clock gating tests
===================================================

The Manapouri-CMP plan (Clock gating) rests on a breakdown of the idle power
of the frozen RTL's layout, and its tests were written ahead of the RTL
change. This record holds both.

Idle power by cell
------------------

The layout was built again from the frozen RTL into an empty build folder
(``make build/pnr/10_detail_route.odb`` with four routing threads, 2 min
2 s). ``make check-clock-tree`` gave r14's figures (insertion 2.448 ns, skew
0.423 ns), and the idle dump of ``make check-power`` with the same Liberty,
SPEF and scope gave 6.189 mW of standard-cell power, as in r14. A scratch
script of the static timer wrote the power of every cell from that dump, and
another followed each cell's clock pin back to its root and each logic cell
forward to the registers it feeds. Neither script is committed.

.. list-table:: Idle power, typical corner, extracted wires
   :header-rows: 1

   * - Part
     - Cells
     - mW
   * - core_clk tree to the ungated sinks (13 or 14 levels)
     - 135 buffers
     - 1.390
   * - vlink_clk and slink_clk trees
     - 64 and 85 buffers
     - 0.397 and 0.420
   * - ungated core_clk flops with the divider, about 5.0 uW each
     - 216
     - 1.115
   * - flops on the link clock trees, about 2.3 uW each
     - 657
     - 1.718
   * - logic feeding the coordinate engine's enables (``pixel_step``,
       ``line_load``)
     - 6,431
     - 0.367
   * - logic feeding only the two CRC registers
     - 467
     - 0.123
   * - logic feeding only the pixel-rate raster and output registers
     - 272
     - 0.066
   * - hold cells, all of the chip (link data inputs)
     - 998 (48)
     - 0.025 (0.016)

Of the 135 buffers of the ungated tree, 55 have a single buffer as their only
load (0.442 mW), in strings of up to seven. The output stage's branches along
the east edge take 0.27 mW of the tree for 25 flops, and the divider's
branch 0.10 mW for one.

New testbench runs
------------------

The case generator has four new runs (``gate_start``, ``gate_phases``,
``gate_reset``, ``gate_reset_late``), described in the model's notes. The
twelve existing case folders came out byte for byte the same, and the model's
self test passes. The sign-off bench takes at most twelve runs, and its
mutant and coverage checks need every run to pass, so ``make check-gate-runs``
plays the four on the RTL with the sign-off testbench (27 s for all four)::

   gate_start: 7 frames seen, 6 locked, 6 compared, 0 mismatches
   gate_phases: 11 frames seen, 10 locked, 10 compared, 0 mismatches
   gate_reset_late: 14 frames seen, 11 locked, 11 compared, 0 mismatches
   gate_reset: 14 frames seen, 11 locked, 11 compared, 104 mismatches
     (first at frame 7 (video 6) x 15 y 0 expected 622 got 634)

The sign-off command's Verilator bench, tried with the four runs added to its
list, gave the same summaries and then failed its own run limit, so they stay
out of that list.

``gate_reset`` fails on a disagreement between the model and the RTL that has
nothing to do with gating (design review P5). Its video clock stops inside
line 12 of video frame 5, and the reset lands in the composition of line 11.
A monitor of the compositor showed the next frame's line 0 composed with its
symbology line::

   compose line 0 paired 1 sbuf head 1 line 0
   compose line 1 paired 0 sbuf head 0 line 2

The model drops symbology line 0 there, because it frees the slot of the cut
composition's symbology line at once, while the frozen compositor holds it
until video returns. ``gate_reset_late`` differs only in stopping the clocks
two payload words before the end of line 12, after that composition, and
passes.

Frame gate check
----------------

``make check-link-gate`` plays seven cases with ``tests/link_gate_tb.sv``,
which compares each edge of ``frame_clk`` with the planned enable. On the
frozen RTL it stops at elaboration::

   tests/link_gate_tb.sv:103: error: frame_clk is not declared in the scope that the path reaches

To see it pass and fail, it ran on scratch copies of the RTL with the
planned frame gates written in (not committed; ``make check-link-gate``
with ``RTL`` pointed at the copy, 41 s). On ``gate_phases``, for example::

   video link: 49746 edges, 16747 gated, 32999 closed, 16400 needed, 0 needed and missing, 0 gated outside the enable
   symbology link: 10 SOFs completing acquisition, 10 right after a frame end, 0 one Idle word after, 11 offsets, ...

.. list-table:: Scratch copies, frame gate check and sign-off testbench
   :header-rows: 1

   * - Enable of the copy
     - Frame gate check
     - ``gate_start``, ``gate_reset_late``
   * - as planned
     - pass on all seven cases
     - pass, and ``gate_reset`` fails as on the frozen RTL
   * - without the two SOF terms
     - 198 and 427 needed edges missing on the video link
     - both fail
   * - without the edge after a frame's end
     - 174 and 426 needed edges missing
     - both fail, 500 and 608 pixel mismatches
   * - tied high
     - 21,905 and 41,343 gated edges outside the enable
     - both pass

The copy with the planned gates also passed ``link_errors`` and ``workload``
with the sign-off testbench.

Scan check
----------

``scripts/scan_chains.py`` now traces each clock gate's test enable back to
the ``scan_en`` pad and counts the gates of each clock pad against
``SCAN_CLOCK_GATES`` in the Makefile. On the routed netlist ``make
check-scan`` passed in 21 s::

   clock gates on core_clk: 9, 9 expected
   clock gates on vlink_clk: 0, 0 expected
   clock gates on slink_clk: 1, 1 expected
   SCAN SHIFT: pass

The first trace stopped at the repair inverters on the ``scan_en`` tree, so
the trace follows inverter pairs as well. On bad inputs made as scratch
copies:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Trace
     - Shift
   * - test enable of ``u_coord_gate`` tied low
     - its test enable comes from no driver
     - 10,096 mismatches on each chain
   * - 10 gates expected on core_clk
     - 9 clock gates on core_clk, 10 expected
     - not run

Not checked
-----------

* The core clock gates of the plan (pixel, timer, monitor, always-on and
  FIFO read gates) were not tried in any copy. The frame gate check covers
  the link gates only.
* The idle budget of the plan is an estimate from this breakdown. No layout
  of the gated RTL exists yet.
* The scan check was not run on a netlist with the planned gates.
