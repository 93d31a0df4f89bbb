E1: the border-level ECO on the layout of main
=============================================

The ECO design (Manapouri-CMP interface, ECO design: border level) was written
as a patch of the frozen RTL and laid out as an ECO on the routed database of
main, built with ``make layout`` from the merge of main into this branch. The
frozen database itself is not yet closed, so every figure below is to be taken
again on it.

Change
------

``eco/border_level.patch`` changes 8 RTL files (177 lines added, 43 taken out,
of which 33 only realign the port lists of ``cmp_core``) and no bench file.
``make eco-rtl`` applies it to a copy under ``build/eco/src`` and stops where a
hunk does not apply exactly, which was seen on a patch with one context line
changed and on one with a hunk moved by ten lines.

Synthesized with the frozen script and settings, the patched RTL has 30,558
cells against 30,096, and 5,157 registers against 5,104. 24 registers belong
to the change. The other 29 are coordinate bits: the frozen netlist had left
out the top 2 bits of ``u`` and the top 7 of ``v`` with their accumulator and
line-start bits, because the window reads only the bits below them, and the
outside test needs all 12 integer bits. The plan's spare sizing (83 gates and
17 registers) counted neither these bits nor the 13-bit differences of the
test.

The ECO stage (``make eco-layout``) started from ``build/pnr/final`` and wrote
``build/eco/pnr``; the router's part took 25 s. Its
patch report::

   matches proved 8703 of 8740, 37 refuted, 0 undecided within 2000 ms; those are copied
   changed_pins 36
   registers_added 53
   gates_added 699
   spares_used 42
   cells_left_unloaded 13

The 37 refuted matches had equal values on all 8,192 patterns and were proved
different by the solver. Before the solver was added, one of them gave a
routed netlist that the equivalence check could not prove, naming a difference
at ``alarm_event``, whose new frame-end term is true on no random pattern.

Results
-------

``make check-eco-count``::

   frozen instances       39360
   ECO instances          40201
   added                  841
   removed                0
   resized                29
   reconnected            76
   changed                946 (2.40% of the frozen instances)
   eco count: pass, at most 3% (1181)

The check failed as it must on the frozen placed netlist in place of the ECO
(11,880 changes, 30.18%). Of the 841 added cells, 53 are registers, 14 clock
leaf buffers, 136 tap buffers and the rest logic and repair buffers. 40
of the reconnected cells are spares, 36 are register, clock gate and status
pins of the frozen layout. 13 cells whose loads all moved stay in place with an
unloaded output, as spares do. Only the 29 resized cells moved, by the width
they gained.

The patched netlist is proved equal to the patched RTL (``make
eco-equiv-synth``), and the ECO's routed netlist to the patched netlist
(``make eco-equiv-layout``), both with ``EQUIVALENT (exit 0)``. ``make
check-eco-latency`` counts 9 register stages from the coordinate issue
register to ``disp_video``, as on the frozen netlist, and failed as it must
when told to expect 8.

Flat timing of the routed layouts (``make timing-report``, all TNS 0):

.. list-table::
   :header-rows: 1

   * - Figure
     - frozen layout
     - ECO layout
   * - setup, slow / typical / fast (func)
     - 0.839 / 2.064 / 2.725 ns
     - 0.070 / 1.934 / 2.645 ns
   * - hold, slow / typical / fast (func)
     - 0.237 / 0.142 / 0.079 ns
     - 0.247 / 0.148 / 0.086 ns
   * - window read stage, slow
     - 1.015 ns
     - 1.015 ns
   * - display outputs, setup / hold at slow
     - 3.272 / 2.015 ns
     - 3.285 / 1.998 ns
   * - worst setup path
     - reset synchronizer to ``disp_clk`` divider
     - ``coord_v[13]`` to ``neighbour_out_e1[2]``

The worst setup paths of the ECO are the outside test, from the coordinate
registers through a 13-bit difference to the first flag register, and the
carry into the rebuilt top bits of the ``v`` accumulator.

Filler cells and metal fill were taken out and put in again with the
layout's own settings: 1,678 of 148,663 filler cells and 22,008 of 615,698
fill shapes differ from the frozen layout.

Bench
-----

``make eco-bench``: the frozen RTL fails all eight border runs, and the
patched RTL passes the eight border runs and the 23 ECO expectations of the
frozen stimuli, in four states. ``signoff run signoff/manapouri_eco.toml -j 4
--only lock,design,bench`` passed (bench 17 of 17 items, 2 core cycles a
pixel).

``make eco-frozen-runs`` plays the frozen expectations on the patched RTL.
idle passes, since it never locks. The 22 others fail, all on pixels and all
but one on the alarm as well, because their maps read lines before line 0 or
after the last line, which now take the border level and raise the alarm in
every locked frame:

