R25: sweep edges with a cut line in hand
========================================

The sweep of record R24 opened the compositor's clock while video frames were
absent only when the compositor held no video line. A video link reset that
cut the work for a line (its composition or its blank fills) left the
compositor in that line's states with its clock stopped, so the symbology
lines held across the gap stayed in the buffer until the cut work ended on the
video's return. With the symbology leading the video and the video's header
frame closer to its line 0 than that lead, the returning container's symbology
line 0 asked for a slot before the video's SOFi3, found four lines held and was
dropped, and the first frame after the return was shown in lock with line 0
without its symbology.

Change
------

The compositor takes ``video_present``. An edge without video frames and
without a one-cycle output of a line's work to clear, or one that follows
such an edge, is a sweep edge (design review row F13):

* the sequencer, word issue, blend pipeline and window slots hold their
  registers, so the cut work goes on where it stopped when video returns;
* neither line buffer is read on that edge (the read enables are gated), and
  the read that was due when the line was cut is made on the edge that goes
  on;
* the sweep acts in any state, so the held lines that have seen a container
  start are discarded with a line in hand. A sweep that discards the paired
  line of a cut composition sets ``symbology_swept``: the rest of that line
  reads no more of it, and its slot is not released again.

The stale-line request now opens the compositor's gate whenever the count is
to be taken again (``sweep_wake = container_resync & sweep_request``). The
sweep terms read their own copy of the list of one-cycle outputs
(``work_pending``), so that the border-level patch, which adds
``short_line_event`` to the gate's list, leaves them and the enables of the
compositor's work registers as they are. The frozen netlist is the same with
either list (byte-identical synthesis). The border-level patch was taken again.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Form
     - RTL of commit 6bbf254
     - This RTL
   * - ``pairing_gap_cut_lead``
     - symbology 1.5 lines ahead, video header 0.6 line before line 0,
       vlink_clk stopped in the composition of line 20 (word 6 of 16 on the
       RTL) until six lines before the next container's header
     - 113 mismatching pixels (ECO 65), all on line 0 of the returning frame
     - pass, both designs
   * - ``pairing_gap_cut``
     - links in phase, vlink_clk stopped past the next symbology SOFi3 (the
       RTL is cut in PLAN)
     - pass
     - pass, both designs

The model before the change fails the new run's own pairing check on line 0
(nominal and late variants). Every other case's streams and expectations are
the same when written again by the changed model. All 42 frozen and 51 ECO
cases pass on the RTL.

The gating check now judges every compositor edge without video and without a
work output to clear: the compositor's work registers must not change and
neither buffer may be read. The RTL passes on every case (14 sweep edges with
a line in hand in ``pairing_gap_cut``, 10 in ``pairing_gap_cut_lead``). Its
mutants ``sweep_moves`` (no hold) and ``sweep_reads`` (reads on sweep edges)
fail it on ``pairing_gap_cut`` and ``pairing_gap_cut_lead``.

Flow
----

The first layouts of this RTL missed four items, and the flow was changed
before the runs below:

* The divider lay at 1.946 ns rising-edge equivalent, 4 ps before its
  window, with the sg13g2_inv_4 of record R24 (port skew 0.371 ns). Trials of
  one commit at 4 threads: sg13g2_inv_2 1.970 ns and a port skew of 0.394 ns,
  sg13g2_inv_1 2.037 and 0.461 ns, the leaf with sg13g2_inv_4 2.057 and
  0.476 ns, an sg13g2_buf_1 in front 2.084 and 0.503 ns. The flow takes
  sg13g2_inv_1, which leaves the larger of the smaller margins.
* The compositor's gate had 647 flops behind it against the clock root
  table's 645 (648 in the ECO table).
* The flat timing report failed hold at the window macro ``u_bank2_m1``
  input ``A_DIN[32]`` by 0.040 ns at fast. The routed hold repair had reached
  0.021 ns on its own view, but routing the changed nets again moved that
  sink. A second pass now reads the rerouted wires again and repairs what is
  short of the margin; it added 2 cells, and the report's worst slack became
  0.022 ns. On the ECO the second pass found 0.022 ns and repaired nothing.
* The ECO: with hold on the gate's list, the patch reached the enables of
  the compositor's work registers (423 pins reconnected, 2,101 gates, setup
  -0.188 ns); with ``work_pending`` it reconnected 36 pins and added 762
  gates. Its new fetch registers then arrived at 2.571 ns against the window
  gate branch's 2.50 ns (skew 0.614 ns), since they lay up to 1 mm from any
  net that the patch could take in time. Two leaf buffers a branch buffer
  gave 2.521 ns, taps up to two levels higher 2.517 ns, and with
  sg13g2_buf_16 branch buffers 2.436 ns and a skew of 0.479 ns.

