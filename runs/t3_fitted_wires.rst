T3: stage wires fitted to sign-off, a new frozen layout and the ECO on it
=========================================================================

Release 1.1 (record R19) delivered the layouts of run r16 and run e4, whose
placement, clock tree, global route and repair stages estimated wires with the
platform's figures: vias at a tenth of the technology LEF's resistance, per
layer a resistance up to five times the LEF's and, on the clock nets, about
20% more capacitance than the sign-off extraction reads. This record gives
the fit that replaces those figures, the layout built on it and the ECO taken
again on it, with the figures before (the layout of r16, ``final.def`` md5
1dae65e0, rebuilt from commit 02311ff on 2026-12-23 with the same md5) and
after (the new frozen layout, ``final.def`` md5 a16ddae0, from the flow of
the release commit of record R20). The RTL, bench, constraints, windows,
budgets, outline, pad ring, macro placement and pins are those of release
1.1. Trial layouts between the two, each built by ``make layout`` with one
setting changed, are named by what they changed.

Every figure below was read on 2026-12-23 with the commands named; the
sign-off figures come from ``signoff run ... --only clocks,slack,size``
(version 1.6d) on the new layouts and from the ``--record`` runs that renewed
``runs/signoff.csv``. Record R20 repeats them from one clean clone.

The fit
-------

``make fit-wire-rc`` (``flow/fit_wire_rc.py`` with ``flow/fit_estimate.tcl``)
reads a routed DEF, its typical extraction made as sign-off makes it, and a
placement estimate of the same layout made at one ohm and one femtofarad a
micron, so that each net's estimate holds its Steiner length. It fits:

* per routing layer, capacitance and resistance per micron, and per via
  layer, resistance per cut, by least squares of each net's total
  capacitance and resistance against its metal on each layer and its vias;
* the same per-layer capacitance over the clock nets alone, because the
  router's placement estimate times clock nets by the figures of the layers
  they would take (a test on the layout showed ``set_wire_rc -clock`` left
  their capacitance unchanged, and ``set_layer_rc`` on Metal2, Metal3 and
  Metal5 changed it), while signal nets take the per-kind figure;
* per kind of net, resistance per micron of Steiner length as the slope of
  each net's resistance against its length (the intercept, about 120 ohms a
  signal net and 350 a clock net, is the vias at the pins), and capacitance
  as the ratio of the sums over signal nets and the slope over clock nets.

``flow/wire_rc.tcl`` is its output on release 1.1's frozen layout, committed
with the generator. Capacitance is scaled by 1.12 at the slow corner and 0.88
at the fast one, as sign-off writes its SPEF files; resistance is not.

