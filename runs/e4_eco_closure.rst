E4: the border-level ECO on the closed frozen layout
====================================================

The ECO stage ran on the closed frozen database, the layout of commit e96b54b
(run r16, ``final.def`` md5 1dae65e0), with the patch and stage of commit
8ee842b. Runs e2 and e3 put the new registers on the scan chains and fixed
the clock tree; this run changed the outside test, the resets of the new
registers and the sizing after routing, and then ran the whole sign-off and
the project checks on the result.

Outside test
------------

On the frozen layout the patch of run e1 missed setup at sign-off by 0.452 ns
on the outside test (run e3), from the coordinate registers through three
13-bit differences to the first flag register. The differences took the
display line from the raster and both active sizes from the register file,
and both lie far from the fetch unit. The patch now registers the display
line in the fetch unit, and from that register y - 15 and y + 15, together
with ``V_ACTIVE - 1`` and ``H_ACTIVE - 1``. Cycle 0 then holds six signed
comparisons, whose flags cycle 1 combines for each neighbour. The bounds
trail the display line by two cycles, which is when the first pixel of a line
comes (Manapouri-CMP plan, section ECO: border level). Two intermediate forms
were tried first: bounds registered straight from the display line (the far
adder then missed by 0.318 ns) and bounds with their minimum and maximum
inside the register (0.534 ns). The patch adds 114 registers: 24 for the
change, 61 for the bounds and the split test, 29 coordinate bits.

``make eco-bench`` passed: the frozen RTL fails all nine border runs and the
patched RTL passes them and the 24 ECO expectations of the frozen stimuli.
``absence_lead``, added to the frozen runs after e1, had no ECO expectation
and now has one.

Resets
------

The new registers took their reset from the copy of the reset nearest them,
the end of a chain of some 30 buffers from the reset synchronizer, and the
coordinate registers missed recovery by 0.162 ns. The patch now gives them
reset buffers of their own, 19 of them for up to eight registers each, fed
from the copy with the fewest buffers behind it. Recovery then had 0.69 ns.

Sizing after routing
--------------------

The stage's own timer read the outside test at +0.28 ns where sign-off read
-0.45 ns. Read into the same session, the sign-off command's extraction gave
its figure exactly, so the difference lies in the wires. The command takes
the slow corner at the kit's largest RC, 12% more capacitance than nominal
(its note: the rules are nominal only), and the technology LEF's via
resistances, 20 ohms a cut, where the flow's database carries the platform's
2 ohms. The new cells had been sized at placement on estimates, and the
path's cells were single-drive gates with 30 to 70 fF of wire each.

The stage now extracts the routed layout with the LEF's cut resistances and
the metal fill in place, reads the wires at 1.12 times their capacitance and
sizes the new cells on each path short of the 0.3 ns margin, one drive step a
round. The router's repair command could not be used for this, because it
estimates its wires again. 11 cells were sized up, 24 nets routed again, and
the fill drawn anew. No cell is added, so the count stays.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - e1 (older layout)
     - e4
   * - registers added
     - 53
     - 114, all scan flops on the chains
   * - instances changed (``make check-eco-count``)
     - 946 of 39,360 (2.40%)
     - 1,164 of 38,953 (2.99%, at most 1,168): 1,118 added, 46
       reconnected
   * - sign-off setup / hold
     - -0.331 / +0.032 ns
     - +0.009 / +0.032 ns
   * - flat timing setup, slow / typical / fast
     - 0.070 / 1.934 / 2.645 ns
     - 0.427 / 1.855 / 2.613 ns
   * - flat timing hold, slow / typical / fast
     - 0.247 / 0.148 / 0.086 ns
     - 0.173 / 0.096 / 0.015 ns
   * - clock tree: insertion / skew
     - not run
     - 2.484 / 0.464 ns, 21 roots within their windows
   * - scan chains
     - new registers off the chains
     - 2,609 and 2,609 flops, shift passes
   * - idle power ratio
     - 16.2%
     - 14.5% (3.262 mW against 22.498 mW)

``make eco-equiv-synth`` and ``make eco-equiv-layout`` ended in EQUIVALENT
(exit 0). ``make check-eco-latency`` counts 9 register stages from the
coordinate issue register to ``disp_video``, as the frozen design.

Whole sign-off
--------------

``make eco-signoff SIGNOFF_FLAGS=--record`` at commit 8c1d68a on the ECO layout ran the
command's whole run and then every project check on the ECO design::

   SIGNOFF OPEN manapouri_eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - slack, clocks
     - pass; setup +0.009 ns, hold +0.032 ns
   * - frozen
     - pass; outline, ports, pins and pin order; 1,118 cells added, none
       removed, resized or moved, 2,119 nets rerouted
   * - goals
     - pass; ECO cells changed 1,118 (at most 1,168), die area
   * - coverage
     - lines 98.2%, branches 97.4% (94.6% and 94.0% by the design's own
       runs alone)
   * - mutants (open, on the pending list)
     - all 83.3% (25 of 30, 4 others proved equivalent), control 80%; the
       new border run ``border_absence`` catches mutant 10, which the
       outside alarm had masked in ``absence_lead``
   * - drc, lvs, ir, gatesim, equiv, rtl, crossings, structure, antenna,
       macros, grid, power, routing, rebuilt
     - pass; DRC 0 markers, LVS 25 of 25, IR 0.396%

Every project check then passed on the ECO design (``make eco-checks``):
gating (33 streams, both broken copies caught), latency (9 register stages),
reset (RTL and netlist), clock tree (insertion 2.484 ns, skew 0.464 ns),
flat timing (201 slacks at three corners in both modes, worst 0.015 ns),
scan (2 x 2,609 flops, shift passes), power (14.5%), isolation, the gate
runs, the frame gates (7 cases) and the four-state run. The whole target took
70 min 5 s and make exited 0. Utilization is not among the ECO's checks,
since starting utilization belongs to the frozen placement that the ECO
keeps.

``signoff run signoff/manapouri_eco.toml --release`` at commit 8ee842b (which
adds only the recorded figures) on the same layout took
34 min and failed on the mutant row alone, which at a release counts only the
design's own twelve runs::

   SIGNOFF FAIL manapouri_eco (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

By those runs 18 of 30 mutants were caught (60%). The record check compared
the run's 18 figures with ``runs/signoff.csv`` and passed.

Hand-off
--------

``make eco-handoff`` built the ECO's views into ``build/handoff/manapouri_eco``
in 11 min and read each one back: the netlist with the SPEF gives the flat
report's slacks within 33 ps at every corner and mode, the three Liberty
models the flat report's port slacks within 25 ps, the LEF the die and the 72
pins of the pad list, and the GDS the one top cell over the die. Its power
check read 14.5%. The frozen design's views, built the same way from the
layout of e96b54b, read 14.9%.

What failed or went unchecked
-----------------------------

* The mutant figure stays under 85% for the reason of the frozen design's
  pending row. By the design's own twelve runs alone it is 60%, which is what
  binds at a release.
* The setup margin at sign-off is 9 ps and the fast hold margin of the
  project's report 15 ps. The instance count is 4 under its bound.
* The frozen flow's own timing report and its stage figures still read
  nominal wires with the platform's vias; only the ECO stage sizes on the
  slow corner's wires.
* The arrival estimate that places the new clock buffers (run e3) is fitted
  to these runs.
