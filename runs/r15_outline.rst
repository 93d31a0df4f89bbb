R15: the 2,840 um outline and spare cells beside the fetch unit
================================================================

The layout of the frozen RTL (R14) stood on a pad-limited die of 2,880 um,
because the west and north edges carried 28 pads. The locked goal on the die
area asks for 8,065,600 um2 at most, the 2,840 um square that holds the
routed cells and macros at 53%. An edge of that die has 2,200 um between its
corners, room for 27 pads of 80 um.

Change
------

* The west edge gave up one IOVDD pad and the north edge one IOVSS pad, and
  both went to the east edge, which now has three pairs of I/O supply for its
  14 outputs of 16 mA (4.7 outputs a pair, seven before). Every edge keeps
  both kinds of supply. The floorplan script spreads each kind of supply
  evenly along its edge on its own, so that the three east pairs sit among the
  drivers. On the other edges the kinds keep their order, less the pad that
  moved.
* The die side is now a setting (``DIE_SIZE = 2840``), and the floorplan
  script stops if the longest edge's pads do not fit between its corners. The
  core, macro places and channels follow from it as before.
* 124 spare gates in four groups of 31, with 36 tie cells, are created in the
  detailed placement stage at the centres of the fetch unit's movable
  registers and legalized with the rest.
* The routing stages run with four threads (``NUM_CORES``) instead of eight.

The script's new stop was seen to work on a scratch run with ``DIE_SIZE =
2790``, where it exits with ``floorplan: 27 pads of 80 um do not fit the
2150 um between the corners``. At 2800 the pads fit with no gap. The
floorplan script prints for 2840::

   pad ring        2560.0 um (27 pads of 80 um in 2200 um, corners of 180 um)
   die             2840.0 x 2840.0 um (bond pad 70 um, seal ring offset 70 um)
   core            2139.36 x 2135.70 um, 4.569 mm2
   macros          12, 1.803 mm2, 39.5% of the core
   warp window     1719.0 x 1038.1 um, east strip 180.3 um

The layout was built with ``make place`` and ``make layout`` from an empty
build folder. The stages took 1 min 49 s from the clock tree to the sealed
GDS. A second ``make layout`` from stage 7 on gave a ``final.def`` and a
routed netlist equal byte for byte to the first.

Results
-------

``make place``, which ends with ``check-floorplan``, and ``make
check-clock-tree timing-report check-utilization`` passed::

   PASS  utilization: 51.4% of the 4.569 mm2 core at the start, bound 53 +/- 5%
   PASS  pads WEST: 27 pads in the planned order
   PASS  pads EAST: 24 pads in the planned order
   clock tree check passed: insertion 2.445 ns (limit 3.50), skew 0.388 ns (limit 0.60)
   result: 201 slacks over 3 corners, none negative, worst 0.061 ns (hold_wns_func_fast_ns)
   utilization 52.3% (limit 53.0%)

The last global route counts 3 gcell edges over capacity (8 on R14), each by
one track, and 0.0% of the die above 100%. The tightest area
is the spine where it meets the second window channel (92% of what detailed
routing can fill). The congestion map shows the same hot spots as R14's, in
the spine and where it crosses the channels, and none along the narrower west
band.

