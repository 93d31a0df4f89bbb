R21: RTL repairs of the record lists, the pairing scan and the pixels in flight; new layouts of both designs
============================================================================================================

Four defects of the RTL broke the Manapouri-CMP interface specification
(design review rows F8 to F11). Each is mended in the frozen RTL and, where
the border-level patch touches the same code, in the patch, and each has a
run of the testbench that fails on the RTL of commit 67d5cd7 and passes after
the mend. The frozen design is laid out again with the same flow, and the ECO
is taken again on the new routed database.

RTL repairs
-----------

.. list-table::
   :header-rows: 1

   * - Row
     - Cause and mend
     - Run
     - Commit 67d5cd7
     - After
   * - F8
     - ``reg_file`` emptied a sealed list at every SOFi3. In lock the next
       container's SOFi3 always came before the update point at line
       ``V_ACTIVE``, so a header frame that crossed that line never took
       effect. Two pending lists now: in lock an SOFi3 keeps the sealed list
       and the next frame takes the other; every sealed list is replayed,
       older first, at the update point.
     - ``list_kept_in_lock``, ``list_sealed_at_lock``
     - 12,220 and 6,106 mismatching pixels, alarms in every frame
     - 0 mismatches
   * - F9
     - The symbology link's hold, raised three cycles after a CONTROL write
       with bit 1, cleared the replay in progress. The hold now empties only
       the lists that are not being replayed.
     - ``list_restart_replay``
     - 5,256 mismatching pixels
     - 0 mismatches
   * - F10
     - The compositor judged only the head of the symbology buffer. The new
       ``symbology_buf`` frees any of its four slots (one toggle a slot each
       way), tags each slot with a symbology container count and the order
       in which the slots were taken, and the compositor judges every held
       line in its one PAIR cycle, keeping lines of the next container.
     - ``pairing_leftover``, ``pairing_reorder``
     - 124 and 419 mismatching pixels
     - 0 mismatches
   * - F11
     - The window gate closed when video went absent, with pixels in flight.
       It now stays open for 9 edges and the coordinate gate for 2, and
       ``disp_out`` also blanks by the delayed ``disp_de``.
     - ``video_loss_in_flight``
     - 7 mismatching pixels (x 44 to 47 of line 11 and x 93 to 95 of line 20
       shown as 0)
     - 0 mismatches

