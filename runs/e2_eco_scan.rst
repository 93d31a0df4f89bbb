E2: the ECO's new registers on the scan chains
=============================================

In run e1 the 53 registers that the border-level ECO adds were plain
``sg13g2_dfrbpq_1`` flops on no scan chain. The chip must have every register
on a chain, and the ECO must still shift through both. This run places them
as scan flops and splices them into the frozen chains, on the frozen routed
database named by ``ECO_START``, with the patch as it stands on this branch.

Change
------

The patch now places each new register as the scan twin that the frozen scan
swap takes (``sg13g2_dfrbpq_1`` becomes ``sg13g2_sdfrbpq_1``). It does so
before it finds the sites, because the scan cell is 3.84 um wider. A new step
of the ECO stage, ``flow/eco_scan.py`` (``make eco-scan``), then:

* replays the patch on the start's DEF and checks every flop-to-flop link of
  the start's chain order there, so that the ECO's order is the one the
  layout holds;
* finds the clock root and edge of each new flop through its new leaf
  buffer. All 53 are on the rising edge of ``core_clk``, behind the coordinate
  (29), window (13), raster (8), compositor, pixel and always-on gates (one
  each);
* cuts them into one piece for each chain, sized to keep the lengths even,
  and puts each piece between two neighbours of the same clock and edge
  where it adds the least wire, in the shortest order through it;
* connects each new scan enable to the net of the nearest frozen scan flop
  with fewer than 8 loads.

It writes the stitch, which the router sources right after the patch, and the
ECO's own ``scan_chains.tcl`` and ``scan_chains.json`` under
``build/eco/pnr``. ``make eco-check-scan`` runs the chain trace and the shift
of ``make check-scan`` on the ECO's routed netlist against that order.

Results
-------

The stitch step reports::

   new registers on u_pad_core_clk.u_cell, rising edge: 53
   chain 1: 27 flops between u_core.u_comp.stage_c_valid$_DFF_PN0_ and u_core.u_comp.job_line[2]$_DFFE_PN0P_, 922.9 um more wire
   chain 0: 26 flops between u_core.u_status.stat_frame_lock$_DFF_PN0_ and u_core.u_regs.list_entry[752]$_DFFE_PN0P_, 1677.1 um more wire
   scan enable nets of the layout that take new loads: 37
   cells of the layout with a new scan pin net: 2

Chain 1 takes 27 of the 29 coordinate bits. Chain 0 takes the other two,
seven neighbour flags that stand in the window's second channel and 17
registers between 1,590 and 1,750 um up, so its piece runs once from the
channel up past the coordinate engine. No lockup latch is added and
both chains end on their frozen last flops. One new flop,
``u_comp.short_line_event``, counts as a crossing capture (1,107 first stages
against 1,106), and it sits inside chain 0's piece, away from a chain end or
a latch.

.. list-table::
   :header-rows: 1

   * - Figure
     - e1 stage on the frozen database
     - this run
   * - chain 0 / chain 1 flops
     - 2,552 / 2,552, new registers on no chain
     - 2,578 / 2,579
   * - shift cycles, chain 0 / chain 1
     - 2,551 / 2,552
     - 2,577 / 2,579
   * - changed instances (``make check-eco-count``)
     - 983 (939 added, 44 reconnected), 2.52%
     - 986 (940 added, 46 reconnected), 2.53%
   * - ECO stage report, func slow setup WNS / TNS
     - -0.035 / -0.104 ns
     - -0.038 / -0.115 ns
   * - ECO stage report, hold WNS func fast / shift fast
     - 0.054 / 0.054 ns
     - 0.054 / 0.054 ns
   * - ECO stage report, shift slow setup WNS
     - 7.680 ns
     - 7.659 ns

The two new reconnected instances are the flops after the pieces,
``u_comp.job_line[2]`` and ``u_regs.list_entry[752]``. Repair added one cell
more than before. The worst setup path in both stage reports runs from the
``rst_n`` port to the symbology link's reset bypass, a path of the frozen
layout.

``make eco-check-scan``::

   scan flops in the netlist: 5157, on no chain: 0
   scan chains: netlist and plan agree
   chain 0: 2578 flops, 2577 shift cycles, 10308 bits compared, 0 mismatches
   chain 1: 2579 flops, 2579 shift cycles, 10316 bits compared, 0 mismatches
   SCAN SHIFT: pass

The clock gate counts are those of the frozen layout (16, 1 and 2). ``make
eco-equiv-synth`` and ``make eco-equiv-layout`` both ended in ``EQUIVALENT
(exit 0)``. ``make eco-layout`` took 66 s from the synthesized netlist to the
sealed GDS at four threads on a loaded machine: about 13 s for the patch, 5 s
for the stitch step, 27 s in the router and the rest for the GDS.

Seen to fail
------------

Each bad input was a scratch copy, not committed.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - chain order with ``coord_v[17]`` and ``coord_v[20]`` of chain 1 swapped
     - trace: ``element 1632 is coord_v[17], the plan has coord_v[20]``;
       the shift passes, as the netlist is right; target fails
   * - routed netlist with ``list_entry[752]`` left on its frozen scan input
     - trace: 5 problems, 2,576 flops on no chain; shift: chain 0 2,642
       mismatches; target fails
   * - stitch step with a balance of 0
     - ``chain lengths [2578, 2579] differ by more than 0``
   * - stitch step with two frozen flops of chain 0 swapped in the start's
       order
     - ``list_entry[720] does not take its scan data from list_entry[752] in
       the layout``
   * - stitch step on the patch of run e1, with plain flops
     - ``53 new registers are not scan cells``

What failed or went unchecked
-----------------------------

* The project's flat timing report and the sign-off groups were not run on
  this layout, so shift timing rests on the ECO stage's own report.
* The 37 frozen scan enable nets that took new loads were rerouted. They are
  kept from repair, and their slew was not looked at beyond the stage report.
* Chain 0's piece adds 1.7 mm of wire, most of it the steps from the window
  channel up to the other new registers.
* Only shift was simulated, as for the frozen layout.
* ``make eco-check-scan`` with another ``ECO_ROUTED_NETLIST`` leaves its
  stripped copy behind, and a later run with the default takes that copy
  until it is deleted.
