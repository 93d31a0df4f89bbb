R24: the symbology sweep while video is absent, and the ECO bench's video restart
================================================================================

The sweep of record R23 discards the symbology lines held across a gap in the
video, but it ran on the compositor's clock, which stays stopped while video
frames are absent. The held lines could therefore go only a few cycles after
the video's own SOFi3. With the symbology ahead of the video within the
accepted lead, and a video container header closer to its line 0 than that
lead, symbology line 0 (at a larger lead lines 0 and 1) of the returning
container asked for a slot first, found four lines held and was dropped, in a
frame shown in lock.

The ECO draw of record R23 also left mutant 15, the video link's CONTROL
restart stuck off. The restart loses a whole video frame, and the frame after
it rewrites every window line before it is read, so the loss showed only in
the 44 pixels that display line 0 reads above the window's top. The ECO
design gives those reads the border level.

Change
------

We let a held line open the compositor's clock for the sweep (design review
row F13):

* The symbology buffer raises a stale-line request, on the ungated link
  clock, while a held line has seen a container start.
* A synchronizer on the ungated core clock brings it to the compositor's
  gate, which opens while the count is to be taken again and the compositor
  holds no video line (IDLE, or WAIT with the head gone). On those edges the
  compositor moves no video line and raises no event, and its sweep
  discards the lines of earlier containers.
* The request falls once the releases have crossed back, and the gate closes
  again. The wake is 9 to 11 edges for each symbology SOFi3 of a gap.

The border-level patch was taken again on the new RTL, where two port lists
gained a line. The clock root table gains the synchronizer's two flops on the
always-on gate and the request's flop on the slink_clk pad.

The run ``vlink_restart`` now sends lines 12 to 15 of the frame after the
restart with 48 pixels, so that their last 16 columns show the frame before
the lost one. The model predicted 124 mismatching pixels on the frozen design
and 80 on the ECO design for mutant 15, and the simulator gave those counts.

Runs
----

The new runs, in both designs:

.. list-table::
   :header-rows: 1

   * - Run
     - Form
     - RTL of commit 8894713
     - This RTL
   * - ``pairing_gap_lead``
     - 1.5 lines lead, video header 0.6 line before line 0, gap of one
     - 99 pixels from video line 0
     - pass
   * - ``pairing_gap_lead_three``
     - 1.9 lines lead, video header 0.45 line before line 0, gap of three
     - 171 pixels from video line 0
     - pass
   * - ``pairing_gap_adjacent``
     - 2 lines lead, every header ending where its line 0 starts
     - 145 pixels from video line 0
     - pass
   * - ``pairing_gap_cut``
     - vlink_clk stopped in a composition past the next symbology SOFi3
     - pass
     - pass

