R19: release 1.1 of both designs from one clean clone
=====================================================

Release 1.1 delivers the same two layouts as release 1.0 (record R17), with
every figure that reads wires taken from one extraction a corner made as the
sign-off command makes it (record T2), and one SPEF a corner in the hand-off.

Commit e49d11c, cloned into an empty folder with an empty build folder on
2026-12-23 (start 02:55:36 UTC), with version 1.6d of the sign-off command.
The steps ran in this order:

#. ``make build/pnr/final.gds build/synth/manapouri.v
   build/handoff/manapouri/pads.csv`` (the frozen layout), then ``make
   eco-layout build/eco/synth/manapouri.v
   build/handoff/manapouri_eco/pads.csv`` (the ECO layout and its pad list);
#. ``make signoff``, then ``make eco-signoff``, then ``make handoff``;
#. beside step 2: ``signoff run signoff/manapouri.toml -j 4 -D
   layout=build/pnr/final --release``, then ``signoff run
   signoff/manapouri_eco.toml -j 4 -D frozen=build/pnr/final --release``,
   each into its own output folder.

``make signoff`` ran without ``SIGNOFF_FLAGS=--record``: its ``record`` row
compared the 15 figures of ``runs/signoff.csv`` with the run's and passed
(17 of 17 items), so the command's figures did not move.

Layouts
-------

As printed by ``md5sum`` after step 1::

    1dae65e013749220b12dce6603d430a9  build/pnr/final.def
    3bdf94a20fa4b5b7ef4e95ca5fada393  build/eco/pnr/final.def

Both are byte-identical to those of records R17 and R18.

Verdict lines
-------------