.. list-table:: Figures of the fit (release 1.1's frozen layout, 39,293 nets)
   :header-rows: 1

   * - Layer
     - Platform ohm/um
     - Fitted ohm/um
     - Platform fF/um
     - Fitted fF/um, all nets
     - Fitted fF/um, clock nets
   * - Metal2
     - 2.535
     - 0.439
     - 0.169
     - 0.123
     - 0.108
   * - Metal3
     - 1.543
     - 0.443
     - 0.183
     - 0.180
     - 0.144
   * - Metal4
     - 0.631
     - 0.436
     - 0.166
     - 0.123
     - 0.110
   * - Metal5
     - 0.684
     - 0.441
     - 0.086
     - 0.157
     - 0.115

Vias: 20.08, 20.05, 20.08 and 20.04 ohms a cut for Via1 to Via4, against the
platform's 2 and the LEF's 20. Per micron of Steiner length: signal nets
0.930 ohm and 0.157 fF (platform 2.073 and 0.173), clock nets 0.621 ohm and
0.112 fF (platform 2.486 and 0.145). Over all nets the per-layer fit gives
the summed capacitance within 0.09% and the summed resistance within 0.01%;
per net the resistance is within 10% for 99.8% of nets and the capacitance
for 36% (the fit has no term for pin and via capacitance, which weighs most
on short nets). Metal1 and the top metals carry no routed signal metal and
are not fitted.

Fitted again on a trial layout of the new flow, the figures moved by up to
0.018 fF/um on the layers (clock Metal3 0.126 where the commit has 0.144) and
under 0.03 ohm/um; the committed figures predict the new frozen layout's
summed capacitance within +1.4% over all nets and +1.8% over the clock
nets. The commit keeps the fit of
release 1.1's layout, since a fit on the layout it builds would have to be
iterated.

Stage estimates against sign-off
--------------------------------

.. list-table:: Worst setup at slow and hold at fast, func (ns)
   :header-rows: 1

   * - Where
     - Before, setup
     - Before, hold
     - After, setup
     - After, hold
   * - global route, after repair, router's estimate
     - 0.859
     - 0.059
     - 0.704
     - -0.220 (hold not yet repaired)
   * - detailed route, router's own extraction
     - 0.098
     - 0.051
     - -0.281
     - 0.016
   * - detailed route, extraction as sign-off's, before hold repair
     - not made
     - not made
     - 0.883
     - -0.234
   * - finished layout, sign-off command
     - 0.606
     - 0.036
     - 0.883
     - 0.020

At global route the router's estimate now reads setup 0.18 ns below
sign-off's, where it read 0.25 ns above it before. The global-route estimate
takes clock nets at the all-net figures of their layers, 12% to 37% over the
figures fitted over the clock nets alone; the difference was not traced path
by path. The router's own extraction after
detailed routing stays far from sign-off in both layouts: its worst path
starts at the ``rst_n`` port, whose net it reads with the pad's pin metal as
wire (record T2). Inside the detailed route stage the flow now extracts the
routed wires as sign-off does, and that reading of setup (0.883 ns) equals
the command's on the finished layout; hold is repaired on it.

.. list-table:: Latest sink of each branch, clock tree stage estimate against the clock tree check on the finished layout (slow, ns)
   :header-rows: 1

   * - Branch
     - Before, stage
     - Before, check
     - Before, difference
     - After, stage
     - After, check
     - After, difference
   * - window gate
     - 2.367
     - 2.356
     - +0.011
     - 2.152
     - 2.188
     - -0.036
   * - compositor gate
     - 2.500
     - 2.424
     - +0.076
     - 2.157
     - 2.165
     - -0.008
   * - coordinate gate
     - 2.499
     - 2.405
     - +0.094
     - 2.199
     - 2.198
     - +0.001
   * - pixel gate
     - 2.672
     - 2.462
     - +0.210
     - 2.538
     - 2.433
     - +0.105
   * - timer, video and symbology monitor gates
     - 2.367 to 2.393
     - 2.284 to 2.312
     - +0.074 to +0.084
     - 2.073 to 2.098
     - 2.067 to 2.082
     - +0.002 to +0.023
   * - always-on gate
     - 2.626
     - 2.517
     - +0.109
     - 2.447
     - 2.403
     - +0.044
   * - gates below the always-on gate (9)
     - 2.397 to 2.560
     - 2.303 to 2.443
     - +0.022 to +0.168
     - 2.037 to 2.171
     - 2.015 to 2.162
     - -0.020 to +0.041
   * - link trees (video, symbology; gated and free)
     - 1.195 to 1.649
     - 1.197 to 1.576
     - -0.024 to +0.073
     - 1.108 to 1.479
     - 1.094 to 1.511
     - -0.032 to +0.018

Aim: within 20 ps and within 2% of the branch's insertion. Met by 13 of the
21 branches; the window gate (-36 ps, 1.6%), the timer gate (+23 ps, 1.1%),
the always-on gate (+44 ps, 1.8%), the register FIFO read gate (+22 ps,
1.1%), the raster gate (+34 ps, 1.6%) and the curve gate (+41 ps, 2.0%) miss
the 20 ps and keep within 2%; the free symbology link tree (-32 ps, 2.1%) and
the pixel gate (+105 ps, 4.3%) miss both. Before, 3 of the 21 met the aim.
The pixel branch runs from the root at the south end of the spine across the
whole core to the display registers by the display pads, on the tree's
widest-spaced nets. On a trial layout the clock path to ``disp_hsync`` came
56 ps later in the estimate than in the extraction, 25 ps of it on its leaf
net, whose estimated capacitance was 62% over the extracted one; the trunk
nets were within -3% to +14%. The rest was not traced.

Clock tree
----------

With the fitted wires and the platform's 600 um distance between buffers,
the tree builder built core_clk 19 levels deep, and every branch ended
0.1 to 0.3 ns past its window; without that distance, 14 levels, it ended
them up to 0.25 ns before the windows open, with the SRAMs up to 0.57 ns
before the other sinks under a skew bound of 0.4 ns. The new flow:

* no buffer distance (``clock_tree_synthesis`` places its own buffers);
* the skew bound at 0.15 ns (``CTS_MAX_SKEW``), which brings the SRAM clock
  pins up to the flops;
* one ``sg13g2_buf_4`` behind the core_clk pad (``CLOCK_TRUNK_BUFFERS``),
  0.134 ns on every core_clk sink and gate pin, where the latest gate pin
  stood at 1.01 ns against its 1.2 ns budget;
* three ``sg13g2_buf_2`` at the pixel gate's output and one at the window
  gate's (``CLOCK_BRANCH_BUFFERS``): the window branch's fetch-unit flops
  came at 1.931 ns without it on a trial layout, and on another the sign-off
  command's core_clk port skew, which compares the falling-edge divider with
  the mean of the 13 display registers and 4 status registers, read 0.583 ns
  (limit 0.5) with the display registers at 2.22 to 2.34 ns and the divider
  at 2.036 ns rising-edge equivalent;
* the divider left on its leaf (``DIVIDER_CLOCK_FROM = leaf``): taken from
  the net above, as in r16, its rising-edge equivalent came at 1.747 ns on a
  trial layout without the trunk buffer;
* two ``sg13g2_buf_2`` in front of the clock pin of each of the 4 status
  registers (``CLOCK_SINK_BUFFERS``). Without them the frozen layout's port
  skew read 0.494 ns, but the ECO taken on it read 0.516 ns: its new wires
  beside the divider's clock path added 2 to 12 fF to four of its nets and
  made the divider 32 ps later, whether or not a new clock buffer tapped that
  path. The status registers are port registers on the always-on branch,
  whose window closes at 2.50 ns, so they move the mean that the divider is
  compared with.

``make check-clock-tree`` on the new frozen layout, slow extraction::

   figure clock_insertion_ns 2.433 at u_core.u_out.disp_video[1]$_DFFE_PN0P_/CLK
   figure clock_skew_ns 0.445
   figure always_on_buffers 32, longest single-fanout string 2
   figure clock_falling_edge_ns 2.641 at u_core.u_out.disp_clk$_DFF_NN0_/CLK, rising-edge equivalent 1.965
   figure display_registers_ns 2.281 to 2.433 over 13, 0.317 to 0.468 after the divider
   figure link vlink_clk free 1.016 to 1.189 over 134, gated 1.049 to 1.094 over 186, capture 1.029 to 1.063 over 20
   figure link slink_clk free 1.281 to 1.511 over 415, gated 1.316 to 1.393 over 192, capture 1.339 to 1.410 over 20
   clock tree check passed: insertion 2.433 ns (limit 3.50), skew 0.445 ns (limit 0.60), 21 roots

Every branch lies in its window: the earliest sinks at 1.987 ns (window
branch, window 1.95 to 2.50 ns), the pixel branch at 2.281 to 2.433 ns
(window to 2.45 ns), the always-on branch at 2.092 to 2.403 ns, every gate
pin at 1.142 ns or less (budget 1.2 ns), the divider's rising-edge equivalent
at 1.965 ns. The margins are thin: 17 ps at the pixel branch's latest sink,
15 ps at the divider, 37 ps at the earliest sink.

The sign-off command on the new frozen layout: clocks 22 of 22 items passed,
slack 39 of 39, core_clk port skew 0.478 ns at slow against 0.5 ns (the
divider at 2.721 ns, the mean of the 18 port registers 2.243 ns). On the ECO
layout below: 0.496 ns (the divider at 2.751 ns, the mean 2.255 ns), 4 ps
under the limit. The display ports (``make timing-report``): setup 4.357 ns
and hold 1.091 ns at slow, 4.525 and 1.916 ns at fast, against 3.863 and
1.396, 4.298 and 2.030 ns before.

Hold repair and delay cells
---------------------------

``make trace-delay-cells`` (``flow/trace_delay_cells.tcl`` once a corner on
that corner's extraction, then ``scripts/delay_cells.py``) takes every delay
cell, and every buffer that hold repair named, with the worst hold path
through it at each corner and mode. A cell's margin is that path's slack less
the cell's own larger early delay; cells whose worst paths end at one
endpoint are taken out together, smallest delay first, while the path keeps
zero or more at every corner and mode. Those left are needed, by the corner
and mode where the path would fail; the others are put down to the hold
margin (the path would keep under the repair's margin), the divided clock
(the path is clocked by ``disp_clk``), the wire estimate (the cell stands
from a stage that times hold on estimates) or the repair's steps (the same,
from the repair on routed wires). Cells on shared segments whose worst paths
end at different endpoints are judged one at a time, which can count a cell
as free that another path needs jointly.

``scripts/delay_cells.py`` failed, as it must, on a fast-corner trace cut
after 200 lines ("has no end line: the trace was cut short"), and
``flow/fit_wire_rc.py`` on an extraction cut at 30 MB ("only 30261 routed nets
of the DEF are in" it).

Before (the layout of r16: hold repaired in the clock tree and global route
stages on estimates, margin 0.1 ns, slow and fast loaded together):

.. list-table:: Delay cells of r16 (322)
   :header-rows: 1

   * - Group
     - Cells
     - Needed
     - Hold margin
     - Divided clock
     - Wire estimate
   * - link data inputs
     - 0
     - 0
     - 0
     - 0
     - 0
   * - macro inputs
     - 80
     - 66
     - 13
     - 0
     - 1
   * - scan paths and lockup latches
     - 32
     - 0
     - 16
     - 0
     - 16
   * - display outputs
     - 13
     - 0
     - 0
     - 13
     - 0
   * - other
     - 197
     - 107
     - 43
     - 0
     - 46 (and 1 used as a buffer)

Needed by hold at: func slow 54, func fast 23, func typical 2, shift slow 53,
shift fast 35, shift typical 6. 235 stood from the clock tree stage and 87
from global route. Of 5,031 um2 of delay cells 2,520 um2 were in cells that
no hold check needs. The 277 hold buffers (``sg13g2_buf_1`` to ``_4``) add
103 at macro inputs (12 needed), 125 on scan paths (none needed) and 49
others (none needed).

The causes were removed in this order, each measured on a trial layout:

* the divided clock: the 13 display-output cells were put in where the slow
  corner's latency to the divider stood at the fast corner too; with hold no
  longer repaired in a session that loads both corners' estimates, none
  stands;
* the wire estimate: with hold repaired on the fitted estimates in both
  stages, trial layouts with the final clock tree took 373 delay cells at a
  margin of 0.05 ns and 389 at 0.02 ns, of which 188 and 194 were free; the
  clock tree stage's branch latencies differ from the extraction's by -0.03
  to +0.11 ns. So hold is repaired only after detailed routing,
  on the routed wires extracted as sign-off extracts them, each scene on its
  corner's file (``HOLD_REPAIR_ROUTED = 1``);
* the repair's steps: on the routed wires with its default options the
  repair put in 688 cells (308 delay cells and 429 buffers in the layout),
  and 93 delay cells and 345 buffers were free by more than the margin; by
  its own help it keeps slack in hand at ends that meet the margin. With
  ``-hold_missed_only`` it put in 210, and hold met every corner and mode;
* the hold margin: 0.02 ns on the routed wires, with the 50 ps hold
  uncertainty of the constraints in.

After (the new frozen layout):

.. list-table:: Delay cells of the new frozen layout (171)
   :header-rows: 1

   * - Group
     - Cells
     - Needed
     - Hold margin
     - Wire estimate
   * - link data inputs
     - 0
     - 0
     - 0
     - 0
   * - macro inputs
     - 121
     - 116
     - 1
     - 4
   * - scan paths and lockup latches
     - 1
     - 1
     - 0
     - 0
   * - display outputs
     - 0
     - 0
     - 0
     - 0
   * - other
     - 49
     - 46
     - 3
     - 0

Needed by hold at: func slow 80, func fast 21, func typical 2, shift slow 44,
shift fast 9, shift typical 7. Of the delay cells and hold buffers, 35 stood
from the clock tree stage and 16 from global route, where setup repair put in
hold cells for its own moves, and 212 from the routed repair. 92 hold
buffers remain: 40 needed, 28 at the margin, 5 from the estimated stages and
19 from the repair's steps. Delay cell area 2,615 um2 (118 um2 free), hold
buffer area 735 um2 (379 um2 free). Free are 8 delay cells (4 at the margin,
4 from the estimated stages) and 52 buffers; those from the estimated stages
come from setup repair and were not traced further.

Hold at every mode and corner (``make timing-report``, func): 0.041 ns at
slow, 0.031 at typical, 0.020 at fast; at the macro inputs 0.052, 0.031 and
0.020 ns (``u_window.u_bank1_m0`` ``A_DIN[61]`` at fast). Setup at slow
0.883 ns, typical 2.895 ns, fast 3.288 ns.

Standard-cell area: by the layout's components without fillers, decaps and
antenna cells, 612,326 um2 in 37,099 cells before and 610,330 um2 in 36,755
cells after (-1,996 um2, -344 cells), of which buffers 6,079 and 6,014. The
sign-off command's cell area, which counts the decaps and antenna cells as
well, reads 630,058 um2 before and 628,481 um2 after (the ECO 644,406 um2,
against 647,438).

Metal fill
----------

The sign-off extraction leaves the metal fill out. ``EXTRACT_FILL=1`` has
``flow/extract_corners.tcl`` read the fill as well, each of its 612,070 shapes
as a wire of the ground net, which counts every coupling to fill as
capacitance to ground: floating fill couples less, so these figures bound its
effect from above. Read once on the new frozen layout: capacitance +8.7%
(410.0 pF against 377.3 pF), setup at slow 0.891 ns (0.883 without), hold at
fast 0.006 ns in both modes (0.020), hold at slow 0.009 ns (0.041), idle
ratio 14.6% (3.091 mW against 21.117 mW; 14.58% without). No limit is judged
on these figures; counted as ground, the fill leaves 6 ps of hold at the fast
corner.

Idle power
----------

``make check-power`` on the typical extraction, the production raster and
activity of run w1:

.. list-table:: Idle power by unit and tree (mW)
   :header-rows: 1

   * - Part
     - Before, idle
     - After, idle
     - Before, full load
     - After, full load
   * - tree of the always-on gate
     - 0.340
     - 0.293
     - 0.340
     - 0.293
   * - tree of the pixel gate
     - 0.192
     - 0.159
     - 0.192
     - 0.159
   * - trees of the link pads (video, symbology)
     - 0.160, 0.234
     - 0.146, 0.227
     - 0.160, 0.234
     - 0.146, 0.227
   * - trunk from the core_clk pad
     - 0.056
     - 0.062
     - 0.056
     - 0.062
   * - ``u_vrx``, ``u_srx``
     - 0.605, 0.487
     - 0.588, 0.483
     - 0.755, 0.762
     - 0.739, 0.756
   * - ``u_clk_rst``, ``u_timing``, ``u_out``
     - 0.261, 0.244, 0.121
     - 0.256, 0.248, 0.120
     - 0.277, 0.247, 0.177
     - 0.269, 0.251, 0.183
   * - trees of the window, compositor and coordinate gates
     - 0.000
     - 0.000
     - 5.273
     - 5.093
   * - standard cells
     - 3.146
     - 3.022
     - 21.129
     - 20.733

Frozen design: 14.6% (3.022 mW against 20.733 mW, 14.58%) against 14.9%
before. The aim of 14.5% is missed by 0.08 point. The shallower tree took
the always-on tree 0.047 mW lower, the pixel tree 0.033 and the link trees
0.021; the trunk buffer costs 0.006 mW. Full load fell 0.396 mW, 0.180 of it
in the three gated trees.

Attempts on the aim, each on the frozen design:

#. The fitted-wire flow without the status registers' buffers: 14.5%
   (2.998 mW against 20.699 mW, 14.48%), the always-on tree at 0.267 mW. It
   met the aim, but the ECO taken on it missed sign-off's core_clk port skew
   (0.516 ns against 0.5 ns, above), so it was not kept.
#. The same with two ``sg13g2_buf_2`` in front of each status register's
   clock pin, the layout released: 14.6% (14.58%). Those 8 buffers run in
   idle on the always-on branch, whose tree rose by 0.026 mW.
#. Two ``sg13g2_buf_1`` in place of each ``sg13g2_buf_2`` pair, on a trial
   layout built after the release runs had started (``final.def`` md5
   09088c65): 14.6% (3.015 mW against 20.712 mW, 14.56%), with sign-off's
   core_clk port skew at 0.482 ns on the frozen layout, 4 ps closer to the
   limit than the released one. It was not taken, and its ECO was not
   built.

What limits the figure is the always-on tree and the port skew together:
sign-off's core_clk port skew compares the divider with the status registers
on that tree, so the buffers that keep the ECO inside its limit run in idle.

ECO design (``make eco-check-power`` on the ECO layout of commit 45003d8,
below): 14.2% (3.073 mW against 21.717 mW) against 14.5% (3.202 against
22.142 mW) in release 1.1, which meets the aim; the always-on tree 0.301 mW,
the pixel tree 0.162 mW, the link trees 0.146 and 0.229 mW. The ECO after
commit dee66c2 was not measured for power.

The ECO on the new layout
-------------------------

``make eco-layout`` takes the patch of ``eco/border_level.patch`` on the new
frozen routed database, as in run e4, with four changes of this record: the
clock arrivals that choose the new clock buffers' taps come from the start's
slow extraction made as sign-off makes it; the falling-edge divider's clock
path takes a new tap only where no other net is in reach (``--keep-clock``
of ``flow/eco_patch.py``, ``ECO_KEEP_CLOCK``), where a new branch buffer had
tapped the net two levels above its leaf; a net of the layout already at the
fanout limit of 8 moves one of its own loads onto its tap buffer (commit
dee66c2, after the ECO release run of record R20 found ``u_coord.count[4]``
driving 9 pins); and the post-route sizing of the new cells reads the ECO's
routed wires extracted the same way, at the slow corner's capacitance, in
place of the router's extraction at 1.12 times.

On the new frozen layout, with the flow of commit dee66c2 (``final.def``
md5 fac1e8af):

* ``make check-eco-count``: 1,053 of the 38,608 frozen instances changed
  (2.73%, at most 3%), 47 of them reconnected.
* ``make eco-check-clock-tree``: passed, insertion 2.431 ns, skew 0.444 ns.
* ``make eco-timing-report``: 201 slacks, none negative; setup at slow
  0.277 ns (aim 0.1 ns), hold at fast 0.023 ns.
* ``signoff run signoff/manapouri_eco.toml --only clocks,electrical,slack``:
  electrical 19 of 19 items, slack 39 of 39, clocks 22 of 22, core_clk port
  skew 0.479 ns (the divider at 2.736 ns, the mean 2.256 ns).

Before that fix (the ECO of commit 45003d8, ``final.def`` md5 bb741c81):
1,054 instances changed (2.73%), setup 0.425 ns, hold 0.023 ns, port skew
0.496 ns, idle power 14.2% (3.073 mW against 21.717 mW, against 14.5% in
release 1.1), and the fanout fault above. Its worst setup path ran from the
frozen register file's ``u_regs.v_active[1]`` through 13 new cells of the
patch's comparator to the new register ``u_timing.tail_started``, whose
largest step was a new ``sg13g2_xnor2_1`` (the kit's only two-input XNOR)
driving 0.115 pF in 1.45 ns. The worst path, the idle power and the whole
checks of the ECO after the fix were not measured before this record was
written; the ECO figures of ``runs/signoff.csv`` are those of the ECO before
the fix.