* reset, vlink_restart, slink_restart, slink_clock_stop, link_absence,
  link_errors, relock, registers, the four runs of the frame gates,
  slink_reset_compose, video_drop, vlink_reset_compose, lock_line0_lost,
  lock_lost_active, distance_trip and distance_inside (gate_phases differs
  in pixels only, as its frozen alarm is high in every compared frame)
* skew_lead, skew_lag and workload, which read 14 lines either side

Sign-off
--------

``signoff validate signoff/manapouri_eco.toml`` passed. ``signoff run
signoff/manapouri_eco.toml -j 4 --only layout,timing,logic,goals,rebuilt --out
build/signoff-eco-layout`` took 19 min on the final ECO layout::

   SIGNOFF FAIL manapouri_eco (not signed off): 20 passed; failed: slack, rebuilt, goals; not run: lock, design, bench, coverage, mutants, gatesim, drc, lvs, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, structure, placement, crossings, antenna, equiv, rtl,
       parasitics, electrical, corners, grid, clocks, constrained,
       exceptions, sdc, routing, macros
     - pass; clock skew 0.587 ns, worst clock slew 76.7 ps
   * - frozen (outline, ports, pins, pin order)
     - pass; cells added 841, removed 0, resized 29, moved 17 (all resized),
       1,710 nets rerouted
   * - power, ir
     - pass; 35.54 mW on ``eco/workload``, static drop 0.341%
   * - slack
     - FAIL: setup at func slow -0.331 ns, ``coord_v[13]`` to
       ``neighbour_out_e1[3]``, 3 endpoints of the outside test; hold
       +0.032 ns
   * - rebuilt
     - FAIL: ``doc/pads.csv`` differs from the pad list of the ECO layout.
       The ECO's list equals the one built from the frozen layout of main;
       the committed list still has the bond pads of the 2,880 um die
   * - goals
     - the ECO bound passed (870 cells added, removed and resized, at most
       1,180) and the die area passed; ``bench_cycles_per_pixel`` was not
       measured in this run (the bench run above measured 2.0)

``make eco-handoff`` built every view of the ECO layout into
``build/handoff/manapouri_eco`` in 11 min and passed the checks of its views:
the netlist, SPEF and models give the flat report's slacks, the LEF holds the
die and the 72 pins of the pad list, and the GDS has the one top cell. Its
power check, played on the ECO design's expected frames of the full-load
case, reads idle 3.736 mW against full load 23.049 mW, 16.2% against the 15%
limit, which the frozen design misses too.

Two earlier runs of the same groups led to the changes of the last ECO
stage. The first found 131 nets without parasitics, the new registers having
been created with bare brackets in their names, and 11 clock pins of new
registers over the 150 ps slew limit, with setup at -0.185 ns. The second
found 38 clock pins over the limit and a hold miss of -0.003 ns on a frozen
scan path, ``stage_c_blend[10]`` to ``plane1_level[0]``, whose cause was not
traced. New registers now have leaf buffers of their own, and both passed.

The project's flat timing reads the outside test at +0.070 ns where sign-off
reads -0.331 ns. Three other ECO stages were tried against it and each was
worse: a setup margin of 0.8 ns in the ECO's repair (sign-off -0.384 ns, 1,035
changes), the test split over two stages with its differences registered
(project report -0.257 ns), and the raw coordinates registered first
(project report -0.514 ns, the subtraction then starting at ``h_active``
in the register file). All three were taken back.

What failed or went unchecked
-----------------------------

* Setup at sign-off fails by 0.331 ns on the outside test. The test takes
  three 13-bit differences and their range checks in the cycle after the
  coordinate register, and synthesis built them as ripple chains of about
  25 cells. Holding the bounds of the held lines in registers once a line
  would leave only comparisons in that cycle, at the cost of about 48 more
  registers, which the count may not allow.
* The committed pad list is stale for main's layout, so ``rebuilt`` fails for
  the frozen design as well.
* DRC and LVS were not run on the ECO layout, nor coverage, mutants and the
  gate-level runs of the ECO configuration.
* The 53 new registers are plain flops and are not on the scan chains. The
  project's scan, clock tree, reset, gating and fourstate checks were not run
  on the ECO layout; the clock tree check counts sinks per root against a
  table that the new registers change.
* The count takes 136 tap buffers, which keep the long new wires off nets
  of the frozen layout. In an earlier ECO stage, before the new clock leaf
  buffers, the ECO without taps changed 843 instances and the project's flat
  timing missed setup by 0.005 ns; taps from 300, 200 and 150 um gave 938,
  977 and 1,028 instances and +0.005, +0.030 and +0.167 ns.
* Whether a register pin is unchanged is decided on 8,192 random patterns
  alone; only the proofs of the whole netlists cover a difference that no
  pattern shows.
* Every figure here comes from the layout of main. The ECO stage is to be
  run again on the frozen database once its closure runs end, with
  ``ECO_START`` naming it if it is not ``build/pnr/final``, and the count's
  bound in the sign-off configuration follows its number of instances.
