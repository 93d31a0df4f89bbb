R22: Metal3 fill for the density rule, and a run for a bad header frame behind a waiting list
============================================================================================

The frozen layout of record R21 failed the kit's Metal3 coverage rule in one
window. This record changes the Metal3 fill shapes and adds one run to the
testbench, for a mutant that the pending list had argued away. The RTL, the
placement and the routing are those of record R21.

Metal3 fill
-----------

The rule M3Fil.h asks for 25% of Metal3 and its fill in every 800 x 800 um
window. In record R21 the window centred at (2000, 1600) um read 24.79%
(158,681 um2 of 640,000 um2). Most of it lies over the logic beside the
right-hand window SRAMs, which take no fill, and the flow drew Metal3 fill
only as 2 x 5 um shapes kept 1.0 um from other metal and 1.2 um from each
other. The kit allows Metal3 fill from 1 to 5 um wide at 0.42 um from other
Metal3 and from other fill. The fill rules now give Metal3 shapes of 2 x 5,
2 x 2, 1 x 5, 1 x 2 and 1 x 1 um at 0.5 um spacing, as Metal2 already had.

The coverage of every 800 um window was read on the GDS (drawing and fill
merged, windows at a 400 um step and along the top and right edges) before
and after. This reading was only used to choose the change. The sign-off
command's DRC gives the verdict.

.. list-table::
   :header-rows: 1

   * - Layer, lowest window (lower-left corner, um)
     - Record R21
     - Frozen, this record
     - ECO, this record
   * - Metal3
     - 24.79% at (1600, 1200)
     - 36.57% at (1200, 1200)
     - 35.99% at (1200, 1200)
   * - Metal4 (fill unchanged)
     - 26.27% at (1200, 1200)
     - 26.27%
     - 26.40%

The highest Metal3 window reads 62.2% against the kit's 75%. Only the fill
changed: the frozen ``final.def`` is now md5 beda23d4, in the working folder
and in the clean clone. The sign-off extraction leaves the fill out, so every
timing and power figure of the frozen layout is that of record R21. The ECO
stage draws the same fill, and its routing stage now reruns when the fill
rules change.

A DRC run of the frozen layout alone (``signoff run --only drc``, 53
minutes) passed before the whole runs below.

New run
-------

In record R21 mutant 3 (bit 2 of the list count set by a bad end of frame)
was argued to be cleared by the next start entry. That holds only for the
list that the bad frame filled. In lock, a start entry clears only the list
that it takes, so a list that waits sealed for its update point keeps the
bit and replays 28 records in place of 24. ``list_bad_frame_in_lock`` sends
the straddling headers of ``list_kept_in_lock`` and, in two frames in a row,
a one-record header frame with a bad CRC that ends while the list sealed
before it waits, so that each of the two lists meets one. The first three
headers carry four more level records, which stay in entries 24 to 27 of
both lists. The generator asserts that each bad frame finds a list waiting,
that the list replays alone after it, that each bad frame raises the alarm in
the next frame, and the level shown in every frame.

With the mutant benches of record R21:

.. list-table::
   :header-rows: 1

   * - Bench
     - No mutant
     - Mutant 3
     - Mutant 28
   * - frozen
     - pass
     - 1,982 mismatching pixels
     - pass
   * - ECO
     - pass
     - 1,911 mismatching pixels
     - not run

Mutant 28 keeps bit 2 of the second list's count when the symbology link's
hold ends a frame in progress during a replay. That count is read only by a
sealed list's replay and by the list's storage gate, the hold resets the
record FIFO with the link, and the list takes no record before the next
start entry, which clears the count. This is reasoning and not a proof.

Runs
----

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
dc31d1c with an empty build folder, from 07:38 UTC on 24 December, beside the
DRC run above and a first ECO run. That ECO run was killed by the kernel for
want of memory (three sign-off runs with their DRC jobs at once) after its IR
check; its project checks then ran and passed. It was started again alone in
the same clone, and the machine was replaced before its mutant and DRC checks
ended, so no figure of it is given here. ``make layout`` then ``make
eco-signoff SIGNOFF_FLAGS=--record`` ran again from a clean clone of commit
46ae71e, which differs from dc31d1c only in the frozen design's pending row,
with an empty build folder, from 09:38 UTC beside the CI run below.

Verdicts, as printed::

    make signoff SIGNOFF_FLAGS=--record (frozen, commit dc31d1c, exit 0)
    SIGNOFF OPEN manapouri (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    make eco-signoff SIGNOFF_FLAGS=--record (ECO, commit 46ae71e, exit 0)
    SIGNOFF OPEN manapouri_eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

The frozen mutant check reads 83.3% (25 of 30, 4 others proved equivalent)
against 85%, with survivors 9, 12, 20, 22 and 28, and 75.0% of the control
draw (survivors 90, 91, 94, 100 and 109). The ECO's reads 83.3% (25 of 30, 4
others proved equivalent) with the same five survivors, and 70.0% of the
control draw (14 of 20; survivors 90, 91, 94, 100, 107 and 109). Mutant 3,
a survivor of both draws in record R21, is caught in both.

Every other figure of the frozen run equals record R21's: setup 0.971 ns,
hold 0.022 ns, port skew 0.363 ns, IR drop 0.273%, coverage 97.7% and
96.8%, DRC 0 markers. The ECO run reads setup 0.050 ns, hold 0.022 ns, port
skew 0.374 ns, IR drop 0.272% (3.26 mV), coverage 97.8% and 96.9% and DRC 0
markers, with 964 cells changed by the command's own count; these equal
record R21's. ``--record`` left ``runs/signoff.csv`` unchanged
in both clones. The clone of 46ae71e built the frozen ``final.def`` with md5
beda23d4, as the clone of dc31d1c did, and the ECO ``final.def`` with md5
819a44f1.

Project checks in the frozen clone: every check passed but
``check-utilization``, a listed miss (54.7%). Clock tree 2.305 / 0.295 ns
over 22 roots, flat timing 201 slacks with the worst 0.022 ns, latency 9
stages, scan shift, idle ratio 14.8% (3.150 mW against 21.310 mW),
isolation, frame gates and four states. ``make signoff`` exited 0 after 97
minutes. The ECO's project checks all passed: gating in every run, latency,
unknown outputs, clock tree 2.344 / 0.323 ns over 22 roots, flat timing 201
slacks with the worst 0.021 ns, the correlation with sign-off (138 lines, 0
problems, 5 ps), scan shift, idle ratio 14.3% (3.193 mW against 22.257 mW),
isolation, frame gates and four states. ``make layout`` and ``make
eco-signoff`` together took 5,785 s (96 minutes).

``.ci/run`` from a clean clone of commit 46ae71e with an empty environment,
beside the ECO run, exited 0 after 1,229 s: 16 steps passed, 1 listed miss
(``check-utilization``), 0 failed; its mutant step read 83.3% and 75.0%, as
the frozen whole run did.

Open
----

* The mutant figures stay under 85% on both designs ('tool:' rows on the
  pending list). Survivor 28 rests on the reasoning above.
* The lowest Metal4 window holds 26.3% against the kit's 25%, with the fill
  unchanged.
* The placed utilization of 54.7% is a listed miss against the project's
  own 53% bound on the placed design.
* ``make handoff`` and the ``--release`` runs were not run; no release is
  made.
