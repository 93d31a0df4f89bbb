T2: one extraction a corner, as sign-off extracts
=================================================

Release 1.0 timed its routed layouts on the router's own extraction: one
SPEF at nominal capacitance for all three corners, with the router database's
via resistance of 2 ohms a cut. The clock tree check and the power check read
the router's stage extraction, taken with the pads' Liberty loaded, which puts
1.64 pF of pad-pin metal on every port net. On the frozen layout (final.def
md5 1dae65e0) the delivered flat timing read 0.880 ns of setup at the slow
corner, where the sign-off command reads 0.606 ns.

Both layouts are unchanged in this record. The frozen ``final.def`` was
rebuilt by ``make layout`` and the ECO's by ``make eco-layout``, and both
md5 sums are those of release 1.0 (1dae65e0 and 3bdf94a2). The sign-off
figures come from ``signoff run ... --only slack,clocks`` (version 1.6d) on
each layout, into ``build/signoff-t2-frozen`` and ``build/signoff-t2-eco``.
Both passed 39 of 39 slack items and 22 of 22 clock items.

Cause
-----

The command's parasitics step reads the layout's DEF with the LEFs and no
Liberty, extracts once with model 0 of the kit's rules
(``IHP_rcx_patterns.rules``), and writes one SPEF a corner whose capacitance
unit is 1.12 pF at slow, 1 pF at typical and 0.88 pF at fast. Resistance is
not scaled. On the frozen layout:

.. list-table:: Extractions of the frozen layout against sign-off's typical SPEF
   :header-rows: 1

   * - Extraction
     - Capacitance on the 39,293 shared nets
     - Resistance
     - Same file as sign-off's
   * - Router, database read without Liberty, LEF cut resistances set
     - 409.8 pF (median net +12.6%)
     - 7.03 MOhm
     - no
   * - The same, metal fill taken out
     - 391.0 pF (median net +8.2%)
     - 7.03 MOhm
     - no
   * - OpenROAD, DEF read with the LEFs alone
     - 378.7 pF
     - 7.06 MOhm
     - yes, but for the date line
   * - Sign-off (``typ_1p20V_25C.spef``)
     - 378.7 pF
     - 7.06 MOhm
     -

The open tool's extraction takes each via's resistance from its ``VIA`` in
the technology LEF (20 ohms a cut for Via1 to Via4). Setting the cut layers'
resistance, to the LEF's figures or to ten times them, left its SPEF as it
was. Neither file has the 68 port nets, which join a port to its pad and bond
pad with no wire.

Fix
---

``flow/extract_corners.tcl`` runs in the open tool on each routed layout's
final DEF. It writes ``LAYOUT.extracted/slow.spef``, ``typical.spef`` and
``fast.spef`` in 13 s, and on both layouts the three files equal the sign-off
run's but for their date. Every figure that reads wires now takes its
corner's file:

* ``make timing-report`` (and ``eco-timing-report``), each corner in a
  session of its own;
* ``make check-clock-tree``, on the final database with the slow file, where
  it read stage 10 with its own extraction before;
* ``make check-power`` and ``eco-check-power``, with the typical file;
* the hand-off: one SPEF a corner (``spef/manapouri_slow.spef`` and so on),
  the Liberty model of each corner, and the read-back of the views at each
  corner.

The router keeps its own estimates for repair. This includes the ECO stage,
whose post-route sizing reads the router's extraction at 1.12 times its
capacitance, so the ECO layout stays as released.

The report's annotation check now allows a loaded net without parasitics
only where it has no wire and joins a port to pad pins alone, 116 drivers on
each layout. It still failed on a SPEF cut after 20,000 nets: 19,293 loaded
nets without parasitics, and the target exited 2.

Correlation
-----------

``make check-timing-correlation`` (``eco-check-timing-correlation`` for the
ECO) compares the report with the sign-off run of the same layout. Each
corner's extraction must equal sign-off's file but for the date line. The
report's worst slack of each kind of check (setup, recovery, latch setup,
output setup, hold, removal, output hold), its worst setup and hold of each
mode and corner, and its 20 worst endpoints for setup at slow and hold at fast
are compared with the command's ``sta.tsv``, which lists every endpoint. The
tolerance is 5 ps.

