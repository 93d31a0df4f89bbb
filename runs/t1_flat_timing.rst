T1: flat timing of the routed layout
====================================

Until now the routed layout was timed by the stage report of detailed routing
and by the sign-off run. The stage report reads only the slow and fast
corners, mixed in one session, and says nothing about the path classes that
the floorplan was built around. The new target ``make timing-report`` times
``build/pnr/final.odb`` at the slow, typical and fast corners in both modes
and writes ``build/pnr/timing/summary.txt``, one figure a line.

The target extracts the layout once with the kit's rules
(``IHP_rcx_patterns.rules``). Each corner is then timed in a session of its
own, with only that corner's Liberty read (cells, pads and both SRAMs, as
the flow lists them), both SDCs loaded as modes ``func`` and ``shift``, and
clocks propagated. The extraction session reads no Liberty. With the pads'
Liberty loaded, the router's extraction counts the metal of each pad's own
pin as wire and puts 1.64 pF on every port net, against 18.6 fF without it.
The pads' Liberty already holds that metal as pin capacitance (0.22 pF on an
input pad, 2.1 pF on a 16 mA output).

The run on this layout took 34 s: 13 s for the extraction and 7 s for each
corner. Earlier runs took 32 to 47 s, with other jobs on the machine, and
28 s with ``make -j3``. The summary closes with::

   result: 201 slacks over 3 corners, none negative, worst 0.055 ns (hold_wns_func_fast_ns)

Setup and hold by mode and corner
---------------------------------

Every total negative slack is 0.000. The sign-off figures come from
``signoff run signoff/manapouri.toml -j 4 -D layout=build/pnr/final --only
slack,electrical`` on the same layout, which passed 42 of 42 slack items and
19 of 19 electrical items in 3 min 59 s.

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Sign-off setup
     - Sign-off hold
   * - func
     - slow
     - 0.580
     - 0.093
     - 0.136
     - 0.144
   * - func
     - typical
     - 2.196
     - 0.066
     - 2.231
     - 0.079
   * - func
     - fast
     - 2.815
     - 0.055
     - 2.864
     - 0.040
   * - shift
     - slow
     - 10.309
     - 0.093
     - 10.369
     - 0.144
   * - shift
     - typical
     - 11.504
     - 0.066
     - 11.540
     - 0.079
   * - shift
     - fast
     - 11.296
     - 0.055
     - 11.324
     - 0.040

Path classes
------------

Each class is found by query: the SRAMs by master and unit, the fetch unit's
registers, the ports by name and the registers of each clock with the macros
left out. ``disp_clk`` is generated on its output pad and clocks no register,
so it has no register class. The table gives the worst slack over the three
corners and the corner where it occurs.

.. list-table:: Worst slack by path class (ns)
   :header-rows: 1

   * - Class
     - Setup, func
     - Hold, func
     - Setup, shift
     - Hold, shift
   * - Window read into the fetch unit
     - 1.041 slow
     - 2.172 fast
     - 31.422 slow
     - 2.172 fast
   * - Video buffer read
     - 1.300 slow
     - 2.158 fast
     - 31.681 slow
     - 2.158 fast
   * - Symbology buffer read
     - 1.122 slow
     - 2.187 fast
     - 31.503 slow
     - 2.187 fast
   * - Display outputs
     - 2.791 slow
     - 2.046 slow
     - 47.892 slow
     - 17.706 slow
   * - ``vlink_data`` inputs
     - 8.934 slow
     - 0.430 slow
     - 29.479 slow
     - 0.430 slow
   * - ``slink_data`` inputs
     - 8.813 slow
     - 0.404 slow
     - 29.358 slow
     - 0.404 slow
   * - core_clk registers
     - 0.580 slow
     - 0.075 fast
     - 16.227 slow
     - 0.075 fast
   * - vlink_clk registers
     - 9.269 slow
     - 0.153 fast
     - 29.814 slow
     - 0.153 fast
   * - slink_clk registers
     - 6.235 slow
     - 0.141 fast
     - 26.780 slow
     - 0.141 fast
   * - vlink_clk to core_clk
     - 0.797 slow (bound)
     - none
     - 17.583 slow
     - 0.327 fast
   * - slink_clk to core_clk
     - 2.639 slow (bound)
     - none
     - 33.623 slow
     - 0.310 fast
   * - core_clk to vlink_clk
     - 7.804 slow (bound)
     - none
     - 36.168 slow
     - 0.716 fast
   * - core_clk to slink_clk
     - 5.399 slow (bound)
     - none
     - 29.838 slow
     - 0.572 fast
   * - ``rst_n``
     - 3.546 slow (bound)
     - none
     - 10.309 slow (bound)
     - none

