R10 and R11: the first routed layouts
=====================================

R10 took the R9b tree through global routing, antenna repair and detailed
routing. Global routing left no gcell edge over its tracks. Six edges went
past the 65/50/15% reserve of the layer adjustments, all with free tracks, and
the busiest spot was in the coordinate engine's fence at (1728, 1656) um.
Setup at global route read +0.40 ns and hold +0.06 ns, so the layout went on
to detailed routing, which ended with no marker after eight passes. Antenna
repair found nothing to do.

The sign-off timing run (``--only slack,electrical``) on R10 failed on two
counts::

   FAIL  slack        38 of 42 items passed, 182 s
     fail setup/func/slow_1p08V_125C: -0.031975 ns (at least 0), u_core.u_fetch.valid_e1$_DFF_PN0_/Q to u_core.u_fetch.word_e2[383]$_DFFE_PN0P_/D; 6 of 11425 endpoints miss, by 0.1206 ns in all
     fail hold/shift/slow_1p08V_125C: -0.79349 ns (at least 0), u_core.u_clk_rst.u_vlink.activity$_DFF_PN0_/Q to u_core.u_clk_rst.u_vlink.u_activity_sync.meta$_DFF_PN0_/D; 89 of 11417 endpoints miss, by 21.44 ns in all
     fail hold/shift/typ_1p20V_25C: -0.53239 ns (at least 0), ...; 131 of 11417 endpoints miss, by 18.37 ns in all
     fail hold/shift/fast_1p32V_m40C: -0.39054 ns (at least 0), ...; 196 of 11417 endpoints miss, by 17.85 ns in all

Hold in shift was never repaired. The flow read only the functional SDC, in
which the paths between the link domains and ``core_clk`` have no hold check.
In shift all three clocks run in phase, so the same paths are checked, and
the core tree reaches its sinks about 0.8 ns after the link trees reach
theirs.

The setup miss is on the fetch unit's ``valid_e1`` fanout to the 384 bits of
``word_e2``. Inverters of size 1 drive 150 to 170 fF there with 1 ns edges.
The router's own extraction with the platform's rules read this path at
+0.55 ns, and sign-off, with the kit's rules and the slow corner's RC, at
-0.03 ns.

Three changes were made for R11:

* the shift SDC is read as a second mode, and every repair works on four
  scenes (func and shift, each at the slow and fast corners);
* repair keeps 0.3 ns of setup slack instead of none;
* the stage reports extract with the kit's rules, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R11
   * - Sign-off setup WNS, func slow (ns)
     - -0.032 (6 endpoints)
     - +0.270
   * - Sign-off hold WNS, all modes and corners (ns)
     - -0.793 (shift slow)
     - +0.041
   * - Hold endpoints missing in shift, slow / typical / fast
     - 89 / 131 / 196
     - 0 / 0 / 0
   * - Sign-off electrical items
     - 19 of 19
     - 19 of 19
   * - Router markers after detailed routing
     - 0
     - 0
   * - Hold cells in the layout
     - not kept
     - 846
   * - Standard cells without fillers, area (um2)
     - not kept
     - 38,535, 624,482
   * - Utilization, cells and macros over core
     - not kept
     - 51.2%

The R11 sign-off timing run passed 42 of 42 slack items::

   PASS  electrical   19 of 19 items passed, 178 s
   PASS  slack        42 of 42 items passed, 178 s
   figures: period_ns=8.68 setup_slack_ns=0.26993 hold_slack_ns=0.041139

Detailed routing takes about ten seconds on eight cores and leaves no marker.
The R11 layout holds 148,734 filler cells and 2.41 m of signal wire. A second
R11 run from an empty folder gave byte-identical DEFs after detailed routing
and after fill.

.. image:: ../doc/images/manapouri_routed.png

.. image:: ../doc/images/manapouri_congestion.png

The first picture is the routed R11 layout with supply nets and fillers hidden.
The second is the congestion of an open-tool global route of the same
placement, with the same layers, tracks and adjustments, coloured from half
full upward. It also left no edge over its tracks. Macros and pads show as
full because they block the routing layers. The busiest gcells are where the
spine crosses window channel 2 and around the spine's north end, next to the
coordinate engine's fence.

The router's extraction puts about 1.6 pF on every bond pad net, against
0.24 pF at sign-off. Its routed report therefore reads the ``rst_n`` bound to
the symbology link's reset bypass at -1.40 ns, where sign-off reads +1.50 ns.
Port paths are judged by the sign-off run only.

Both runs used the sign-off's own extraction for the verdicts above, and the
router's figures only for the decision to route. The electrical check passes
because the 20 pad pins that face the board are listed in the sign-off
configuration, and their slew is not judged.