.. list-table:: Worst slack of each mode and corner (ns), report against sign-off
   :header-rows: 1

   * - Design, mode
     - Corner
     - Setup
     - Sign-off setup
     - Hold
     - Sign-off hold
   * - frozen, func
     - slow
     - 0.604
     - 0.606
     - 0.163
     - 0.164
   * - frozen, func
     - typical
     - 2.110
     - 2.143
     - 0.084
     - 0.085
   * - frozen, func
     - fast
     - 2.818
     - 2.838
     - 0.036
     - 0.036
   * - frozen, shift
     - slow
     - 9.792
     - 9.792
     - 0.163
     - 0.164
   * - frozen, shift
     - typical
     - 11.171
     - 11.171
     - 0.084
     - 0.085
   * - frozen, shift
     - fast
     - 11.068
     - 11.068
     - 0.036
     - 0.036
   * - ECO, func
     - slow
     - 0.009
     - 0.009
     - 0.154
     - 0.155
   * - ECO, func
     - typical
     - 1.887
     - 1.920
     - 0.089
     - 0.090
   * - ECO, func
     - fast
     - 2.688
     - 2.708
     - 0.031
     - 0.032
   * - ECO, shift
     - slow
     - 9.296
     - 9.295
     - 0.154
     - 0.155
   * - ECO, shift
     - typical
     - 11.183
     - 11.183
     - 0.089
     - 0.090
   * - ECO, shift
     - fast
     - 11.076
     - 11.076
     - 0.031
     - 0.032

Each design gave 131 slack comparisons. All agree within 2.3 ps, except 19 on
each design, all on paths whose launch and capture take opposite edges of one
clock (56 to 59 ps at slow, 32 to 35 ps at typical and 20 to 22 ps at fast):

.. list-table:: Differences over 5 ps, frozen layout (report less sign-off, ps)
   :header-rows: 1

   * - Check
     - Endpoint
     - Slow
     - Typical
     - Fast
   * - recovery, func
     - ``u_core.u_out.disp_clk$_DFF_NN0_/RESET_B``
     - -58.7
     - -32.5
     - -20.6
   * - setup, func, launched by the divider
     - ``u_core.u_status.stat_frame_lock$_DFF_PN0_/SCD``
     - not the worst
     - -34.2
     - not the worst
   * - latch setup, func and shift
     - ``scan_lockup_1_1/D``
     - -57.7
     - -34.4
     - -20.7
   * - output setup, func
     - ``disp_video[5]``
     - -57.1
     - -34.6
     - -21.0
   * - output hold, func
     - ``disp_video[3]``
     - -57.3
     - -33.7
     - -20.5