In func the crossings and ``rst_n`` carry only their ``set_max_delay`` bound,
and the report checks that the worst path of each is under it. The link
inputs and the display outputs have their least hold slack at the slow
corner, where the clock's own path through its pad and the tree is longest. The worst setup path of the chip is still the fetch unit's fanout from
``macro_even_e1`` to ``word_e2``. The window read itself has 1 ns to spare::

   window_read_setup_func_slow_ns 1.041 check u_core.u_window.u_bank0_m0.g_macro.u_macro/A_DOUT[63] -> u_core.u_fetch.word_e2[63]$_DFFE_PN0P_/D
   reg_core_clk_setup_func_slow_ns 0.580 check u_core.u_fetch.macro_even_e1$_DFF_PN0_/Q -> u_core.u_fetch.word_e2[328]$_DFFE_PN0P_/D

Display ports
-------------

The report reads back the constraints as the timer holds them and checks that
each of the 13 display outputs has an output delay of 7.8 ns and a hold of
1.5 ns on ``disp_clk`` and a load of 10 pF, in both modes. All of them do.
The sign-off column is its ``output_setup`` and ``output_hold`` items.

.. list-table:: Display port slack, func (ns)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Sign-off setup
     - Sign-off hold
   * - slow
     - 2.791 (``disp_hsync``)
     - 2.046 (``disp_video[1]``)
     - 2.822
     - 2.075
   * - typical
     - 3.537
     - 2.098
     - 3.521
     - 2.143
   * - fast
     - 3.880
     - 2.227
     - 3.840
     - 2.278

SRAM inputs
-----------

An input pin counts as checked when the timing graph has an edge to it from
another pin of its macro. Of the 3,456 checked pins of the 12 macros, 1,328
are timed and 2,128 are tied to tie cells (byte masks, the BIST pins and the
unused controls of each buffer port). The report fails if a checked pin is
neither.

.. list-table:: Worst hold slack at the macro inputs, both modes (ns)
   :header-rows: 1

   * - Macro
     - Slow
     - Typical
     - Fast
     - Pin at fast
   * - ``u_window.u_bank0_m0``
     - 0.175
     - 0.125
     - 0.084
     - ``A_DIN[35]``
   * - ``u_window.u_bank0_m1``
     - 0.239
     - 0.159
     - 0.105
     - ``A_DIN[8]``
   * - ``u_window.u_bank1_m0``
     - 0.175
     - 0.125
     - 0.085
     - ``A_DIN[35]``
   * - ``u_window.u_bank1_m1``
     - 0.239
     - 0.162
     - 0.110
     - ``A_DIN[50]``
   * - ``u_window.u_bank2_m0``
     - 0.154
     - 0.111
     - 0.087
     - ``A_DIN[48]``
   * - ``u_window.u_bank2_m1``
     - 0.093
     - 0.066
     - 0.055
     - ``A_DIN[48]``
   * - ``u_window.u_bank3_m0``
     - 0.153
     - 0.111
     - 0.087
     - ``A_DIN[48]``
   * - ``u_window.u_bank3_m1``
     - 0.093
     - 0.066
     - 0.056
     - ``A_DIN[48]``
   * - ``u_vbuf.u_mem0``
     - 0.282
     - 0.177
     - 0.110
     - ``B_ADDR[0]``
   * - ``u_vbuf.u_mem1``
     - 0.282
     - 0.177
     - 0.110
     - ``B_ADDR[0]``
   * - ``u_sbuf.u_mem0``
     - 0.259
     - 0.138
     - 0.086
     - ``B_ADDR[1]``
   * - ``u_sbuf.u_mem1``
     - 0.231
     - 0.129
     - 0.075
     - ``B_ADDR[8]``
   * - All macros
     - 0.093
     - 0.066
     - 0.055
     -

