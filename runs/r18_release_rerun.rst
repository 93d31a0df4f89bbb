R18: release 1.0 steps repeated with version 1.6d of the sign-off command
=========================================================================

The sign-off command on this machine is now version 1.6d; record R17 ran
version 1.6. R18 repeats the steps of R17 with the new version, to try the
'tool:' rows of the mutant check again and to see whether any other check
judges the two designs differently.

Commit fbd2ed5 (the RTL, flow, constraints, bench and sign-off configurations
of 203ceb5, with documents changed only), cloned into an empty folder with an
empty build folder on 2026-12-22 (start 17:56:45 UTC). The steps ran in this
order:

#. ``make build/pnr/final.gds build/synth/manapouri.v
   build/handoff/manapouri/pads.csv``, then ``make eco-layout`` (both
   layouts, 3 minutes together);
#. ``make signoff SIGNOFF_FLAGS=--record``, then ``make eco-signoff``, then
   ``make handoff``;
#. beside step 2: ``signoff run signoff/manapouri.toml -j 4 -D
   layout=build/pnr/final --release`` and ``signoff run
   signoff/manapouri_eco.toml -j 4 -D frozen=build/pnr/final --release``,
   each into its own output folder.

Layouts
-------

The frozen ``final.def`` has md5 1dae65e013749220b12dce6603d430a9 and the
ECO ``final.def`` md5 3bdf94a20fa4b5b7ef4e95ca5fada393, both byte-identical
to those of record R17.

Verdict lines
-------------

As printed::

    make signoff SIGNOFF_FLAGS=--record (exit 0)
    SIGNOFF OPEN manapouri (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

    make eco-signoff (exit 0)
    SIGNOFF OPEN manapouri_eco (not signed off): 31 passed; open: mutants; not applicable: levels, faults

    signoff run signoff/manapouri.toml --release (exit 1)
    SIGNOFF FAIL manapouri (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

    signoff run signoff/manapouri_eco.toml --release (exit 1, second start)
    SIGNOFF FAIL manapouri_eco (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

These are the verdicts of R17, line for line. The ``record`` row of the
frozen run wrote its 15 figures to ``runs/signoff.csv``, and the file did not
change.

The ECO release run was started twice. The first start, beside ``make
signoff``, came before the ECO pad list ``build/handoff/manapouri_eco/pads.csv``
was built, and its ``rebuilt`` check failed on the missing file::

    SIGNOFF FAIL manapouri_eco (not signed off): 30 passed; failed: mutants, rebuilt; not applicable: levels, faults

``make eco-layout`` builds the ECO layout but not that list; ``make
eco-signoff`` and ``make build/handoff/manapouri_eco/pads.csv`` build it.
After the second command, the second start passed ``rebuilt`` and gave the
line above. R17's first step had built the list with the ECO layout.

Neither design is signed off. In all four runs of record every check other
than ``mutants`` passed, as in R17.

Mutants
-------

The draw, the figures and the survivors are those of R17, in the whole runs
and in the release runs alike:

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

The proof logs of the frozen run of ``--only mutants`` with version 1.6d on
main, before this run, end as in R17: for 12, 18 and 21 the miter is
asserted in frame 0 ("Networks are not equivalent"), with the kit cell cut
out of the proof; for 9, 20 and 27 the prover reached its conflict limit
with no output failed, which the command counts as undecided. The 'tool:'
rows of both designs therefore stay, with the causes that record M3 names.

Project checks
--------------

``make signoff`` and ``make eco-signoff`` each ran every project check after
the sign-off run, and both exited 0. The idle power ratio was 14.9% (frozen)
and 14.5% (ECO) against 15%.

Hand-off views
--------------

``make handoff`` (exit 0) wrote the views of both designs and read each one
back, with the same results as in R17: ``flat check slow / typical / fast:
pass``, ``model check slow / typical / fast: pass``, ``lef check: pass``
and ``gds check: pass`` in both designs, and the power ratio check passed.
Each corner's Liberty model is written by a layout-tool run of its own, with
only that corner's Liberty read, so the fast model carries fast delays: its
display output hold reads 1.969 ns from the model against 1.975 ns in the
frozen design's flat fast report (1.946 against 1.967 ns in the ECO design).
The flat reports gave 201 slacks over 3 corners, none negative; the worst is
the fast corner's hold, 0.055 ns (frozen) and 0.015 ns (ECO).

Wall times
----------

At -j 4 for every sign-off run, with up to three sign-off runs side by side
(38 GB of the 47 GB in use at the peak that was read): ``make signoff`` 77
minutes (sign-off run and project checks), the frozen release run 38
minutes, the second ECO release run 42 minutes, ``make eco-signoff`` 72
minutes, ``make handoff`` 15 minutes. The mutant check alone took
2,987 s in the whole frozen run and 2,252 s in the frozen release run.
