M3: every mutant survivor of both designs
=========================================

The twelve bench runs of each design description now play every case of the
bench, so the mutant check's figures are the same at a release as in a whole
run. The check draws the same numbers from the frozen and the ECO RTL. At
commit eedeb18, the first with every case in the twelve runs, it left
survivors 9, 12, 18, 20, 21 and 27 (frozen only) in the draw over all
modules and 91, 95, 105 and 108 among the control mutants. With the new run
``video_backlog`` in place (commit c23037c, ``signoff run ... --only
design,bench,coverage,mutants``)::

   frozen  all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
           control: 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)
   ECO     all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
           control: 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)

At a release the check counts only the twelve runs, which gave 73.3% for
the frozen design (record R16) and 60% for the ECO design (run e4) while
some cases played outside them. Those figures now equal the ones above.
Mutants 10 and 19, which the frozen release run left alive, are caught by
``link_absence,absence_lead`` and ``vlink_restart,vlink_reset_compose,gate_start``.

For each survivor run M3 looked for a sequence at the pins, within the
interface specification, that changes an output. Only survivor 105 has one,
and the new run ``video_backlog`` catches it in both designs. For the others
this record gives the argument below, the limit of the check that kept it
alive, and the project check that stands in where there is one. The RTL was
not changed.

.. list-table::
   :header-rows: 1
   :widths: 6 24 20 50

   * - Survivor
     - Change
     - Outcome
     - Case or argument
   * - 105 (control)
     - the delay counter of the first video buffer slot loads while
       ``vbuf_line_count`` equals ``seen_count``, not while they differ
     - caught, frozen and ECO
     - new run ``video_backlog``: four lines held while the line in slot 0
       still waits out its delay, so the mutant's compositor stalls
   * - 9
     - ``u_out.disp_video[6]`` cleared, not held, on a ``clk_pixel`` edge
       with ``pixel_phase`` low
     - no sequence with ``scan_en`` low
     - such an edge passes the pixel gate only just after reset, where the
       bit is 0 already. Shows only with the gate's test pin high.
       ``check-gating`` catches it
   * - 12
     - pin B of ``g_scan_out[0].u_gate`` stuck at 1
     - equivalent on the RTL
     - pin A is the constant 0 of ``cmp_core``. The new run ``cubic_u``
       lets the gate-level runs see the gate on the routed netlist
   * - 18
     - test enable of ``u_vrx.u_frame_gate`` stuck at 1
     - equivalent on the RTL, power only
     - no register behind the gate changes on an edge that the gate
       withholds. ``check-link-gate`` catches it
   * - 20
     - ``meta`` of ``u_smon.u_sof_sync`` never reset
     - no sequence with ``test_mode`` low
     - ``meta`` is 0 whenever ``q`` first reads it after a reset (record M1,
       survivor 17). No project check catches it
   * - 21
     - pin B of ``u_vrx.u_crc_isolation.g_bit[13].u_cell`` stuck at 1
     - equivalent on the RTL, power only
     - the CRC register loads only while the isolation enable is high.
       ``check-link-gate`` catches it
   * - 27 (frozen)
     - ``u_comp.slot_full[0]`` cleared at ``compose_start``
     - equivalent on the RTL
     - ``slot_full`` is 0 whenever ``compose_start`` is high. The check
       proved this in the ECO run and not in the frozen one
   * - 91 (control)
     - ``u_regs.list_overflow`` takes the entry decode also with the
       register FIFO empty
     - no sequence with ``scan_en`` low
     - the register's gate passes such an edge only where the next entry
       puts the flag back. ``check-gating`` catches it
   * - 95 (control)
     - first stage of ``u_slink.u_read_reset`` never reset
     - no sequence within the specification, power only
     - the read side leaves reset a cycle early while the link side is still
       held. No project check catches it
   * - 108 (control)
     - ``u_timing.early_vsync`` loads on every ``clk_pixel`` edge
     - equivalent with ``scan_en`` low
     - the only extra edge comes just after reset and loads the value held.
       ``check-gating`` catches it

The check's limits, as its help states them, and where they bind:

.. list-table::
   :header-rows: 1

   * - Limit
     - Survivors
     - What the check's logs show
   * - kit-cell instances are cut out of the proof
     - 12, 21 (both designs)
     - proof and set-aside analysis: ``asserted in frame 0``
   * - kit-cell instance cut out, and the analysis of idle macro pins
       unfinished
     - 18
     - proof ``asserted in frame 0``; the set-aside analysis reached its CPU
       limit
   * - a clock gate's test pin held at 0 by ``[[inserted]]``, but the
       analysis unfinished on a design of this size
     - 9, 91, 108
     - proof ``Reached local conflict limit (500)``; set-aside analysis at
       its CPU limit
   * - proof undecided on a design of this size
     - 20, 27
     - the same; the ECO run proved 27 within its limit

None of these is a change that a pin sequence within the specification
shows, so the rows of both designs stay on the pending list as faults of the
command, each naming its survivors with the limit above.

Method
------

Each change in the check's ``mutated.v`` was read, and the check's mutant
builds (``+signoff_mutant=N``) were run over every case of both designs, 57
cases, with and without each mutant. For survivors 20, 91, 95, 105 and 108
the bench was also built with a copy that prints every output pin at each
falling ``core_clk`` edge and the two traces were compared cycle by cycle,
and for 91 and 108 the mutant was written by hand into scratch copies of
both RTL trees. No
trace differed at a pin except where stated. Probe cases, trace copies,
mutated copies and proof setups were scratch files and are not kept.

The ECO patch leaves the logic of every survivor as it is. It adds
``outside_shown`` beside the pad registers of ``disp_out``,
``short_line_event`` to the compositor, the border registers to
``reg_file`` and the frame-end alarm to ``disp_timing``, and touches neither
``clk_rst``, ``link_rx``, ``isolation_and``, ``sync_cell``, ``reset_sync``
nor the constant scan output of ``cmp_core``. Each argument therefore holds
in both designs, and each run and check below was made on both.

Line delay of the first slot (survivor 105)
-------------------------------------------

The inversion reaches only the load enable of ``slot_delay[0]``, which the
mutant loads with the line delay ``D`` in every cycle in which both counts
are 0. Normally this starts line 0 one core cycle early, which moves lock
and the raster by less than the eighth of a line that the model allows, so
no run failed. But the video buffer can hold four lines while its head, the
line of slot 0, is still waiting. The line count is then back at 0 and
equal to the seen count, so the mutant reloads the counter every cycle, the
wait never ends and the compositor stalls. The interface specification
allows such a burst: a line takes a slot while fewer than four are held, and
a line frame may carry one word.

In ``video_backlog`` (small raster, ``D`` = 144 core cycles) video lines 5
to 7 of the third frame carry one word each and follow line 4 at once. The
generator checks in each timing variant that line 7 is complete 130 core
cycles after line 4, which starts 144 cycles after it is complete. The run
takes 59,567 core cycles and compares 5 frames. The same burst from line 5,
whose line takes slot 1, passed the mutant; from line 8, slot 0 again, it
failed. The runs::

   frozen, no mutant:  checks failed: pixel 0, zero 0, raster 0, interval 0, timing 0, alarm 0, lock 0, unknown 0, scan 0, end 0
                       BENCH PASS
   frozen, mutant 105: ERROR 297524.36 ns: video frame 2 x 57 y 1: expected 847, got 860
                       ERROR 405972.28 ns: video frame 3: stat_alarm 1, expected 0
                       checks failed: pixel 5776, zero 0, raster 0, interval 0, timing 0, alarm 2, lock 0, unknown 0, scan 0, end 0
                       BENCH FAIL
   ECO, mutant 105:    checks failed: pixel 5688, zero 0, raster 0, interval 0, timing 0, alarm 0, lock 0, unknown 0, scan 0, end 0
                       BENCH FAIL

The run plays after ``video_drop`` in the sixth run of each design. A full
regeneration of the frozen and ECO cases changed no other case.

Pad register hold (survivor 9)
------------------------------

