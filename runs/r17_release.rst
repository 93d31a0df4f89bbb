R17: release 1.0 run of both designs from one clean clone
=========================================================

Commit 203ceb5, cloned into an empty folder with an empty build folder on
2026-12-22 (start 11:41:50 UTC). The steps ran in this order, the two
release runs beside ``make signoff`` once both layouts were built:

#. ``make build/pnr/final.gds build/synth/manapouri.v
   build/handoff/manapouri/pads.csv`` (the frozen layout), then ``make
   eco-layout`` with the ECO netlist and pad list (the ECO layout);
#. ``make signoff SIGNOFF_FLAGS=--record``, then ``make eco-signoff``, then
   ``make handoff``;
#. beside step 2: ``signoff run signoff/manapouri.toml -j 4 -D
   layout=build/pnr/final --release`` and ``signoff run
   signoff/manapouri_eco.toml -j 4 -D frozen=build/pnr/final --release``,
   each into its own output folder.

Layouts
-------

Both layouts were built again from the committed files. The frozen
``final.def`` has md5 1dae65e013749220b12dce6603d430a9, byte-identical to the
layout of run r16. The ECO ``final.def`` has md5
3bdf94a20fa4b5b7ef4e95ca5fada393. No earlier run recorded the md5 of the
ECO DEF, so that one is stated here and not compared; the sign-off's frozen
check (4 of 4 items) and the project's ECO count passed on it.

Verdict lines
-------------

As printed::

    make signoff SIGNOFF_FLAGS=--record (exit 0)
    SIGNOFF OPEN manapouri (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

    make eco-signoff (exit 0)
    SIGNOFF OPEN manapouri_eco (not signed off): 31 passed; open: mutants; not applicable: levels, faults

    signoff run signoff/manapouri.toml --release (exit 1)
    SIGNOFF FAIL manapouri (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

    signoff run signoff/manapouri_eco.toml --release (exit 1)
    SIGNOFF FAIL manapouri_eco (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The ``record`` row of the frozen run wrote its 15 figures to
``runs/signoff.csv``; they equal the committed ones, so the file did not
change. In the release runs and the ECO run the ``record`` row passed (17
and 18 items).

Neither design is signed off. In all four runs every check other than
``mutants`` passed: lock, design, bench (17 items), coverage, gatesim (24
items, every case on both netlists), size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs
(25 items), corners, parasitics, slack (39 items), clocks, electrical, sdc,
constrained, exceptions, rebuilt and goals, and frozen in the ECO runs.

Mutants
-------

The draw and the figures are the same in the whole runs and in the release
runs, since the twelve runs of each design carry every case:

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

The survivors are those of record M3, which gives each one's change and the
argument that no pin sequence within the interface specification shows it.
The command here is version 1.6; its runs of ``--only mutants`` on commit
efa37f7, before this run, gave the same figures and survivors. In the
whole runs the row is open on the pending list with a reason starting
'tool:'; at a release nothing may be open, so both release runs fail on it.

Project checks
--------------

``make signoff`` and ``make eco-signoff`` each run every project check
after the sign-off run, and both exited 0: every project check passed on
both designs. The hand-off power check gave:

* frozen: idle 3.171 mW, full load 21.280 mW, idle ratio 14.9% (limit 15%);
* ECO: idle 3.262 mW, full load 22.498 mW, idle ratio 14.5%.

Hand-off views
--------------

``make handoff`` (exit 0) wrote the views of both designs and read each one
back: for each corner, the timing of the delivered netlist, SDC and SPEF
against the flat report (``flat check slow / typical / fast: pass``) and of
the delivered Liberty model in a test top (``model check slow / typical /
fast: pass``), the LEF against the DEF and pad list (``lef check: pass``)
and the GDS against the layout (``gds check: pass``), in both designs. The
flat reports gave 201 slacks over 3 corners, none negative; the worst is
the fast corner's hold, 0.055 ns (frozen) and 0.015 ns (ECO).

Wall times
----------

With the CI run of the same commit on the machine beside it for the first
20 minutes, at -j 4 for every sign-off run: frozen layout 2 minutes, ECO
layout 2 minutes, ``make signoff`` 69 minutes, the two release runs 36 and
38 minutes, ``make eco-signoff`` 71 minutes, ``make handoff`` 14 minutes.

CI
--

``.ci/run`` from a clean clone of the same commit, with ``env -i`` and an
empty ``HOME``, passed all 17 steps in 1,200 s (20 minutes) while this run
shared the machine: ``ci-signoff`` 367 s, ``check-isolation`` 419 s,
``check-gating`` 163 s (438 s in the last clean-clone run before the case
runs were shared and played four at a time), ``ci-layout`` 114 s,
``check-reset`` 39 s, ``signoff-early`` 26 s, ``check-link-gate`` 24 s and
the rest under 15 s each. It was not timed on an otherwise idle machine.
