R27: a line cut in its blank fills
==================================

A video link reset can cut the work for video line ``n`` in its blank fills.
The compositor then stays in RUN with the fills in hand, and when video
returns it finishes them and passes through PAIR for line ``n`` before the
first line of the returning frame is planned. The compositor's container
count is taken only when that first line is planned, so PAIR judged the held
symbology lines by the count of the cut frame. With the symbology ahead of
the video, the returning container's line 0 was already held; its count
matched neither the compositor's container nor the next, and PAIR discarded
it. Video line 0 of the first frame shown in lock after the return was then
composed with coverage 0.

Change
------

While ``container_resync`` is set, that is until the compositor takes the
count after a reset or an absence of video frames, a held line whose slot has
seen no container start (``sbuf_aged`` low) is neither discarded nor paired
at PAIR (``rtl/compositor.sv``, design review row F13). Only the PAIR that
finishes a line whose blank fills were cut runs in that state, since the
first line planned after a reset or an absence is the first of a frame and
takes the count in PLAN (by reading the RTL, not by a proof). The line is
then composed with coverage 0 and an alarm event, unless its own symbology
line has seen a container start since the return and is still held.

Keeping such a line mends the loss. Not pairing it closes a second path,
found while trying the first: with three containers missing the returning
count equals the cut frame's, and a trial that only kept the unaged lines
paired the returning container's line 1 with a cut line 1 and released it,
so that video line 1 of the returned frame lost its symbology. The
border-level patch was taken again; its compositor hunks move by 7 lines and
none of them changes.

The model now treats a line whose blank fills are cut as not yet paired: its
symbology line goes back among the held lines, and the line is composed with
coverage 0 and an alarm event when its fills end after the return. Every
other case is written byte for byte as before. The model does not pair the
cut line in the case above where the RTL does (a symbology container start
between the video's return and the end of the fills); no run places a start
there.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Form
     - RTL of commit a8675bc
     - This RTL
   * - ``pairing_gap_fill_cut``
     - 1024/1100 x 32/54, symbology 1.5 lines ahead, video headers 0.6 line
       before line 0, video lines 18 and 19 of the third frame with bad
       CRCs, vlink_clk stopped in the middle of the second blank fill before
       line 20 until six lines before the header of the container after the
       next
     - 1,650 mismatching pixels (ECO 916), all on line 0 of the returning
       frame
     - pass, both designs
   * - ``pairing_gap_fill_wrap``
     - 256/300 x 32/54, symbology 2 lines ahead, video headers 0.3 line
       before line 0, video line 0 with a bad CRC, the stop in the fill
       before line 1, three containers missing
     - 646 mismatching pixels (ECO 429); the trial that kept the unaged
       lines but paired them: 419
     - pass, both designs

The model's layout puts the sources' frame 24 pixels longer than the
display's, as in every run of the bench, so the display waits for ``S`` at
its frame end. In the model's nominal timing of ``pairing_gap_fill_cut`` the
loss is seen 135 core cycles before the end of the second fill, and the
video's SOFi3 comes 189,170 core cycles after it.

Probes with the same generator functions (cases written, played and deleted,
not committed), on the 1024/1100 raster:

.. list-table::
   :header-rows: 1

   * - Probe
     - RTL of commit a8675bc
     - Keeping unaged lines, still pairing them
     - This RTL
   * - clock stopped in the first fill
     - 1,603 mismatching pixels
     - pass
     - pass
   * - no container missing
     - pass
     - pass
     - pass
   * - two containers missing
     - 1,593
     - pass
     - pass
   * - three containers missing (count wraps)
     - 1,604
     - pass
     - pass
   * - cut in the fill of line 0, three missing, symbology 2 lines ahead,
       headers 0.3 line before line 0
     - 2,578
     - 1,617
     - pass
   * - the same with one container missing
     - not run
     - pass
     - pass
   * - the same with symbology 1.9 lines ahead and headers 0.45 line before
     - 1,616
     - pass
     - not run

All 44 frozen and 53 ECO cases pass on the RTL (``make check-gating``,
``make eco-bench``), and the frozen cases' expectations fail on the patched
RTL where the ECO model changes them (``make eco-frozen-runs``).
``check-bench-cases`` places the two new runs in the twelve runs of each
design description: the fill-cut run plays beside ``idle``,
``distance_trip`` moves to the ``link_absence`` run, and the wrap run joins
the ``vlink_restart`` run.

Flow
----

The first layout of this RTL (``final.def`` md5 71682460, built alike in
three clean clones, one of them by ``.ci/run``) failed ``make check-clock-tree``: the replay
gate's 31 sinks began at 1.947 ns, 3 ps before the window. Trials, each a
whole layout of this RTL at 4 threads with the settings in the table, read by ``make check-clock-tree``
and ``signoff run --only clocks,slack``:

.. list-table::
   :header-rows: 1

   * - Branch buffers; divider's inverter
     - Divider, rising-edge equivalent
     - Earliest sink
     - core_clk port skew
   * - none at the replay or read gate; ``sg13g2_inv_1``
     - 1.961 ns
     - 1.947 ns (replay gate)
     - not run
   * - replay gate; ``sg13g2_inv_1``
     - 1.938 ns
     - 1.947 ns (register FIFO read gate)
     - not run
   * - both; ``sg13g2_buf_1`` then ``sg13g2_inv_1``
     - 2.060 ns
     - 1.971 ns
     - 0.524 ns
   * - both; ``sg13g2_buf_2`` then ``sg13g2_inv_1``
     - 2.073 ns
     - 1.977 ns
     - 0.536 ns
   * - both; ``sg13g2_buf_4`` then ``sg13g2_inv_1``
     - 2.073 ns
     - 1.953 ns
     - 0.531 ns
   * - both; ``sg13g2_buf_1`` then ``sg13g2_inv_2``
     - 2.030 ns
     - 1.967 ns
     - 0.496 ns
   * - both; ``sg13g2_buf_1`` then ``sg13g2_inv_4``
     - 1.999 ns
     - 1.979 ns
     - 0.455 ns

The flow takes the last: an ``sg13g2_buf_2`` at the replay gate and at the
register FIFO read gate (``CLOCK_BRANCH_BUFFERS``), and an ``sg13g2_buf_1``
in front of the divider's inverter, which is an ``sg13g2_inv_4``
(``DIVIDER_CLOCK_BUFFERS``, ``DIVIDER_CLOCK_INVERTER``).

On that layout the ECO's patch stopped: the raster gate's one net above its
leaves' parents had 8 loads, and a higher net was tried only where a branch
tap existed and was late. ``flow/eco_patch.py`` now tries a higher net also
where none has room, and puts one ``sg13g2_buf_1`` (``--clock-pad-cell``) in
front of the branch buffer for each tree level between that net and the
branch level. The border-level registers then arrived at 1.797 ns with no
such buffer, at 1.944 ns behind an ``sg13g2_buf_4`` and at 1.984 ns behind an
``sg13g2_buf_1``, inside the raster branch's window of 1.95 to 2.50 ns (trial
layouts). A layout on which every group finds room is patched as before.