The pad registers of ``disp_out`` run on ``clk_pixel`` and load only with
``pixel_phase`` high. ``u_pixel_gate`` passes a ``core_clk`` edge when
``pixel_phase | reset_hold`` was high before it, or when its test pin
(``scan_en``) is high. With ``scan_en`` low, the only edge that reaches the
pad registers with ``pixel_phase`` low is the first one after the reset
release, where ``reset_hold`` is still high and the registers hold their
reset value 0. Clearing bit 6 there changes nothing. With ``scan_en`` high
the bit would fall for one core cycle in every pixel.

``check-gating`` runs the design beside a twin whose gate is held open, as
``scan_en`` would, and caught the mutant on scratch copies of both designs
with the ``registers`` case::

   DIFFERENCE 127396.36 ns behind u_clk_rst.u_pixel_gate: u_out.disp_video is 1c4, 184 with the gate open
   GATING CHECK registers: FAIL, 16896 differences        (ECO: 16740 differences)

The unchanged RTL passed the same runs.

Scan output gate (survivor 12)
------------------------------

This is the change that record M2 calls survivor 11. Pin A of the gate is
``core_scan_out[0]``, which ``cmp_core`` drives with a constant 0 in the
RTL, so no sequence, with ``test_mode`` at either level, tells the mutant
from the design there. The change matters only in the stitched netlist,
where pin A is the last flop of chain 0. ``check-scan`` shifts with
``test_mode`` high, where pin B is 1 anyway.

Record M2 relied on the bench's ``scan`` check in the gate-level simulation
of the sign-off command. That did not hold with the present chain order: in
the routed netlists of both designs chain 0 ends at
``u_core.u_coord.d3_step[20]``, bit 20 of ``6 c[3]`` of ``u``, and no case
wrote ``COEF_U[3][*]``, so the flop stayed 0. With pin B tied to 1 in
scratch copies of both routed netlists, ``registers`` and ``workload``
passed (``scan 0 ... BENCH PASS``). Chain 1 ends at ``u_core.u_fetch.h0[11]``
in both netlists, which ``registers`` already sets.

The new run ``cubic_u`` (64 x 32, 4 frames compared, 49,923 core cycles)
adds a cubic term in ``u`` (``COEF_U[3][0]`` -16 and ``COEF_U[3][1]`` -1024
pixels), so ``c[3]`` runs from -16 to -47 pixels down the frame and bit 20
of ``6 c[3]`` is 1 on lines 0 to 26. It moves 249 pixels a frame across a
fetch step, which the generator requires. It plays in the fourth run of each
design, so the sign-off command's gate-level runs now check both gates on
the routed netlist. On scratch copies of the routed netlists, in the
simulator without timing::

   frozen and ECO, unchanged:          scan 0 ... BENCH PASS
   frozen and ECO, gate [0] pin B 1:   ERROR 127296.54 ns: scan_out 01 with test_mode low
                                       20,736 scan errors, BENCH FAIL
   frozen and ECO, gate [1] pin B 1:   12,368 scan errors, BENCH FAIL

The run holds only while chain 0 ends on that register, which a new layout
could change. On the RTL the mutant stays equivalent.

Video frame gate test enable (survivor 18)
------------------------------------------

With ``SCE`` of the video frame gate tied to 1, the frame-domain registers
of ``link_rx`` and the write side of ``u_vbuf`` see every ``vlink_clk``
edge. At an edge that the design withholds, ``frame_clock`` was low before
it, so ``in_frame`` is low too: every load of the frame contents and the
CRC needs ``in_frame`` or ``ordered_done & is_sof``, and the pulse registers
already hold the 0 they would load, since anything that set them one edge
earlier also raised ``frame_clock``. The macros' ``A_MEN`` is low on those
edges, so their extra clock edges write nothing. The change shows only as
clock power. A scratch property proof on ``link_rx`` of both designs, with
the gate open, showed that ``in_frame``, ``ordered_done & is_sof`` and the
pulses are low while ``frame_clock`` is low; a false assertion in the same
setup failed at step 8. The write side of ``u_vbuf`` rests on the argument.

