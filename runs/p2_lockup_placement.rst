Lockup latches behind synchronizer first stages
===============================================

The whole sign-off run on layout r11 left one crossing item open::

   crossings  11 of 12
     reset/rst_n: stage 1 of the video link's base reset synchronizer also drives scan_lockup_1_1

The chain plan kept synchronizer first stages off the chain ends but not off
the last place of a domain segment, where the stitch step puts a lockup
latch. The latch's D pin is a plain load, so that first stage drove more than
its second stage. The scan data pins of the next flops are not counted,
because scan_en holds their muxes in functional mode.

The plan now moves the nearest other flop of the same segment in front of
each lockup latch when the last one is a first stage. On the rebuilt
placement the two latches follow ``u_regq.entries[260]`` and
``u_base_reset.stage2``, neither of them a first stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - this run
   * - crossings items passed
     - 11 of 12
     - all (``--only crossings`` on the placed DEF)
   * - Chain lengths
     - 2524 and 2523
     - 2524 and 2523
   * - Floorplan and scan check
     - pass
     - pass

Not checked here: a routed layout with the new order. The crossing check
reads the netlist, which routing does not change.
