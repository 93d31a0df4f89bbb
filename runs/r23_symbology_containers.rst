R23: symbology containers counted at each SOFi3, and lines held across a video gap swept
========================================================================================

The symbology pairing judged each held line against a container count that
stepped at every line beginning with the frame-start flag. The receiver sets
that flag on every line of a container until one is accepted, so a container
whose first line frame was dropped stepped the count twice, once after the
compositor had taken it, and every later line of the container was taken for
a line of the next one. All 32 lines of that frame went without symbology,
and the next frame blended lines 1 to 3 of the earlier container. The count
also wrapped after four containers, so lines held across a gap of three
containers in the video looked like the next container's, and lines of an
earlier container were judged by number alone, so that lines 0 to 3 held
across a gap of one container were blended into the returning frame.

Change
------

We made the container of a held line depend only on the SOFi3s received
since its slot request (design review row F12):

* The count steps at the record stream's start marker, which the receiver
  sends for every SOFi3, and a line carries the count from its slot request.
* A slot ages at the first container start after it was taken and expires
  at the second. Both flags stay set until the slot is taken again, so the
  wrap of the two-bit count no longer matters, and each crosses to the
  compositor's clock in a synchronizer cell.
* The compositor discards every held line of neither its own container nor
  the next, and every expired line, so a line of an earlier container is
  never paired.
* Between lines the compositor sweeps expired lines, and after a reset or a
  video absence, until it takes the count again, every aged line, which is
  every line not of the current container. The compositor's clock is
  stopped while video is absent, so the resync flag lives on the ungated
  clock. The sweep acts only in IDLE, or in WAIT before the delay has run
  out, in a cycle with no event pending, so the compositor gate's one-edge
  extension still holds.

The border-level patch was taken again on the new RTL with the same changes.
The clock root table gains the new sinks, counted in both synthesized
netlists: compositor gate +16 (age and expiry synchronizers), always-on gate
+1 (resync flag), symbology frame gate +7 (age and expiry flags, less the
receiver's frame-start flag) and the symbology pad clock -1.

The first version of the change (commit 8c9f4ee) compared the held lines'
counts with a count synchronized on the ungated clock instead of reading an
age flag. Its layout failed two project checks, and we changed the RTL and
the clock tree flow before the runs below:

* The divider, clocked from two levels above its leaf as in record R21,
  arrived at 1.758 ns rising-edge equivalent, under the plan's window of
  1.95 to 2.45 ns. On the final RTL it arrives at 1.886 ns from its leaf
  through the tree builder's sg13g2_inv_4, at 2.068 ns with a buffer in
  front (a string of 5 single-fanout buffers on the always-on branch, over
  the limit of 4), and at 1.957 ns from its leaf through an sg13g2_inv_1,
  which the flow now uses.
* The idle power ratio read 15.1% (3.172 mW against 21.012 mW) against
  15%. Against the layout of record R22 rebuilt from commit 31882b1 (3.150
  against 21.310 mW, equal to that record), the link pad clock trees took
  0.073 mW more in idle and the count's synchronizer on the always-on
  branch 0.020 mW, while the window and coordinate trees took 0.39 mW less
  at full load. The age flag removes the always-on synchronizer. The final
  layout reads 14.7% (3.118 mW against 21.143 mW).
* The ECO layout of that netlist put new fetch registers and the
  compositor's short_line_event behind branch buffers with long wires, up
  to 2.528 ns against the window's 2.50 ns. On the final layout the ECO's
  clock tree check passes with the patch script unchanged (insertion 2.374
  ns, skew 0.407 ns, 22 roots). Two trials of the patch's options (tap drive
  4, leaf buffers of size 8) did not move the late sinks, and one with the
  branch buffers a level higher broke four other windows; none is kept.

Runs
----