``check-gating`` cannot see this mutant, since its twin opens the same gate.
``check-link-gate`` compares each edge of the frame clock with the enable
and failed all seven of its cases on scratch copies of both designs::

   gate_start: video link: 31946 edges, 31946 gated, 0 closed, 9840 needed, 0 needed and missing, 21905 gated outside the enable
   gate_start: ERROR: tests/link_gate_tb.sv:209: FRAME GATE: FAIL

SOF synchronizer (survivor 20)
------------------------------

This is record M1's survivor 17, and its argument holds for the present RTL.
``meta`` loads ``sof_toggle`` at every ``core_clk`` edge, in reset as well,
while ``q`` keeps its clear. ``sof_toggle`` is cleared by ``rst_slink_n``,
which falls with ``rst_sread_n`` from the same clear and leaves reset later,
so ``meta`` is 0 whenever ``q`` first loads it. With ``test_mode`` high both
resets follow ``rst_n`` through their bypass muxes, and a ``rst_n`` pulse
with no ``core_clk`` edge can leave ``meta`` at 1. The specification keeps
``test_mode`` low in normal operation and defines no output with it high.

The pins did not differ in any of the 57 cases, in a sweep that loses
``slink_clk`` at 44 points around a composition, in eight ``rst_n`` releases
at different ``core_clk`` phases, or in eight replays of ``CONTROL`` bit 1
(frozen design). The RTL runs of ``check-reset``, the ``check-fourstate``
run and the gating bench passed on a scratch copy with the change, so no
project check catches it.

CRC isolation bit (survivor 21)
-------------------------------

With pin B of ``g_bit[13]`` tied to 1, bit 13 of ``crc_bytes`` follows the
received group while the frame gate is closed. ``crc_bytes`` feeds only the
CRC step, whose result is loaded only under ``data_group & in_frame``, and
``in_frame`` implies the isolation enable (survivor 18, and the same proof).
The change therefore stays in the combinational CRC step outside frames,
which is power only. ``check-link-gate`` requires the isolation outputs to
be 0 while the enable is low, and failed all seven cases on scratch copies
of both designs::

   gate_start: ERROR 499.73 ns: link_gate_tb.video_probe: CRC isolation output 2000 with the enable low
   gate_start: ERROR: tests/link_gate_tb.sv:209: FRAME GATE: FAIL

Slot fill at composition start (survivor 27)
--------------------------------------------

The mutant clears ``slot_full[0]`` on an edge where ``compose_start`` is
high, which matters only if the flag is 1 there. ``compose_start`` is raised
on entry to ``RUN`` from ``PLAN`` or ``PAIR``, where the pipeline is empty,
or in ``RUN`` on ``job_done``, which includes an empty pipeline. So
``slot_full`` is 0 whenever ``compose_start`` is high, and the mutant is
equivalent on the RTL. A scratch k-induction proof of that invariant on the
compositor of both designs passed at depth 4, and a false assertion failed
at step 4. The check proved the mutant equivalent in the ECO run. In the
frozen run its proof stopped at ``Reached local conflict limit (500).`` and
the set-aside analysis at its CPU limit, so it stayed a survivor.

Register list overflow (survivor 91)
------------------------------------

``clk_control`` of ``u_regs`` runs only while an entry waits, in a replay,
with a sealed list at the update point, under ``slink_hold``, on the edges
that clear an event, and at the first edge after reset. The mutant differs
only on such an edge with the register FIFO empty, where ``entry_kind``
comes from the slot that the next entry takes. The only edge that can act
there follows the 33rd record, with ``list_overflow`` set. A record in the
slot leaves the flag alone. A START or a bad end clears it one or two cycles
early, and that entry is the next one popped, which clears the flag in the
design too. A good end would matter, but it comes three link periods
(56.5 ns) after the 33rd record, and the alarm edge at most four core cycles
(34.7 ns) after it.