The model follows each mend. Regenerating every case changed only
``list_sealed_at_lock`` (its expectations, and its record frame now ends the
symbology of that frame, since the SOFi3 of a record frame starts a
container), ``slink_restart`` (the last frame's alarm, since an empty sealed
list now survives an SOFi3 in lock) and ``pairing_leftover`` (the same
alarm). The ECO's expectations were regenerated, and ``list_sealed_at_lock``
now changes under the ECO model. The pixels in flight are predicted from a
lock-loss time measured on the RTL (118 ns before the model's own), with one
pixel either side left uncompared.

On the RTL, ``make check-gating`` (38 cases and both broken copies),
``check-fourstate``, ``check-link-gate``, ``check-reset`` and
``check-bench-cases`` pass, and the sign-off command's design and bench
checks pass on both designs.

Synthesis: 34,823 standard cells (6,141 flops, 20 clock gates) against
5,104 flops and 19 gates before; the second list is 992 flops.

Clock tree
----------

The second pending list puts another 992 flops and a gate under the
always-on gate. With the flow of record T3 the tree builder ended the whole
tree 0.2 to 0.3 ns later: the pixel branch at 2.646 to 2.724 ns (window to
2.45 ns), the status registers to 2.747 ns (window to 2.50 ns), four short
branches' gate pins at 1.376 to 1.422 ns (budget 1.2 ns), insertion 2.747 ns
and skew 0.571 ns. The trials below were each judged by ``make
check-clock-tree`` and the sign-off command's clocks check on a whole layout,
about five minutes a trial, three at a time.

Sign-off's core_clk port skew takes each of the 18 port registers' clock
arrival against the mean arrival of every core_clk sink, not against the
mean of the port registers as the plan had it, so it follows the falling-edge
divider and the bulk of the tree. The status registers' and the display
registers' own buffers move it little.

.. list-table::
   :header-rows: 1

   * - Settings (from the flow of record T3)
     - Clock tree check
     - Port skew (limit 0.5 ns)
   * - no trunk or status buffers, one buffer at the pixel gate
     - gate pins 1.235 to 1.293 ns
     - 0.603 ns
   * - skew bound 0.25 ns
     - window and compositor sinks from 1.888 ns
     - pass
   * - skew bound 0.20 ns, divider from the net above its leaf
     - gate pins 1.205 and 1.231 ns
     - 0.456 ns
   * - skew bound 0.22 ns, divider from the net above its leaf
     - pass
     - 0.626 ns
   * - the same, divider from two levels above (its inverter an
       ``sg13g2_inv_4``)
     - divider 1.903 ns rising-edge equivalent (window from 1.95 ns)
     - pass
   * - the same with a buffer in front of the inverter (``buf_1`` to
       ``buf_16``)
     - pass, divider 2.012 to 2.154 ns
     - 0.515 to 0.653 ns
   * - the inverter an ``sg13g2_inv_2``, or an ``sg13g2_inv_1``
     - divider 1.946 ns, or pass at 2.008 ns
     - pass, or 0.515 ns
   * - ``sg13g2_inv_1``, three buffers at the pixel gate
     - pass
     - 0.4998 ns
   * - the same with two buffers at the pixel gate and strings of one to
       three buffers at the window, compositor, coordinate, pending-list,
       coefficient and curve gates
     - pass (slink capture 1.496 ns against 1.50 ns), but the ECO's
       read gate pin at 1.207 ns
     - 0.459 ns (ECO 0.473 ns)
   * - the same, and the idle swap leaves the buffers that drive clock
       gates at their size
     - pass on both layouts
     - 0.363 ns (ECO 0.374 ns)

The last row is the flow of this record (``flow/flow.mk`` and
``flow/8_clock_tree.tcl``): skew bound 0.22 ns, no trunk or status-register
buffers, branch strings on the large gated branches, the divider's inverter
clocked from two levels above its leaf and made an ``sg13g2_inv_1``, and the
buffers in front of clock gates kept at size. The ECO keeps its new clock
taps off the read gate's clock path as well as the divider's.

ECO
---

The border-level patch was taken again on the repaired RTL: only its
compositor hunk changed, to raise the short-line event in the one PAIR step.
Its layout starts from the new frozen routed database. Three faults showed on
the way:

* on the first new frozen layout the ECO's register FIFO read gate pin came
  at 1.207 ns against its 1.2 ns budget; with the buffers in front of clock
  gates kept at size it lies at 1.16 ns, and the ECO also keeps its new taps
  off that gate's clock path;
* nine ends in the compositor, on paths from the symbology buffer that the
  patch made anew, missed hold at fast in shift by up to 26 ps at sign-off
  (``u_sbuf.take_order[7]`` to ``u_comp.symbology_slot[0]``, -0.026 ns). A
  larger hold margin in the repair before routing changed nothing. The ECO
  route now repairs hold on its routed wires, extracted as sign-off extracts
  them, each corner on its own file, as the layout's detailed-route stage
  does: 43 cells, and the slack check passes;
* the frozen routed netlist has 43,490 instances, so the goal's bound of 3%
  is now 1,304 changed cells.

Layouts and runs
----------------

Both layouts build byte for byte alike in the working folder and in every
clean clone made for this record (``md5sum``)::

    0b4ee89e7d14dfe7a8f9fcd6e4331434  build/pnr/final.def
    395f67df11353d224ebb9428ddf04435  build/eco/pnr/final.def

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
814cbea, and ``make layout`` then ``make eco-signoff SIGNOFF_FLAGS=--record``
from another, each with an empty build folder, beside each other on
2026-12-24 from 04:58 UTC. Both clones predate commit 10fffa9, which makes
the scan check follow a buffer that the setup repair put between the
scan_out[0] gate and its pad; their scan checks were run again after it, as
noted below.

Verdicts, as printed::

    SIGNOFF FAIL manapouri (not signed off): 28 passed; failed: drc; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN manapouri_eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

The frozen run fails the kit's DRC on one window of a fill density rule::

    fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio for any
    800.0 x 800.0 µm2 chip area [%]: 25.00' at (2000.00, 1600.00) in manapouri

The window lies over the upper right window macros and the logic beside
them. The SRAMs are black boxes to the deck and take no fill, and the
flow's Metal3 fill has only 2 x 5 um shapes with 1.0 um from other metal.
The ECO layout, with the same fill, meets the rule. The fill was not set
again in this record, since a DRC run of the whole chip took 90 minutes
here, so the frozen design is not DRC clean.

Other figures of the sign-off command (frozen, ECO): setup at slow 0.971
and 0.050 ns, hold at fast 0.022 and 0.022 ns, core_clk port skew 0.363 and
0.374 ns, IR drop 0.273% and 0.272%, coverage of lines 97.7% and 97.8% and
of branches 96.8% and 96.9%, standard-cell area 729,062 and 744,271 um2,
mutants 80.0% (24 of 30) in both and 75.0% and 70.0% of the control draw.
The mutant survivors are 3, 9, 12, 20, 22 and 28 in both draws, and 90, 91,
94, 100 and 109 (with 107 in the ECO's) among the control mutants; 3 and 28
lie in the counts of the new pending lists. ``--record`` wrote both sets of
figures to ``runs/signoff.csv``.

Project checks in the same clones: every check up to the scan check passed
but ``check-utilization``, a listed miss (54.7% placed against the
project's 53% bound), and the scan checks of both designs, which stopped
before the shift on the buffer in front of the scan_out[0] pad. With the
scan check of commit 10fffa9 copied into each clone, ``make check-scan`` and
``make eco-check-scan`` passed: 3,071 and 3,070 flops (ECO 3,127 and 3,128),
0 mismatches. Every later project check passed in both clones: timing
correlation, power, isolation, frame gates and four states. The idle ratio
was 14.8% (3.150 mW against 21.310 mW) on the frozen layout and 14.3%
(3.193 mW against 22.257 mW) on the ECO's. ``make signoff`` exited 2 after
116 minutes, on the sign-off verdict and the scan check, and ``make
eco-signoff`` exited 2 after 112 minutes, on the scan check alone.

CI (``.ci/run`` with an empty environment) from a clean clone of commit
10fffa9: 16 passed, 1 listed miss (``check-utilization``), 0 failed, in
22 min 47 s beside the two sign-off runs.

Figures of the frozen layout (working folder, equal layout):

.. list-table::
   :header-rows: 1

   * - Figure
     - Record T3
     - This record
   * - flat setup, slow / typical / fast (ns)
     - 0.883 / 2.895 / 3.288
     - 0.970 / 3.006 / 3.286
   * - flat hold, slow / typical / fast (ns)
     - 0.041 / 0.031 / 0.020
     - 0.027 / 0.063 / 0.022
   * - display outputs at slow, setup / hold (ns)
     - 4.357 / 1.091
     - 4.540 / 0.970
   * - clock insertion / skew (ns), clock roots
     - 2.433 / 0.445, 21
     - 2.305 / 0.295, 22
   * - core_clk port skew, frozen / ECO (ns)
     - 0.478 / 0.479
     - 0.363 / 0.374
   * - idle power ratio, frozen / ECO
     - 14.6% (3.022 / 20.733 mW) / not read
     - 14.8% (3.150 / 21.310 mW) / 14.3% (3.193 / 22.257 mW)
   * - cells from synthesis, flops
     - 30,164, 5,104
     - 34,823, 6,141
   * - placed utilization
     - 52.5%
     - 54.7% (listed miss against the project's 53% bound; 53.7% at the
       start)
   * - cells from the routed hold repair
     - 171 delay cells and 92 hold buffers in the netlist
     - 259 added
   * - ECO: changed instances
     - 1,053 of 38,608 (2.73%)
     - 1,060 of 43,490 (2.44%)
   * - ECO: sign-off setup / hold (ns)
     - 0.277 / 0.023
     - 0.050 / 0.022

The idle ratio rose 0.2 point: the second list's gate and its clock pin
run in idle only in the always-on tree, and the buffers in front of clock
gates keep their size. Its margin to the 15% limit is now 0.2 point.

Open
----

* The mutant figures stay under 85% on both designs ('tool:' rows on the
  pending list). Survivors 3 and 28 of the frozen draw lie in the new list
  counts and have no test; 3 rests on reasoning, 28 was not analysed.
* The placed utilization of 54.7% is a listed miss against the project's
  own 53% bound on the placed design.
* The ECO's setup at slow is 0.050 ns, below the 0.1 ns aimed at in record T3.
* The divider lies 7 ps inside its window on the frozen layout (1.957 ns
  rising-edge equivalent), and the symbology capture flops 27 ps inside
  their 1.50 ns budget.
* No case shows a valid pixel with ``disp_de`` low, so the blanking of
  ``disp_video`` by the delayed ``disp_de`` is not exercised, and the model's
  pixels in flight rest on a lock-loss time measured on the RTL.
* ``make handoff``, the ``--release`` runs and the integration notes' view
  figures were not redone; no release is made.
* The frozen layout fails DRC on one Metal3 fill window (above).