.. list-table:: Before and after (sign-off figures from the command's runs)
   :header-rows: 1

   * - Figure
     - R14
     - R15
   * - die
     - 2,880 x 2,880 um, 8,294,400 um2
     - 2,840 x 2,840 um, 8,065,600 um2
   * - core
     - 2179.20 x 2177.28 um, 4,744,729 um2
     - 2139.36 x 2135.70 um, 4,569,031 um2
   * - utilization, placed / routed (sign-off)
     - 50.3% / 51.15%
     - 52.3% / 53.04%
   * - routed cells, cell area (sign-off)
     - 37,888, 623,564 um2
     - 37,876, 619,832 um2
   * - wire (sign-off)
     - 2.49 m
     - 2.43 m
   * - setup, func slow (sign-off)
     - +0.656 ns
     - +0.881 ns
   * - hold, func fast (sign-off)
     - +0.024 ns
     - +0.028 ns
   * - flat timing setup, slow / typical / fast
     - 0.742 / 2.389 / 2.938 ns
     - 0.885 / 2.327 / 2.894 ns
   * - flat timing hold, slow / typical / fast
     - 0.083 / 0.067 / 0.042 ns
     - 0.144 / 0.108 / 0.061 ns
   * - display outputs, setup / hold at slow
     - 3.757 / 1.114 ns
     - 3.520 / 1.713 ns
   * - link inputs hold at slow, video / symbology
     - 0.426 / 0.454 ns
     - 0.349 / 0.322 ns
   * - delay cells in the routed netlist
     - 629
     - 483
   * - clock insertion and skew (project check)
     - 2.448 / 0.423 ns
     - 2.445 / 0.388 ns
   * - core_clk port skew (sign-off)
     - 0.287 ns
     - 0.167 ns
   * - workload power (sign-off)
     - 38.38 mW
     - 37.92 mW
   * - static drop VDD / VSS
     - 0.204% / 0.193%
     - 0.228% / 0.139%
   * - stage report of detailed routing, func hold at slow
     - -0.031 ns
     - +0.085 ns

The hold of the link inputs at the slow corner fell by 0.08 and 0.13 ns and
stays above 0.3 ns. The cause was not traced.

Sign-off
--------

``signoff run signoff/manapouri.toml -j 4 --only layout,timing,goals -D
layout=build/pnr/final --out build/signoff-outline`` took 26 min 48 s. All
15 layout and timing checks passed, and the goals check passed the die area
(8,065,600 um2, the bound exactly) and failed only for want of the bench's
figure, which that run did not measure. The pending row of the die area was
then removed, and the run below was made with ``--record``.

``signoff run signoff/manapouri.toml -j 4 --only
bench,layout,timing,goals,logic,drc,lvs -D layout=build/pnr/final --out
build/signoff-outline-full --record`` took 48 min 34 s::

   SIGNOFF PARTIAL manapouri (not signed off): 24 passed; not applicable: frozen, record; not run: lock, design, coverage, mutants, gatesim, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Items
     - Main figure or finding
   * - bench, goals
     - 17, 2
     - 2 core cycles a pixel; die area 8,065,600 um2 (at most 8,065,600)
   * - size, structure, crossings
     - 2, 7, 12
     - no unlisted latch, loop, constant output, unread input or undriven
       net with the spares in
   * - equiv, rtl
     - 6, 7
     - 5,051 of 5,051 register next states equal to the synthesized
       netlist; 4,511 of 5,051 proved equal to the RTL (4,515 on R14) and no
       difference in 64 random runs of 20,000 cycles
   * - placement, macros, grid, routing, antenna
     - 3, 11, 11, 6, 1
     - 37,876 cells; 0 of 38,635 signal nets open, 0 shorts
   * - power, ir
     - 5, 2
     - 37.92 mW for the workload; static drop 0.228% on VDD and 0.139% on
       VSS
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
     - 12, 3, 39, 22, 19, 22, 19, 3
     - setup +0.881 ns (func, slow), hold +0.028 ns (func, fast); core_clk
       port skew 0.167 ns at the slow corner, at the ``disp_clk`` divider
   * - drc
     - 3
     - 863 rules with density, passed
   * - lvs
     - 25
     - 187,914 instances, 38,763 nets and 72 ports compared, 0 opens, 0
       shorts

The run wrote its 15 figures into ``runs/signoff.csv``. Coverage and mutants
were left out, since neither the RTL nor the bench changed. Gate-level
simulation was left out as well, so the final netlist with the spares has
not been simulated.

Spare cells
-----------

The change that the spares are sized for, the count and the mix are given in
the plan (Floorplan, Spare cells). The stage prints::

   spare group 0: 31 cells and 9 ties at 1439.6 832.3
   spare group 1: 31 cells and 9 ties at 1460.2 963.4
   spare group 2: 31 cells and 9 ties at 1658.0 1138.6
   spare group 3: 31 cells and 9 ties at 1564.1 1210.6
   spare cells: 124 beside u_fetch, 36 tie cells

Groups 0 and 1 landed in the spine and groups 2 and 3 in the second window
channel, within 25 um of their centres except group 3, whose centre lies on
a window macro and which legalized 39 to 54 um south of it. They take
1,604 um2.

Checked with the spares in: ``make check-floorplan``, the stage checks,
``make equiv-placed`` (EQUIVALENT, exit 0, for both steps), ``make
check-scan`` (2,525 and 2,524 flops, 0 mismatches in 10,096 bits a chain),
and sign-off's size, structure, equiv, crossings, DRC and LVS checks in the
run above.

A variant with five ``sg13g2_dfrbpq_1`` more in each group (20 spare flops,
D and clock tied low, not dont_touch) was built in a scratch folder. Its
stage checks passed with no unconstrained endpoint and ``make equiv-placed``
passed. Its routed layout missed hold in the timing report by 0.055 ns at the
slow corner, at ``A_DIN[61]`` of two window macros, and the stage report of
detailed routing read -0.079 ns. The flops are not on that path. The miss was
not traced, and the spare flops were left out.

Stage report hold and the pad pin metal
---------------------------------------

The stage report of detailed routing extracts in the session that has the
pads' Liberty loaded, which puts the metal of each pad's own pin on its port
net (R14: 1.864 pF on ``core_clk`` and 11.62 pF on each display output,
against 0.268 and 10.02 pF from the same layout extracted without Liberty).
Timed by the same script on both extractions of R14's ``10_detail_route.odb``,
read from the shared build folder, the one failing path is::

   Startpoint: u_core.u_out.disp_de$_DFFE_PN0P_ (rising edge, core_clk)
   Endpoint: disp_de (output port clocked by disp_clk)
     rebuffer6488 (sg13g2_inv_2), rebuffer6487 (sg13g2_inv_1),
     hold10402, hold10403 (sg13g2_dlygate4sd3_1), u_pad_disp_de.g_16ma.u_cell
                            router's extraction   without Liberty
   core_clk (in), rise           1.884                0.242 ns
   core_clk (in), fall           1.816                0.269 ns
   core_clk pad, fall            2.315                0.835 ns
   disp_clk network delay       12.979                9.671 ns
   data arrival                 18.585               16.668 ns
   slack                        -0.031                1.184 ns

The falling edge that the ``disp_clk`` divider takes passes the input pad
1.48 ns later with a 2.35 ns ramp, while the rising edge that launches the
data takes 0.13 ns either way. Setting 1.64 pF on the ``core_clk`` port alone
in the extraction without Liberty reproduced the miss (-0.007 ns); setting
11.64 pF on ``disp_de`` and ``disp_clk`` alone did not (1.145 ns). Hold is
repaired on estimates, which leave the pin metal out. On R14's databases the
placement estimate after the tree stage gives 0.244 pF on the port nets and
1.055 ns on this path, and the estimate of a new global route of the stage-9
database 0.244 pF and 1.724 ns.

On R15 the same path holds three delay cells (``hold10364`` to
``hold10366``) and two inverters, and reads 0.704 ns on the router's
extraction and 1.919 ns without Liberty. The stage report's worst hold,
0.085 ns at ``A_DIN[40]`` of the window's macro 1 in banks 2 and 3 from
``u_comp.slot_even[40]``, is the same under both. The plan (Timing budgets, Parasitics for repair) states
which parasitics the flow repairs on and why.

Clock skew figures
------------------

The project's clock tree check and sign-off's port skew were compared pin
by pin with one script over the 18 registers that sign-off counts, found by
their fan-out to the output ports. The result is in the plan (Clock
structure, Insertion and skew). On R15 the 17 rising-edge port registers
spread 0.159 ns in the check's timing. From the pad input the divider stands
0.335 ns above the mean of the 18 without Liberty, and 1.699 ns with it. The
project's check extracts with the pads' Liberty loaded, so its falling-edge
figure for the divider (4.031 ns) carries the pin metal too.

Not checked
-----------

* The whole sign-off run was not repeated; lock, design, coverage, mutants,
  gate-level simulation and record were not run on this layout.
* ``make check-power``, ``check-reset`` and ``check-latency`` were not run.
  The pending idle power figures are R14's.
* The deck's Activ and GatPoly densities were not measured apart from
  sign-off's drc check.
* The spare flops' variant was not carried through sign-off, and its hold
  miss was not traced.
* The edge currents in the plan come from the pads' Liberty transition
  times, not from a simulation of the ring with its bond wires.