The worst macro input is also the chip's worst hold path at every corner,
``slot_even[48]`` into ``A_DIN[48]`` of bank 2. The layout holds 1,000 cells
that hold repair inserted (named ``hold<N>``): 501 delay cells
(339 ``sg13g2_dlygate4sd3_1``, 88 ``sd2``, 74 ``sd1``) and 499 buffers
(448 ``sg13g2_buf_1``, 27 ``buf_2``, 24 ``buf_4``). Seven more delay cells
carry other names, so the layout has 508 delay cells in all, and no
``sg13g2_dlyb`` cell.

Comparison with sign-off
------------------------

The timers agree. The same report script, run on the sign-off run's own
parasitics, one SPEF for each corner, gave its figures back to within
2 ps, except where the worst path is captured by the falling edge of
``core_clk`` or by ``disp_clk``:

.. list-table:: Same report on sign-off's parasitics (ns)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Sign-off setup
     - Sign-off hold
   * - func slow
     - 0.134
     - 0.144
     - 0.136
     - 0.144
   * - func typical
     - 2.199
     - 0.079
     - 2.231
     - 0.079
   * - func fast
     - 2.844
     - 0.040
     - 2.864
     - 0.040
   * - shift slow
     - 10.367
     - 0.144
     - 10.369
     - 0.144

The func setup figures at typical and fast are the recovery check of the
``disp_clk`` divider, which runs on the falling edge. On such paths, and on
the display outputs, the router's timer gives less clock reconvergence
credit: 0.048 ns against 0.082 ns on the divider at typical, 0.032 ns against
0.053 ns at fast, and 0.075 ns against 0.133 ns on ``disp_hsync`` at slow.
Sign-off's pad and window SRAM Liberty differ from the flow's copies, but the
report gave the same figures with either set.

The rest of the difference is extraction:

* The report's extraction holds 383 pF on the nets that both files have, and
  sign-off's nominal file 353 pF (7.6% less). The same extraction of
  stage 10, before metal fill, gives 363 pF, so most of the gap is the fill,
  which sign-off's extraction does not appear to count.
* Sign-off scales its one extraction to each corner: capacitance by 1.12 at
  slow and 0.88 at fast. The report reads one SPEF at every corner.
* The resistors of sign-off's SPEF add up to 4.2 times the report's (6.81
  against 1.62 MOhm over all nets). Sign-off also sets its own via
  resistances.
* Sign-off has no parasitics on the 68 port nets, where the report's SPEF has
  18.6 fF each.

The fetch path shows how much this matters. With the report's SPEF it has
0.580 ns at slow, with the report's capacitance scaled by 1.035 (sign-off's
slow total) 0.401 ns, with the report's capacitance scaled by 1.12 -0.032 ns,
and at sign-off 0.136 ns. At the fast corner sign-off's nets carry about 19%
less capacitance than the report's, so its short paths are faster and the
report's fast hold reads high: 0.055 ns against
0.040 ns overall, and 0.075 ns against 0.040 ns at ``B_ADDR[8]`` of
``u_sbuf.u_mem1``. At slow it reads low (0.093 against 0.144 ns). The report
is therefore no substitute for sign-off on margins of a few tens of
picoseconds, and its fast-corner hold must not be read as a pass.

Checks of the report
--------------------

The target fails on a missing database, report or figure, a section that
does not parse, a query that matches nothing (in the report or in either
SDC), a display budget other than the one above, a loaded net without
parasitics, or any negative slack. Each was seen to fail once on a bad input
in a scratch folder, none of which is committed:

* a copy of the port constraints with a 12.0 ns output delay on the display
  outputs: the display setup slack went to -1.409 ns at slow, the budget
  check missed on all 13 ports, and the summary listed 15 problems and
  exited 1;
* a SPEF path that does not exist, and a SPEF cut in the middle of a net:
  the corner session stopped with an error;
* a SPEF cut after 20,000 whole nets: 18,583 loaded nets without parasitics,
  and the annotation check missed;
* a buffer macro name that matches nothing, and a copy of the func SDC with a
  ``get_ports`` of a port the chip does not have: the session stopped;
* a folder without ``final.odb``: the target stopped before extraction;
* a copy of the results with one report removed, one figure that is not a
  number and one macro's figure removed: the summary found six problems and
  exited 1.

Not covered
-----------

* Pulse width, clock gating checks, slew, capacitance and fanout are left to
  sign-off.
* The 2,128 tied SRAM pins and the unused ``A_DOUT`` outputs of the buffers
  are not timed.
* Extraction follows the router's engine, as described above.