In ``pairing_gap_adjacent`` line 0 asks for its slot 115 core cycles after
the SOFi3, and the slots are free 14 cycles after it (seen with a probe of the
buffer's signals). The gating check now fails where an edge that the sweep
alone opens finds the compositor with a line in hand. Its new mutant
``sweep_busy``, the wake without that condition, fails it on
``pairing_gap_cut`` with 268 such edges, and the RTL passes it on every case
with 0 (9 to 30 sweep edges in the four gap runs).

The first layout of this RTL missed two sign-off items on both designs, and
we changed the flow before the runs below:

* The core_clk port skew read 0.594 ns against 0.5 ns. The tree builder left
  the divider's inverter beside a single-load sg13g2_buf_4 leaf 200 um from
  the divider, which arrived at 2.216 ns rising-edge equivalent (1.957 ns in
  record R23). On the same tree an sg13g2_inv_4 gave 2.128 ns and a port
  skew of 0.510 ns, the net above the leaf 2.113 ns and 0.502 ns, and both
  2.005 ns and 0.383 ns. The flow now takes both.
* The ECO's slew check failed on nine SCE pins (2.596 ns against 2.507 ns),
  behind an sg13g2_buf_1 that drives 0.32 pF. The net and the chain above it
  are the frozen layout's, unchanged, and the ECO's routes and fill added 5%
  to its capacitance. Both modes hold scan_en constant, so the repair had
  buffered that tree for load alone. The repair at global route now lifts
  the constant and keeps 10% of the slew and capacitance limits in hand.
* A trial that put the synchronizer into the always-on region instead moved
  the divider and seven core_clk branches before their windows, so it is not
  kept.

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
bbffa69, and ``make layout`` then ``make eco-signoff SIGNOFF_FLAGS=--record``
from another, each with an empty build folder, side by side from 23:39 UTC
on 24 December. Both built the frozen ``final.def`` with md5 72a76a20, and
the ECO's is md5 be52c0ec. Verdicts, as printed::

    make signoff SIGNOFF_FLAGS=--record (frozen, exit 0 after 5,383 s)
    SIGNOFF OPEN manapouri (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    make eco-signoff SIGNOFF_FLAGS=--record (ECO, exit 0 after 5,960 s)
    SIGNOFF OPEN manapouri_eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Record R23
     - Frozen, this record
     - ECO, this record
   * - Setup (the command's figure)
     - 0.500 / 0.243 ns
     - 0.923 ns
     - 0.059 ns (``u_timing.tail_started``)
   * - Hold
     - 0.022 / 0.024 ns
     - 0.021 ns
     - 0.022 ns
   * - core_clk port skew (limit 0.5 ns)
     - 0.435 / 0.452 ns
     - 0.405 ns
     - 0.410 ns
   * - IR drop, worst rail
     - 0.243 / 0.244%
     - 0.359%
     - 0.362%
   * - Clock insertion and skew
     - 2.311 / 0.343 ns
     - 2.409 / 0.393 ns
     - 2.430 / 0.403 ns
   * - Divider, rising-edge equivalent
     - 1.957 ns
     - 2.008 ns
     - 2.033 ns
   * - Idle power ratio (limit 15%)
     - 14.7 / 14.4%
     - 14.9% (3.165 / 21.221 mW)
     - 14.5% (3.210 / 22.164 mW)
   * - Coverage, lines and branches
     - 97.7 / 96.9%
     - 97.7 / 96.9%
     - 97.8 / 97.0%
   * - Mutants, all and control
     - 83.3 / 80.0%, ECO 80.0 / 75.0%
     - 83.3% / 80.0%
     - 83.3% / 75.0%
   * - Latency, coordinate to pad
     - 9 stages
     - 9 stages
     - 9 stages

DRC (0 markers), LVS, antennas, equivalence, gate-level runs, crossings and
electrical rules pass on both layouts. Every project check passed in both
clones but ``check-utilization``, a listed miss at 54.7%. The flat timing
report reads 201 slacks, worst 0.021 ns on both, and the correlation with
sign-off 138 lines and 0 problems on both. The ECO changed 987 cells.
``--record`` wrote both designs' figures to ``runs/signoff.csv``.
``.ci/run`` from a third clean clone of commit bbffa69, with an empty
environment, exited 0 after 1,111 s (16 passed, 1 listed miss, 0 failed).

Against record R23 the idle power grew by 0.047 mW: 0.026 mW on the
always-on branch and 0.058 mW on the two link pad trees, less 0.030 mW on the
pixel branch and 0.015 mW at the core_clk pad. The ratio stays under 15% by
0.1 point on the frozen design.

Both mutant draws leave 10, 13, 21, 22 and 28, the survivors of record R23.
Mutant 15 is caught on the ECO design. The control draws leave 90, 93, 99
and 108, and on the ECO design 106 as well.

Open
----

* The mutant figure stays at 83.3% on both designs ('tool:' rows on the
  pending list), with survivor 28 resting on reasoning.
* A compositor stopped in the middle of a line by a video clock loss is not
  opened for the sweep. ``pairing_gap_cut`` shows it with the links in phase
  only, and no run has the symbology leading at such a return.
* Thin margins: the ECO's setup of 0.059 ns at ``u_timing.tail_started``, the
  frozen idle ratio 0.1 point under 15%, and the divider 58 ps inside its
  window.
* The placed utilization of 54.7% is a listed miss against the project's
  own 53% bound.
* ``make handoff`` and the ``--release`` runs were not run; no release is
  made.
