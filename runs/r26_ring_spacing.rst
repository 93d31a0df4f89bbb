R26: core supply ring rails 5 um apart
======================================

The kit's rule TM2.bR sets 5.0 um as the least space between TopMetal2 lines
where at least one of them is wider than 5.0 um and they run side by side for
more than 50.0 um. The core supply ring of record R25 drew its two 10 um
rails 3 um apart. Along the north and south edges both rails are TopMetal2,
so the layouts of record R25 broke the rule in two places,
``manapouri:drc:rule/TM2.bR`` at (1420.08, 337.04) and (1420.08, 2501.74):
the centres of the gaps between the rails, each 2,173.36 um long.

Change
------

* ``PDN_RING_SPACING`` is 5 um. The ring keeps its 3 um offset from the core
  and its 10 um rails in the 30 um margin, and its outer rail now comes
  within 2 um of the pad cells. The pad cells' own TopMetal2 stops at least
  23.5 um inside their inner edge. The core, placement and clock tree are
  unchanged. The detailed routes are the same except for one Metal3 wire at
  the west pads.
* ``make check-top-metal-spacing`` (``scripts/top_metal_spacing.py``) reads
  the rule on the sealed, filled GDS. It takes the drawn TopMetal2 outside
  the inductor marker. Lines wider than 5.0 um are what an opening by 2.5 um
  leaves of it, as in the kit's deck. Every TopMetal2 edge is measured
  against them, with no shape shielding another. It is in ``make checks``,
  ``make ci`` and, as ``eco-check-top-metal-spacing``, in the ECO's checks.

Why the sign-off command passed the ring
----------------------------------------

The sign-off command's DRC runs the kit's deck, recommended rules included.
That deck measures TM2.bR as a separation between all TopMetal2 and its wide
lines, with KLayout's default shielding. One rail's wide line shares its
edge with the drawn rail, and that edge shields the rail beside it, so the
pair is not reported. Runs on the TopMetal2 of the layout of record R25
(``final.def`` md5 3b3784bf), extracted from its GDS:

.. list-table::
   :header-rows: 1

   * - Run
     - TM2.bR markers
   * - the kit's ``run_drc.py``, back-end tables, flat and deep mode
     - 0 in each
   * - the deck's own separation, with shielding, with no projection limit
     - none at the rails
   * - the same separation with ``transparent`` (no shielding)
     - 2 places, (1420.08, 337.04) and (1420.08, 2501.74)
   * - ``scripts/top_metal_spacing.py`` on the sealed GDS
     - 2 places, 3.00 um over 2,173.36 um; the check fails (exit 1)

The deck writes M1.e, M1.f and Metal2 to Metal5's ``.e`` and ``.f`` in the
same form, so the sign-off command could pass a break of those rules as
well. A probe (a script that was not committed) read them on the frozen
layout of this record with no shielding. It counted pairs between separate
merged shapes, not notches within one shape, and found no marker on Metal2
to Metal5 or TopMetal2. It did not finish Metal1, whose flattened shapes
include every cell's, within 80 minutes, and was stopped.

Runs
----

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
127f3dc from 16:31 UTC on 26 December. ``make layout`` then ``make
eco-signoff SIGNOFF_FLAGS=--record`` ran from a second clean clone of the
same commit. Each had an empty build folder, and the two ran side by side at
4 threads. Both built the frozen ``final.def`` with md5 7eb7fcf7, and the
ECO's is md5 16ec1b3f. A third build, with the flow files of commit
e93c6a1, had built the frozen layout with the same md5. Verdicts, as printed::

    make signoff SIGNOFF_FLAGS=--record (frozen, exit 0 after 4,945 s)
    SIGNOFF OPEN manapouri (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    make layout; make eco-signoff SIGNOFF_FLAGS=--record (ECO, exit 0 after 5,380 s)
    SIGNOFF OPEN manapouri_eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Record R25, frozen / ECO
     - This record, frozen
     - This record, ECO
   * - TM2.bR places (``check-top-metal-spacing``)
     - 2 / not run
     - 0
     - 0
   * - Setup (the command's figure)
     - 0.873 / 0.165 ns
     - 0.873 ns
     - 0.165 ns (``u_fetch.outside_e1[1]``)
   * - Hold
     - 0.022 / 0.022 ns
     - 0.022 ns
     - 0.022 ns
   * - core_clk port skew (limit 0.5 ns)
     - 0.461 / 0.442 ns
     - 0.461 ns
     - 0.442 ns
   * - IR drop, worst rail
     - 0.280 / 0.272%
     - 0.2805% (3.37 mV, VDD)
     - 0.2721%
   * - Clock insertion and skew
     - 2.352 / 0.398, ECO 2.436 / 0.479 ns
     - 2.352 / 0.398 ns
     - 2.436 / 0.479 ns
   * - Divider, rising-edge equivalent
     - 2.037 / 2.039 ns
     - 2.037 ns
     - 2.039 ns
   * - Idle power ratio (limit 15%)
     - 14.5 / 13.9%
     - 14.5% (3.175 / 21.880 mW)
     - 13.9%
   * - Mutants, all and control
     - 83.3 / 75.0%, ECO 83.3 / 80.0%
     - 83.3% / 75.0%
     - 83.3% / 80.0%
   * - Cells added by the ECO
     - 1,018
     -
     - 1,018

DRC (0 markers from the kit's deck, with the 1,160 Pad.fR markers inside the
kit's pad cells noted and not counted), LVS, antennas, equivalence,
gate-level runs, crossings and electrical rules pass on both layouts. The
flat timing report reads 201 slacks over three corners, worst 0.022 ns
(frozen) and 0.021 ns (ECO), and the correlation with sign-off 138 lines and
0 problems on both. Every project check
passed in both clones but ``check-utilization``, a listed miss at 54.7% on
the frozen design. ``--record`` wrote both designs' figures to
``runs/signoff.csv``. Only the setup slack moved, by 1 fs in each design.

The mutant survivors are those of record R25: 10, 13, 21, 22 and 28 in both
draws of all mutants, 90, 93, 99, 106 and 108 in the frozen control draw
and 90, 93, 99 and 108 in the ECO's.

Open
----

* The mutant figure stays at 83.3% on both designs ('tool:' rows on the
  pending list).
* The kit's deck, and with it the sign-off command, measures the wide-line
  spacing rules with shielding. The project checks only TM2.bR without it.
  M1.e and M1.f were not read without shielding at all, and Metal2 to
  Metal5's rules only between separate shapes, by a probe that is not
  committed.