As printed::

    make signoff (exit 0)
    SIGNOFF OPEN manapouri (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

    make eco-signoff (exit 0)
    SIGNOFF OPEN manapouri_eco (not signed off): 31 passed; open: mutants; not applicable: levels, faults

    signoff run signoff/manapouri.toml --release (exit 1)
    SIGNOFF FAIL manapouri (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

    signoff run signoff/manapouri_eco.toml --release (exit 1)
    SIGNOFF FAIL manapouri_eco (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The frozen whole run counts 30 passed where R17 counted 29, since R17 ran it
with ``--record`` and its ``record`` row was then not applicable; here that
row passed. Neither design is signed off. In all four runs every check other
than ``mutants`` passed: lock, design, bench, coverage, gatesim (24 items),
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
antenna, power, ir, drc, lvs (25 items), corners, parasitics, slack (39
items), clocks (22 items), electrical, sdc (22 items), constrained (19
items), exceptions, rebuilt, goals and record, and frozen in the ECO runs.

Mutants
-------

The 'tool:' rows of the pending list were tried again by these runs. The
draw, the figures and the survivors are those of R17 and R18, in the whole
runs and in the release runs alike:

.. list-table::
   :header-rows: 1

   * - Design
     - All modules (bar 85%)
     - Control logic (bar 70%)
     - Survivors
   * - frozen
     - 24 of 30, 80% (3 others proved equivalent)
     - 17 of 20, 85%
     - 9, 12, 18, 20, 21, 27; control 91, 95, 108
   * - ECO
     - 25 of 30, 83.3% (4 others proved equivalent)
     - 17 of 20, 85%
     - 9, 12, 18, 20, 21; control 91, 95, 108

The rows stay open in the whole runs with the causes that record M3 names,
and at a release nothing may be open, so both release runs fail on them.

Coverage
--------

The whole frozen run measured 98.077% of lines (1,071 of 1,092) and 97.263%
of branches (462 of 475) against 90%. The README of release 1.0 gave 97.3%
and 96.6% for R17; the RTL, bench and cases are the same in both commits,
and this record did not trace the difference, since the build folder of R17
no longer exists.

Project checks
--------------

``make signoff`` ran every project check after the sign-off run and exited 0.
Every check passed but the clock tree check, which failed as listed on the
pending list (a listed miss, record T2)::

    CHECK FAILED: core_clk sinks of u_core.u_clk_rst.u_pixel_gate.u_cell at 2.342 to 2.462 ns, outside 1.95 to 2.45
    CHECK FAILED: core_clk sinks of u_core.u_clk_rst.u_always_gate.u_cell at 2.336 to 2.517 ns, outside 1.95 to 2.50

with insertion 2.517 ns and skew 0.468 ns over 21 clock roots (limits 3.5
and 0.6 ns), as in record T2. The flat timing report (201 slacks over 3
corners, none negative, the worst 0.036 ns of hold at fast) gave setup
0.604 / 2.110 / 2.818 ns and hold 0.163 / 0.084 / 0.036 ns at slow / typical
/ fast in ``func``. The correlation check with this run's sign-off folder
passed (138 lines, 0 problems, tolerance 5 ps): each corner's extraction
equal to the command's SPEF but for its date line, and the differences
beyond 5 ps only on the 19 lines of opposite-edge paths that record T2
traces (the recovery check of the disp_clk divider, the scan lockup latches
and the display outputs): 57 to 59 ps at slow, 33 to 35 at typical and 20 to
21 at fast. The power check gave idle
3.146 mW against 21.129 mW at full load, 14.9% (limit 15%).

``make eco-signoff`` ran every project check of the ECO design after its
sign-off run and exited 0. Every check passed but the ECO clock tree check,
which failed as listed on the pending list (a listed miss, record T2)::

    CHECK FAILED: core_clk sinks of u_core.u_clk_rst.u_window_gate.u_cell at 2.049 to 2.574 ns, outside 1.95 to 2.50
    CHECK FAILED: core_clk sinks of u_core.u_clk_rst.u_pixel_gate.u_cell at 2.342 to 2.462 ns, outside 1.95 to 2.45
    CHECK FAILED: core_clk sinks of u_core.u_clk_rst.u_always_gate.u_cell at 2.408 to 2.552 ns, outside 1.95 to 2.50

with insertion 2.574 ns and skew 0.524 ns. The flat timing report (201
slacks over 3 corners, none negative, the worst 0.009 ns of setup at slow)
gave setup 0.009 / 1.887 / 2.688 ns and hold 0.154 / 0.089 / 0.031 ns at
slow / typical / fast in ``func``. The correlation check against
``build/signoff-eco-full`` passed (138 lines, 0 problems, tolerance 5 ps),
with the same 19 lines of opposite-edge paths beyond 5 ps (57 to 59 ps at
slow, 33 to 35 at typical, 20 to 21 at fast). The power check gave idle 3.202 mW
against 22.142 mW at full load, 14.5%.

These are the figures of record T2 for both layouts.

Hand-off views
--------------

``make handoff`` (exit 0) wrote the views of both designs and read each one
back: ``flat check slow / typical / fast: pass``, ``model check slow /
typical / fast: pass``, ``lef check: pass``, ``gds check: pass`` and the
power ratio check in both designs. Each design's hand-off now holds one SPEF
a corner, ``spef/NAME_slow.spef``, ``_typical`` and ``_fast`` (43.1 MB each
for the frozen design, 45.6 MB for the ECO), each read with that corner's
Liberty. The flat check times the delivered physical netlist, SDC and SPEF
at each corner and compares with the flat report:

.. list-table:: Worst ``func`` slack from the delivered views (flat report in brackets), ns
   :header-rows: 1

   * - Design, corner
     - Setup
     - Hold
   * - frozen, slow
     - 0.606 (0.604)
     - 0.164 (0.163)
   * - frozen, typical
     - 2.143 (2.110)
     - 0.085 (0.084)
   * - frozen, fast
     - 2.838 (2.818)
     - 0.036 (0.036)
   * - ECO, slow
     - 0.009 (0.009)
     - 0.155 (0.154)
   * - ECO, typical
     - 1.920 (1.887)
     - 0.090 (0.089)
   * - ECO, fast
     - 2.708 (2.688)
     - 0.032 (0.031)

The slacks from the views are the sign-off command's figures of record T2;
the flat report's typical and fast setup lie 20 to 33 ps below on the
recovery check of the disp_clk divider, an opposite-edge path, as record T2
traces. At each corner the annotation check found no loaded net without
parasitics: of the 337 (frozen) and 332 (ECO) drivers without parasitics, 48
sit on pad port nets, which have no wire and join only pads, and the others
load nothing. The model check found
a model pin for each of the 68 ports and the model's port slacks within
8 ps of the flat report's at each corner.

Wall times
----------

At -j 4 for every sign-off run, with up to three sign-off runs side by side:
frozen layout 1.5 minutes, ECO layout 1.3 minutes, ``make signoff`` 63
minutes (sign-off run and project checks), the frozen release run 33
minutes, the ECO release run 35 minutes, ``make eco-signoff`` 64 minutes, ``make handoff`` 12 minutes; from the
clone to the end 2 hours 21 minutes.

CI
--

``.ci/run`` from a clean clone of commit 801dc79, which adds this record and
the README's release section to e49d11c, with ``env -i`` and an empty
``HOME`` on an otherwise idle machine after the steps above, took 771 s
(12 minutes 51 seconds): 16 steps passed and ``check-clock-tree`` was a
listed miss, 0 failed. ``check-isolation`` 422 s, ``ci-signoff`` 342 s
beside the others, ``check-gating`` 135 s, ``ci-layout`` 86 s,
``check-reset`` 37 s, ``signoff-early`` 23 s, ``check-link-gate`` 19 s and
the rest under 15 s each.