The first whole run of the frozen design (commit 27dd044) stopped at the seal
ring: the kit's PCell library reads a fixed temporary file,
``/tmp/bondpad_code_pre.py``, and the seal ring steps of two clones started
in the same second. It was started again from its saved stages and then
stopped for the clock tree change; it gave no figure.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
28148ac, and ``make layout`` then ``make eco-signoff SIGNOFF_FLAGS=--record``
from a clean clone of commit 5290c99, which changes only the ECO's patch
script, each with an empty build folder, side by side at 4 threads on 26
December. Both built the frozen ``final.def`` with md5 30f87abb, as did
``.ci/run`` and the last trial; the ECO's is md5 08a77722. Verdicts, as
printed::

    make signoff SIGNOFF_FLAGS=--record (frozen, exit 2 after 5,077 s)
    SIGNOFF OPEN manapouri (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    checks: check-utilization FAIL, listed as pending: ...
    checks: check-power FAIL
    signoff: project checks FAIL
    make layout; make eco-signoff SIGNOFF_FLAGS=--record (ECO, exit 0 after 5,673 s)
    SIGNOFF OPEN manapouri_eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Record R26, frozen / ECO
     - This record, frozen
     - This record, ECO
   * - Setup (the command's figure)
     - 0.873 / 0.165 ns
     - 1.119 ns
     - 0.437 ns (``u_fetch.outside_e1[3]``)
   * - Hold
     - 0.022 / 0.022 ns
     - 0.021 ns
     - 0.020 ns
   * - core_clk port skew (limit 0.5 ns)
     - 0.461 / 0.442 ns
     - 0.455 ns
     - 0.438 ns
   * - IR drop, worst rail
     - 0.2805 / 0.2721%
     - 0.236% (2.84 mV, VDD)
     - 0.252%
   * - Clock insertion and skew
     - 2.352 / 0.398, ECO 2.436 / 0.479 ns
     - 2.374 / 0.396 ns
     - 2.484 / 0.499 ns
   * - Divider, rising-edge equivalent
     - 2.037 / 2.039 ns
     - 1.999 ns
     - 2.013 ns
   * - Idle power ratio (limit 15%)
     - 14.5 / 13.9%
     - 15.2% (3.159 / 20.786 mW), missed
     - 14.7% (3.224 / 21.983 mW)
   * - Coverage, lines and branches
     - 97.8 / 96.9%, ECO 97.8 / 97.0%
     - 97.8 / 96.9%
     - 97.9 / 97.0%
   * - Mutants, all and control
     - 83.3 / 75.0%, ECO 83.3 / 80.0%
     - 83.3% / 75.0%
     - 80.0% / 75.0%
   * - Latency, coordinate to pad
     - 9 stages
     - 9 stages
     - 9 stages
   * - Cells from synthesis
     - 35,046 / 35,710
     - 35,112
     - 35,772
   * - Cells added by the ECO
     - 1,018
     -
     - 972
   * - Hold cells from the routed repair
     - 257
     - 206
     -

The bench's throughput figure is 2.0 core cycles a pixel on both designs.
DRC (0 markers from the kit's deck, with the 1,160 Pad.fR markers inside
the kit's pad cells noted and not counted), LVS, antennas, equivalence,
gate-level runs, crossings and electrical rules pass on both layouts, and
the project's TopMetal2 spacing check finds no TM2.bR marker on either. The
flat timing report reads 201 slacks over three corners, worst 0.021 ns
(frozen) and 0.020 ns (ECO), and the correlation with sign-off 138 lines and
0 problems on both. The scan shift check passes on both (3,085 and 3,084
flops; ECO 3,141 and 3,142). ``--record`` wrote both designs' figures to
``runs/signoff.csv``.

The frozen project checks failed on ``check-power``: idle 3.159 mW against
full load 20.786 mW, 15.2%. The layout of record R26, built again from
commit a8675bc (``final.def`` md5 7eb7fcf7, as in that record), reads 14.5%
(3.175 against 21.880 mW) with the same fullload stimulus, written alike by
both models. Against it, idle is 16 uW lower and full load 1.09 mW lower:
0.317 mW in the window gate's clock tree, 0.284 mW in the coordinate gate's,
0.174 mW in the compositor gate's and 0.285 mW in the fetch unit, all of
which stop in idle. Two trials to lower idle instead, neither kept:

* smaller buffers on the free-running link trees (inside a branch one size
  smaller than the core's, at a leaf ``sg13g2_buf_2``): idle 3.089 mW, full
  load 20.659 mW, 15.0%, with the link trees 0.072 mW lower in idle, and the
  video link's capture flops at 1.504 ns against their 1.50 ns and its gated
  sinks more than 0.30 ns before the free-running ones, both failures of the
  clock tree check;
* the buffers in front of the window, compositor, coordinate and pixel gates
  made smaller in idle as well: idle 3.126 mW, full load 20.738 mW, 15.1%,
  with the core_clk pad's tree 0.024 mW lower in idle, and the timer,
  monitor and coordinate branches' sinks beginning at 1.922 to 1.943 ns,
  before their window.

``check-power`` is on the pending list as a listed miss since these runs.
Every other project check passed in both clones, and ``check-utilization``
is the listed miss it was (54.7%).

Both draws of all mutants leave 10, 13, 21, 22 and 28, the survivors of
record R26, and the ECO's draw leaves 1 as well: ``slot_full[0]`` of the
compositor cleared in the branch that starts a composition. The frozen draw
sets that mutant aside. A composition or blank fill starts only after
``job_done``, which needs both slots empty, and a sweep edge holds the
slots, so the slots are empty whenever ``compose_start`` is high; this rests
on reading the RTL, not on a proof or a test. Both control draws leave 90,
93, 99, 106 and 108.

Open
----

* The frozen design's idle power ratio, 15.2% against 15%, a listed miss.
* The mutant figure: 83.3% (frozen) and 80.0% (ECO) against 85% ('tool:'
  rows on the pending list), with survivors 1 (ECO) and 28 resting on
  reasoning.
* Thin clock margins: the divider 49 ps inside its window, the port skew
  45 ps under its limit, the ECO's new fetch registers 16 ps before their
  window closes and its clock skew 0.499 ns against 0.60 ns.
* No run cuts blank fills with the symbology behind the video, or in an
  absence too short for a symbology container start, and the model does not
  pair a fill-cut line whose own symbology line ages after the video's
  return.
* No hand-off, ``--release`` run or release was made.