The difference lies in the clock reconvergence credit alone. With the slow
SPEF, the same constraints and only those paths reported, the router's timer
credits 0.2362 ns on the divider's recovery check, 0.0802 ns into the lockup
latch and 0.0483 ns at ``disp_video[5]``, where OpenSTA (``sta`` 3.1.0, the
timer of the hand-off read-back, which gives sign-off's figures) credits
0.2935, 0.1377 and 0.1056 ns. Arrival times agree within 1.4 ps. The difference is the same on
every such path of a corner, whatever the path's own credit: 57.3 ps at slow,
34.3 ps at typical and 20.7 ps at fast. With ``sta_crpr_mode`` set to
``same_transition`` both timers credit nothing on these paths and agree
within 0.5 ps. The falling-edge divider, the lockup latches and the display
outputs, whose clock the divider makes, are the project's opposite-edge
paths. The check lets paths into or out of them differ by up to 65 ps and
calls them traced, and every other comparison must meet 5 ps. The report is
pessimistic on them by that amount.

The 20 worst endpoints for setup at slow and hold at fast are the same in
both lists on the frozen layout. On the ECO layout 19 of sign-off's 20
worst hold endpoints at fast are among the report's 20, and the twentieth,
``u_window.u_bank2_m0`` ``A_DIN[13]``, stands just past the report's last.

The hand-off views of both layouts, timed with OpenSTA from the physical
netlist, the SDCs and each corner's SPEF, give the sign-off run's worst
slacks to the picosecond, and ``make handoff`` read back every view of both
designs. Its annotation check, which now allows the same port nets, failed on
a SPEF cut after 20,000 nets (19,293 loaded nets without parasitics).

The correlation check was seen to fail on a bad input: the report and the extraction of
release 1.0, the router's single SPEF read at every corner, gave
``correlation: FAIL, 138 lines, 120 problems``, with the three extractions
differing from sign-off's from line 4 and the worst setup at slow at
0.880 ns against 0.606 ns.

Figures that moved
------------------

.. list-table:: Frozen layout, before (release 1.0) and after
   :header-rows: 1

   * - Figure
     - Release 1.0
     - T2
   * - Flat setup, func, slow / typical / fast
     - 0.880 / 2.090 / 2.772 ns
     - 0.604 / 2.110 / 2.818 ns
   * - Flat hold, func, slow / typical / fast
     - 0.175 / 0.099 / 0.055 ns
     - 0.163 / 0.084 / 0.036 ns
   * - Display outputs, setup and hold, slow
     - 3.927 and 1.327 ns
     - 3.863 and 1.396 ns
   * - Display outputs, setup and hold, fast
     - 4.340 and 1.975 ns
     - 4.298 and 2.030 ns
   * - Macro input hold, slow / typical / fast
     - 0.183 / 0.108 / 0.068 ns
     - 0.194 / 0.084 / 0.036 ns (``u_vbuf.u_mem0`` ``A_DIN[23]``)
   * - Clock insertion and skew, slow
     - 2.460 and 0.441 ns
     - 2.517 and 0.468 ns
   * - Falling-edge divider clock pin, slow
     - 4.260 ns (2.089 ns rising-edge equivalent)
     - 2.848 ns (2.167 ns)
   * - Display registers after the divider
     - 0.200 to 0.318 ns
     - 0.175 to 0.296 ns
   * - Branches outside their windows
     - none
     - ``u_pixel_gate`` 2.342 to 2.462 ns (1.95 to 2.45),
       ``u_always_gate`` 2.336 to 2.517 ns (1.95 to 2.50)
   * - Idle and full-load power, typical
     - 3.171 and 21.280 mW, 14.9%
     - 3.146 and 21.129 mW, 14.9%

.. list-table:: ECO layout, before (release 1.0) and after
   :header-rows: 1

   * - Figure
     - Release 1.0
     - T2
   * - Flat setup, func, slow / typical / fast
     - 0.427 / 1.855 / 2.613 ns
     - 0.009 / 1.887 / 2.688 ns
   * - Flat hold, func, slow / typical / fast
     - 0.173 / 0.096 / 0.015 ns
     - 0.154 / 0.089 / 0.031 ns
   * - Clock insertion and skew, slow
     - 2.484 and 0.464 ns
     - 2.574 and 0.524 ns
   * - Falling-edge divider clock pin, slow
     - 4.293 ns (2.104 ns rising-edge equivalent)
     - 2.872 ns (2.191 ns)
   * - Branches outside their windows
     - none
     - ``u_window_gate`` 2.049 to 2.574 ns and ``u_always_gate`` 2.408 to
       2.552 ns (1.95 to 2.50), ``u_pixel_gate`` 2.342 to 2.462 ns (1.95 to
       2.45)
   * - Idle and full-load power, typical
     - 3.262 and 22.498 mW, 14.5%
     - 3.202 and 22.142 mW, 14.5%

The divider's clock pin was 1.4 ns late in the old check because the pad-pin
metal slowed the ``core_clk`` pad's output. With sign-off's extraction (12%
more capacitance at slow and ten times the router's via resistance) the
latest sinks of the frozen layout come about 55 ps later (insertion 2.460 to
2.517 ns, ``u_pixel_gate`` 2.407 to 2.462 ns).

Listed misses
-------------

The clock tree check now fails on both layouts, on the branch windows above.
Insertion and skew stay within 3.5 and 0.6 ns, and sign-off's clocks check
passes on both. The windows stay as they are. Both checks stand in the
pending list with these figures (``check-clock-tree`` and
``eco-check-clock-tree``), and ``make checks`` and CI print them as listed
misses. A later layout job takes them up.

Not covered
-----------

* Pulse width is compared with neither timer's figure, since the report does
  not compute it.
* The hand-off has no SPEF from the kit's minimum and maximum rules, only the
  nominal extraction scaled as sign-off scales it.
* The post-placement repair loads the slow and fast corners in one session,
  which can over-repair hold: the frozen layout holds 322 delay cells. It
  changes the layout, so it was left.