The model's ``WORKLOAD`` and ``RESET_RASTER`` line totals were changed to 1260
and 1320 by an editing slip in the first model commit of this work and
restored in the next one. No committed case was written with them; the
build-time fullload case was, and its idle dump window did not open in a
``.ci/run`` of commit 78fd2d8.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
30832bc from 23:44 UTC on 25 December, and ``make layout`` then ``make
eco-signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit d04ba28
(which changes only the ECO's patch script and its settings) from 00:29 UTC
on 26 December, each with an empty build folder, side by side at 4 threads.
Both built the frozen ``final.def`` with md5 3b3784bf, and the ECO's is md5
f7fc8cec. Verdicts, as printed::

    make signoff SIGNOFF_FLAGS=--record (frozen, exit 0 after 5,252 s)
    SIGNOFF OPEN manapouri (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    make eco-signoff SIGNOFF_FLAGS=--record (ECO, exit 0 after 5,616 s)
    SIGNOFF OPEN manapouri_eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Record R24
     - Frozen, this record
     - ECO, this record
   * - Setup (the command's figure)
     - 0.923 / 0.059 ns
     - 0.873 ns
     - 0.165 ns (flat report: ``u_fetch.outside_e1[1]``, 0.166 ns)
   * - Hold
     - 0.021 / 0.022 ns
     - 0.022 ns
     - 0.022 ns
   * - core_clk port skew (limit 0.5 ns)
     - 0.405 / 0.410 ns
     - 0.461 ns
     - 0.442 ns
   * - IR drop, worst rail
     - 0.359 / 0.362%
     - 0.280%
     - 0.272%
   * - Clock insertion and skew
     - 2.409 / 0.393 ns
     - 2.352 / 0.398 ns
     - 2.436 / 0.479 ns
   * - Divider, rising-edge equivalent
     - 2.008 ns
     - 2.037 ns
     - 2.039 ns
   * - Idle power ratio (limit 15%)
     - 14.9 / 14.5%
     - 14.5% (3.175 / 21.880 mW)
     - 13.9% (3.210 / 23.087 mW)
   * - Coverage, lines and branches
     - 97.7 / 96.9%
     - 97.8 / 96.9%
     - 97.8 / 97.0%
   * - Mutants, all and control
     - 83.3 / 80.0%, ECO 83.3 / 75.0%
     - 83.3% / 75.0%
     - 83.3% / 80.0%
   * - Latency, coordinate to pad
     - 9 stages
     - 9 stages
     - 9 stages
   * - Cells from synthesis
     - 34,909 / 35,621
     - 35,046
     - 35,710

DRC (0 markers), LVS, antennas, equivalence, gate-level runs, crossings and
electrical rules pass on both layouts. Every project check passed in both
clones but ``check-utilization``, a listed miss at 54.7%. The flat timing
report reads 201 slacks, worst 0.022 ns (frozen) and 0.021 ns (ECO), and the
correlation with sign-off 138 lines and 0 problems on both. The ECO added
1,018 cells and removed, resized and moved none. ``--record`` wrote both
designs' figures to ``runs/signoff.csv``. ``.ci/run`` from a third clean
clone of commit d04ba28, with an empty environment, exited 0 after 1,168 s
(16 passed, 1 listed miss, 0 failed).

Both draws of all mutants leave 10, 13, 21, 22 and 28, the survivors of
record R24. The frozen control draw leaves 90, 93, 99, 106 and 108, and the
ECO's 90, 93, 99 and 108. Survivor 106 takes away the reset of
``u_comp.video_lost``. That flag is read only in RELEASE, which the sequencer
reaches only through WAIT and PLAN, and the step from WAIT to PLAN clears it,
so no sequence after reset shows the mutant. This rests on reasoning, not on
a proof or a test.

Open
----

* The mutant figure stays at 83.3% on both designs ('tool:' rows on the
  pending list), with survivor 28 resting on reasoning.
* The port skew is 39 ps inside its limit on the frozen design and the
  divider 87 ps inside its window; the ECO's new registers are 64 ps inside
  their branch window.
* A line cut in its blank fills while a symbology container starts is
  composed after the return with coverage 0 and an alarm event, since the
  sweep discards its symbology line. No run cuts blank fills, and the model
  does not raise that alarm.
* The placed utilization of 54.7% is a listed miss against the project's
  own 53% bound.
* ``make handoff`` and the ``--release`` runs were not run; no release is
  made.