The four new runs, pairing_lost_lag, pairing_lost_pair, pairing_gap_three
and pairing_gap_one, fail on the RTL before the change (2,203, 2,154, 2,257
and 313 mismatching pixels) and pass on it. Their stimuli made with the
earlier model pass on the earlier RTL, so the failures come from the
pairing. The expectations of pairing_leftover, vlink_restart,
vlink_reset_compose, gate_reset and gate_reset_late change, in both designs,
because lines held across a video stop are now swept or discarded as an
earlier container's. All 37 cases of the twelve runs pass on the RTL.

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
12ac019, and ``make layout`` then ``make eco-signoff SIGNOFF_FLAGS=--record``
from another, each with an empty build folder, side by side from 18:40 UTC
on 24 December, with ``.ci/run`` in a third. Both clones built the frozen
``final.def`` with md5 fe45229c, and the ECO's is md5 2366e7db. Verdicts, as
printed::

    make signoff SIGNOFF_FLAGS=--record (frozen, exit 0 after 5,545 s)
    SIGNOFF OPEN manapouri (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    make eco-signoff SIGNOFF_FLAGS=--record (ECO, exit 0 after 6,121 s)
    SIGNOFF OPEN manapouri_eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Record R22
     - Frozen, this record
     - ECO, this record
   * - Setup (the command's figure)
     - 0.971 ns
     - 0.500 ns
     - 0.243 ns
   * - Hold
     - 0.022 ns
     - 0.022 ns
     - 0.024 ns
   * - core_clk port skew (limit 0.5 ns)
     - 0.363 ns
     - 0.435 ns
     - 0.452 ns
   * - IR drop, worst rail
     - 0.273%
     - 0.243%
     - 0.244%
   * - Clock insertion and skew
     - 2.305 / 0.295 ns
     - 2.311 / 0.343 ns
     - 2.374 / 0.407 ns
   * - Idle power ratio (limit 15%)
     - 14.8%
     - 14.7% (3.118 / 21.143 mW)
     - 14.4% (3.175 / 22.069 mW)
   * - Coverage, lines and branches
     - 97.7 / 96.8%
     - 97.7 / 96.9%
     - 97.8 / 97.0%
   * - Mutants, all and control
     - 83.3% / 75.0%
     - 83.3% / 80.0%
     - 80.0% / 75.0%
   * - Latency, coordinate to pad
     - 9 stages
     - 9 stages
     - 9 stages

DRC (0 markers), LVS, antennas, equivalence, gate-level runs, crossings and
electrical rules pass on both layouts. Every project check passed in both
clones but ``check-utilization``, a listed miss at 54.7%; the flat timing
report reads 201 slacks with the worst 0.022 ns on both, the correlation
with sign-off 138 lines and 0 problems on the ECO, and the scan shift passes
on both. ``--record`` wrote both designs' figures to ``runs/signoff.csv``.
``.ci/run`` exited 0 after 1,173 s (16 passed, 1 listed miss, 0 failed).

Both mutant draws leave 10, 13, 21, 22 and 28, the mutants that record R22
numbered 9, 12, 20, 22 and 28. The ECO draw also leaves 15, the video
link's CONTROL restart stuck off. The frozen vlink_restart catches it with 44
mismatching pixels, and eco/vlink_restart passes with it, since the pixels
that show it are not compared in the ECO's expectations of that run.

Open
----

* The ECO mutant figure fell from 83.3% to 80.0% on survivor 15. The ECO
  bench needs a run whose compared pixels show a video link restart; none
  was written in this record.
* The frozen mutant figure stays at 83.3% ('tool:' rows on the pending
  list), with survivor 28 resting on reasoning.
* The divider sits 7 ps inside its window, and the core_clk port skew at
  0.435 ns (ECO 0.452 ns) against 0.5 ns.
* The placed utilization of 54.7% is a listed miss against the project's
  own 53% bound.
* No run has the symbology leading the video at a return from a gap, and no
  run places a slot request within the sweep's 15 core cycles.
* ``make handoff`` and the ``--release`` runs were not run; no release is
  made.