Four probe cases (271,825 core cycles each, slink offsets 7,310 to
17,500 ps) put a bad end into that window 32 times. The flag differed in 34
cycles of the 32 windows, in both designs, and no pin differed. With
``scan_en`` forced to 1 the mutant shows at once
(``video frame 6: stat_alarm 0, expected 1``, ``checks failed: pixel 4020
... alarm 1``). The gating bench caught it on ``registers`` in both designs::

   DIFFERENCE 598963.40 ns behind u_regs.u_control_gate: u_regs.list_overflow is 0, 1 with the gate open
   GATING CHECK registers: FAIL, 31556 differences        (ECO: 26184 differences)

Symbology read reset (survivor 95)
----------------------------------

With the first stage never reset, ``rst_sread_n`` rises at the first
``core_clk`` edge after the clear is released, not the second. The link side
is cleared by the same clear and leaves reset at the second ``slink_clk``
edge, at least 18.82 ns later, against at most 17.36 ns for the read side,
and then changes nothing that the read side samples for several link
periods. Every read-side register of ``u_sbuf``, ``u_regq`` and ``u_smon``
thus loads its reset value in the extra cycle. The one difference is a clock
pulse less at ``u_regq.u_read_gate``, on registers that would have kept
their values, which is power only. Record M1 found a pin change through the
read data capture of ``u_sbuf``. That capture is now cleared by the core
reset, and ``slink_reset_compose`` passes with and without the mutant.

The pins did not differ in any of the 57 cases or in the sweeps of survivor
20. ``check-reset``'s RTL runs, the ``check-fourstate`` run and the gating
bench passed on a scratch copy with the change. No project check catches it.

Early vertical sync (survivor 108)
----------------------------------

``clk_pixel`` rises without ``advance`` only while the core reset is applied
and at the first edge after it. There ``v`` is 0 and ``V_SYNC_START`` and
``V_SYNC_END`` still hold 771 and 777, so the mutant loads
``(0 >= 771) && (0 < 777)``, the 0 that the design holds. The traces of all
66 frozen and ECO runs showed exactly those edges and no difference. With
``scan_en`` forced to 1, ``disp_vsync`` moves a pixel early (``raster at
line 34 pixel 95: de/hsync/vsync 001, expected 000``). The gating bench
caught it on ``registers`` in both designs (``GATING CHECK registers: FAIL,
176 differences``, first ``u_timing.early_vsync is 0, 1 with the gate
open``).

Retried with the setting for a large design
-------------------------------------------

The sign-off command's overview says that, for a large design, ``patience =
N`` at the top level of a configuration multiplies every tool's time-out.
On 2026-12-22, with version 1.6d, the mutant check was run alone on each
design from a scratch configuration of two lines, the design's own
configuration included and ``patience = 8`` (``signoff run ... -j 4 --only
mutants``, each into its own output folder, at commit 29bd245)::

   frozen  all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)     377 s
   ECO     all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent) 409 s

Every command line that the check wrote, bench runs and proofs, is the same
as in the release runs of record R18: each proof still runs under a CPU
limit of 20 s and each set-aside analysis under 17 s. The logs end as
before. The proofs of 9, 20, 27 (frozen), 91 and 108 stop at ``Reached local
conflict limit (500).`` and those of 12, 18, 21 and 95 find the networks
not equivalent. The set-aside analyses of 9, 18, 20, 27, 91 and 108 are cut
off at their limit, and those of 12, 21 and 95 find a difference in frame
0, 0 and 2. The verdict of every mutant in ``mutants.csv`` equals R18's in
both designs. The setting does not reach this check, so it gives no way
round the limits named above. The scratch configuration was not kept in the
project.

Not checked
-----------

* The arguments for 9, 20, 91, 95 and 108 were not proved formally. The
  scratch proofs for 18 and 27 used an open property checker and are not
  part of the project's checks.
* ``check-gating`` and ``check-link-gate`` were run on the mutants with a
  few cases each, not as whole make targets. ``check-isolation`` and the
  gate-level part of ``check-reset`` were not run on any mutant.
* The sweeps for 20 and 95 ran on the frozen design only.
* ``cubic_u`` catches a fault at the scan output gates only while the
  chains end where the present layouts put them.
