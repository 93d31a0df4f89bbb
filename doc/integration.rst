Manapouri-CMP integration notes
===============================

Manapouri-CMP is one die in IHP SG13G2 inside a ring of 96 pads. The board
gives it a 115.2 MHz core clock and two ARINC 818 links, each with its own
forwarded clock, and the chip drives the projector with 10-bit video and a
57.6 MHz pixel clock of its own. All registers are loaded over the symbology
link, so the chip has no processor port. These notes are written for the
board and package work and for anyone who takes the chip's views into a larger
design.

Supplies and pads
-----------------

Of the 96 pads, 68 carry signals and 28 are supply pads. Every edge has both
core and pad supply pads, and no two supply pads abut.

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Feeds
   * - ``VDD``, ``VSS``
     - 8 and 8
     - the core at 1.2 V, standard cells and SRAMs, and the core side of the
       pad cells
   * - ``IOVDD``, ``IOVSS``
     - 6 and 6
     - the pad ring's drivers and receivers

The pads are timed with the kit's pad Liberty at 3.0 V, 3.3 V and 3.6 V on
the pad supply for the slow, typical and fast corners. Inputs use
``sg13g2_IOPadIn``, the display outputs ``sg13g2_IOPadOut16mA`` and the
status and scan outputs ``sg13g2_IOPadOut4mA``. The edge, order, cell, bond
pad and package lead of every pad are in the pad list described below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Source
     - Functional
     - Shift
   * - ``core_clk``
     - south, input
     - board
     - 8.68 ns (115.2 MHz)
     - 40 ns
   * - ``vlink_clk``
     - west, input
     - video link deserializer
     - 18.82 ns (53.125 MHz)
     - 40 ns
   * - ``slink_clk``
     - north, input
     - symbology link deserializer
     - 18.82 ns (53.125 MHz)
     - 40 ns
   * - ``disp_clk``
     - east, output
     - ``core_clk`` divided by two in the output stage
     - 17.36 ns (57.6 MHz)
     - 80 ns

Neither link clock needs a phase relation to ``core_clk`` or to the other
link, because every crossing ends in a synchronizer. Each link's data is
sampled on the rising edge of its own clock. The documents give no jitter
limit for the board's clocks. The constraints take 3% of each period as setup
uncertainty and 50 ps for hold.

``disp_clk`` is a forwarded clock. The divider flop toggles on the falling
edge of ``core_clk``, so ``disp_clk`` rises on a falling core edge, 1.5 core
cycles after the video outputs change, and the projector samples in the middle
of each pixel. It leaves through the same 16 mA pad cell as the data, so the
pad delays of clock and data track each other.

Resets
------

``rst_n`` is active low and asserted asynchronously. It resets every flop in
all three clock domains at once, and each domain leaves reset through a
synchronizer of its own. After a chip reset the registers hold their reset
values, the display runs freely at the reset raster (1024 x 768, 1200 pixels
by 800 lines) with ``disp_video`` at 0, and both links search for sync and
wait for an SOFi3. The window and buffer memories keep their contents.

A link can also be reset on its own, from its restart bit in ``CONTROL`` or
when its clock stops. A link clock counts as lost once the core sees no edge of
it for 32 core cycles, and the link stays in reset until the clock runs
again. The video link's reset drops lock and blanks the display. The
symbology link's reset blends coverage 0 and raises the alarm in each frame
until symbology returns.

Power-up
--------

The documents set no order for the two supplies and no minimum width of
``rst_n``, so both are open for the board design. What they do fix is the
following:

* ``test_mode`` and ``scan_en`` are low in normal operation, and ``scan_in``
  is held steady.
* A domain leaves reset on its own clock, so ``core_clk`` must run for the
  core to leave reset. A link whose clock does not run stays in reset, and
  the chip runs without it (the display out of lock for the video link,
  coverage 0 for the symbology link).
* ``scan_out`` is held low outside test mode, in reset as well, and
  ``stat_alarm`` is 0 after reset until the first display frame starts.
* The display locks to the video link by itself once video frames arrive. It
  only ever lengthens a frame to gain lock.

Board loads and port budgets
----------------------------

The constraints drive every input, the clocks included, from a
``sg13g2_buf_4``, and load the outputs as below. The budgets are times at the
chip's pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional budget
     - Shift budget
     - Load
   * - ``vlink_data[19:0]``, ``slink_data[19:0]``
     - own link clock
     - valid from 8.5 ns after a rising edge until 1.0 ns after the next
     - the same
     - input
   * - ``disp_video[9:0]``, ``disp_hsync``, ``disp_vsync``, ``disp_de``
     - ``disp_clk``
     - stable from 7.8 ns before a rising edge until 1.5 ns after it
     - the same
     - 10 pF
   * - ``disp_clk``
     - forwarded
     -
     -
     - 10 pF
   * - ``stat_vlink_sync``, ``stat_slink_sync``, ``stat_frame_lock``,
       ``stat_alarm``
     - ``core_clk``
     - output delay 4.0 ns, checked over four core cycles
     - output delay 4.0 ns
     - 5 pF
   * - ``scan_out[1:0]``
     - ``core_clk``
     - held low
     - output delay 4.0 ns
     - 5 pF
   * - ``scan_in[1:0]``
     - ``core_clk``
     - input delay 0.5 to 1.0 ns, held steady
     - input delay 2.0 to 8.0 ns
     - input
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - none
     - static, ``rst_n`` asynchronous
     - static
     - input

The status pins are quasi-static and are meant to be read by a monitor, not
timed. The output pads drive these loads above their Liberty limits (2.2 pF
for the 16 mA cell, 0.6 pF for the 4 mA cell) but inside their delay tables,
which reach 10 pF. A heavier board load lies outside what the timing covers.

Run T2 timed the frozen layout (run r16) flat at all three corners, on the
extraction that the sign-off command makes of it. The slacks at the pins,
worst over the ports of each group in the functional mode, were:

.. list-table:: Worst slack at the pins (ns), slow / typical / fast, run T2
   :header-rows: 1

   * - Ports
     - Setup
     - Hold
   * - display outputs
     - 3.863 / 4.168 / 4.298
     - 1.396 / 1.759 / 2.030
   * - ``vlink_data``
     - 8.646 / 9.066 / 9.313
     - 0.519 / 0.675 / 0.767
   * - ``slink_data``
     - 8.587 / 9.011 / 9.265
     - 0.456 / 0.648 / 0.765

The project's timer reads the display outputs 57 ps (slow), 34 ps (typical)
and 21 ps (fast) worse than the sign-off command, whose figures at the slow
corner are 3.920 ns of setup and 1.454 ns of hold. The two timers give
different clock reconvergence credit on these paths, which launch on the
rising edge of ``core_clk`` and are captured by ``disp_clk``, made on its
falling edge (record T2).

Register programming
--------------------

The registers are written only through register records, which the
symbology link carries in the ancillary data of each container's header
frame. A record is a register write with a 16-bit address, of which only
``0x00`` to ``0x7F`` are used, and a 32-bit word, of which the low 24 bits are
kept. The records of a frame take effect only once the whole header frame has
been received without error, and then in the order they arrived. In lock they
are replayed at the start of display line ``V_ACTIVE``, so every unit changes
from the same frame on. The record format, the pending lists and their update
points are in the Manapouri-CMP interface, section Ancillary data and register
records, and the bits and reset values in its section Registers.

.. list-table::
   :header-rows: 1

   * - Addresses
     - Registers
   * - ``0x00``
     - ``CONTROL``, restart bits of the two links
   * - ``0x01``
     - ``PLANE_LEVEL``, the two symbology plane levels
   * - ``0x08`` to ``0x0F``
     - display raster, horizontal and vertical
   * - ``0x20`` to ``0x2F``
     - ``COEF_U``, horizontal map coefficients
   * - ``0x30`` to ``0x3F``
     - ``COEF_V``, vertical map coefficients
   * - ``0x40`` to ``0x50``
     - ``CURVE``, the 17 points of the intensity curve
   * - ``0x60`` to ``0x7F``
     - reserved

The reset values give an identity map at the full raster.

Test mode and scan
------------------

Every flop is on one of two scan chains, from ``scan_in[1:0]`` to
``scan_out[1:0]``, of 2,552 flops each. Chain 0 holds only ``core_clk``
flops and starts with the falling-edge ``disp_clk`` divider. Chain 1 runs
through the two link domains and then ``core_clk``, with a lockup latch at
each change of domain. For shift the tester:

* holds ``test_mode`` and ``scan_en`` high, which opens every clock gate and
  bypasses the reset synchronizers;
* holds ``rst_n`` high, because in test mode it reaches every flop directly;
* drives all three input clocks in phase at 25 MHz through their pads, since
  there is no test clock multiplexer.

A bit driven on ``scan_in`` in cycle n appears on ``scan_out`` at the strobe
of cycle n + 2551 on chain 0 and n + 2552 on chain 1. Chain 0 is one cycle
shorter because its first flop, the divider, takes the bit on the falling
edge. The project's shift check passed on the routed netlist in run r16, with
no mismatch in 10,204 bits on chain 0 and 10,208 bits on chain 1. No capture
patterns have been generated, so the test coverage is not known.

The border-level ECO puts its 114 new registers on the same two chains,
which then hold 2,609 flops each with the same clock domains and lockup
latches. In the ECO design a bit driven in cycle n appears at the strobe of
cycle n + 2608 on chain 0 and n + 2609 on chain 1, and the shift check passed
on its routed netlist in run e4 with no mismatch.

Package and pad list
--------------------

The chip goes into a 100-lead ceramic flat pack with 25 leads a side. Seen
from above, with the die's north edge toward the package's north side, lead 1
is the top lead of the west side and the numbers rise counter-clockwise:

* leads 1 to 25 down the west side;
* leads 26 to 50 along the south side, from west to east;
* leads 51 to 75 up the east side;
* leads 76 to 100 along the north side, from east to west.

The pads take the leads in the same order round the ring, starting near the
top of the west edge, so no two bond wires cross. With 96 pads on 100 leads
four leads stay unconnected. They are left at corners, because the bond
wires to the corner leads are the longest and most slanted of each side. The
edges do not carry equal numbers of pads, so some pads near a corner bond to
the first leads of the next side. The generator tries every set of four of
the eight corner leads and every turn of the ring, and keeps the one whose
largest offset between a pad's place along its die edge and its lead's place
along its package side is smallest. Ties go to the lower lead numbers. The pad
list marks the four leads ``NC``.

The pad list, ``doc/pads.csv``, holds a row for each lead with its package
side, the die edge and order of its pad (counted counter-clockwise, as the
leads), the signal or supply, the direction, the pad cell and instance, and
the centre of the bond pad in microns from the die's lower left corner. It is
written by ``flow/pad_list.py`` from the routed DEF (pad cells, bond pads and
the nets on their pins) and never by hand. ``make handoff`` writes it again
from the layout, and the whole sign-off run fails when the committed list
differs from the rebuilt one. After a change to the pads, copy the rebuilt
list over the committed one and commit it with the layout change.

Hand-off views
--------------

``make handoff`` builds every view of the frozen layout into
``build/handoff/manapouri`` and ends by printing ``summary.txt`` there, with
the size of each view, each check and its result, and the power ratio. The
figures of this section are those of release 1.1 (the layout of run r16,
records T2 and R19). The main branch now builds the new layouts of record T3,
whose views have not been built and read back from a clean clone (record
R20); until they are, an integrator takes release 1.1's views.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``manapouri.gds``
     - the flow's filled and sealed layout, copied unchanged
   * - LEF
     - ``manapouri.lef``
     - abstract of the die, with each signal and supply pin on the
       TopMetal2 of its bond pads and the die's metal as obstruction
   * - Liberty
     - ``lib/manapouri_slow.lib``, ``_typical``, ``_fast``
     - one timing model a corner, functional mode
   * - Netlist
     - ``netlist/manapouri.v``
     - the routed logic, with standard cells, SRAMs and pad cells, but no
       decap, fill, pad filler, corner or bond pad cells and no supply pins,
       for simulation and timing
   * - Physical netlist
     - ``netlist/manapouri_physical.v``
     - every placed instance with its supply pins, for LVS and for reading
       the SPEF
   * - SPEF
     - ``spef/manapouri_slow.spef``, ``_typical``, ``_fast``
     - the routed parasitics of each corner
   * - SDC
     - ``sdc/manapouri_func.sdc``, ``manapouri_shift.sdc``,
       ``manapouri_ports.sdc``
     - the constraints of each mode, which both read the port constraints
   * - Flat timing
     - ``timing/slow``, ``timing/typical``, ``timing/fast``,
       ``timing/summary.txt``
     - the flat timing reports of the layout
   * - Power
     - ``power.txt``
     - the idle-to-full power ratio with its table by unit
   * - Pad list
     - ``pads.csv``
     - as above

The layout has no tap cells, because the kit's standard-cell library has
none.

Parasitics
~~~~~~~~~~

The three SPEF files come from one extraction of the final DEF, read with the
LEFs and no Liberty, with the kit's nominal rules and each via's resistance
from the technology LEF. They differ only in their capacitance unit: 1.12 pF
in the slow file, 1 pF in the typical one and 0.88 pF in the fast one, the
kit's largest and smallest RC as the sign-off command applies them.
Resistance is nominal in all three. A reader must honour the ``*C_UNIT``
line. This is how the sign-off command extracts, and on both designs the
three files equal those of its run on the same layout but for the date line
(record T2). Each file goes with the Liberty of its corner:

.. list-table::
   :header-rows: 1

   * - SPEF
     - Standard cells
     - Pads
     - SRAMs
   * - ``manapouri_slow.spef``
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``sg13g2_io_slow_1p08V_3p0V_125C``
     - ``*_slow_1p08V_125C``
   * - ``manapouri_typical.spef``
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``sg13g2_io_typ_1p2V_3p3V_25C``
     - ``*_typ_1p20V_25C``
   * - ``manapouri_fast.spef``
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``sg13g2_io_fast_1p32V_3p6V_m40C``
     - ``*_fast_1p32V_m55C``

The 68 port nets join a port to its pad and bond pad with no wire, so they
have no parasitics, and the pad's Liberty holds its pin's metal. Either
netlist reads the files.

Timed with OpenSTA from the physical netlist, the SDC of a mode and each
corner's SPEF and Liberty, with clocks propagated, the views give the sign-off
command's slacks (record T2):

.. list-table:: Worst slack from the views (ns), setup / hold
   :header-rows: 1

   * - Design, mode
     - Slow
     - Typical
     - Fast
   * - ``manapouri``, ``func``
     - 0.606 / 0.164
     - 2.143 / 0.085
     - 2.838 / 0.036
   * - ``manapouri``, ``shift``
     - 9.792 / 0.164
     - 11.171 / 0.085
     - 11.068 / 0.036
   * - ``manapouri_eco``, ``func``
     - 0.009 / 0.155
     - 1.920 / 0.090
     - 2.708 / 0.032
   * - ``manapouri_eco``, ``shift``
     - 9.295 / 0.155
     - 11.183 / 0.090
     - 11.076 / 0.032

The flat reports in ``timing/`` read the same within 2.3 ps, except on paths
whose launch and capture take opposite edges of one clock (the recovery check
of the ``disp_clk`` divider, the scan lockup latches and the display outputs),
which they read up to 59 ps worse, as set out above.

Models
~~~~~~

Each Liberty model is written in a session of its own with only that corner's
Liberty and SPEF read, from the functional constraints without their driving
cells. Three limits of the models were seen:

* The writer leaves out exceptions that end at a port, so a top that uses a
  model must apply the multicycle paths of the display and status outputs
  from the SDC.
* The bound on ``rst_n`` ignores clock latency in flat timing, while the
  model's setup values subtract the clock tree. At the slow corner of run T2
  the model gives 4.954 ns where flat timing gives 3.065 ns, so the model
  must not be used to judge that bound.
* The model's voltage map gives ``IOVDD`` the core voltage of its corner.

Checks of the views
~~~~~~~~~~~~~~~~~~~

Each view is read back by a tool that consumes it, and ``make handoff`` stops
when a check fails:

* OpenSTA reads the physical netlist, both SDCs and each corner's SPEF.
  Every loaded net must have parasitics, the port nets without wire aside,
  and the worst setup and hold slack of each mode must lie within 50 ps of
  the flat report. In run T2 all agree within 2 ps except the functional
  setup slack at the typical and fast corners (33 ps and 21 ps). There the
  worst path is the recovery check of the falling-edge ``disp_clk`` divider,
  on which the flat report credits 0.147 ns of clock reconvergence at the
  typical corner and OpenSTA 0.181 ns. The check failed on a SPEF cut after
  20,000 nets (19,293 loaded nets without parasitics).
* OpenSTA reads each model as one instance in a test top with the delivered
  functional SDC. Every port must have its pin, and the setup and hold slack
  of the display outputs and both link inputs must lie within 50 ps of the
  flat report. In run T2 the models read at most 8 ps worse (display hold
  at the typical corner). The slow model checked at the fast corner missed by
  up to 0.7 ns in run r14.
* OpenROAD reads the LEF. Its size must be the die of the DEF, and each pin
  must stand on exactly the bond pads that the pad list gives it.
* KLayout reads the GDS, which must have the one top cell ``manapouri`` and
  the die as its extent, and must equal the flow's file.

Rebuilding
~~~~~~~~~~

Each view is a make target of its own and is rebuilt when its inputs change,
for example ``make build/handoff/manapouri/lib/manapouri_fast.lib``. The
SPEF files are copies of the layout's extraction (``make extract`` writes
``build/pnr/final.extracted``), and the flat timing comes from ``make
timing-report``, which runs in the hand-off folder. The power ratio comes from ``make check-power``, which runs
each time. A design other than the frozen one, such as the ECO, names its
layout, its folder and its power check:

.. code-block:: sh

   make handoff HANDOFF_NAME=manapouri_eco HANDOFF_LAYOUT=LAYOUT \
     HANDOFF_POWER_TARGET=TARGET HANDOFF_POWER_REPORT=REPORT

``LAYOUT`` names the routed database, DEF and GDS without their suffix,
``TARGET`` is the make target that measures the power ratio and ``REPORT`` the
file it writes. The views go to ``build/handoff/manapouri_eco``. A missing
layout file or a power check that writes no new report stops the build.

For the border-level ECO the layout is ``build/eco/pnr/final``, written by
``make eco-layout``, the power check is ``eco-check-power`` and its report
``build/eco/checks/power/power.txt``. ``make eco-handoff`` builds the ECO
layout if needed and calls ``make handoff`` with these four settings, and
``make handoff`` without settings builds the views of both designs:

.. code-block:: sh

   make handoff HANDOFF_NAME=manapouri_eco HANDOFF_LAYOUT=build/eco/pnr/final \
     HANDOFF_POWER_TARGET=eco-check-power \
     HANDOFF_POWER_REPORT=build/eco/checks/power/power.txt

The ECO keeps the pads, the pins and the die, so its pad list must equal
``doc/pads.csv`` as the frozen design's does, which the ECO's sign-off
configuration compares.

Open items
----------

* The idle-to-full power ratio meets its limit by only 0.1 point in run T2,
  14.9% against 15% (3.146 mW against 21.129 mW of standard-cell power,
  typical corner, on the typical extraction). ``make handoff`` collects that report with its verdict,
  still delivers the views when the verdict is FAIL, and ends the summary on
  it. The same layout drew 35.44 mW for the workload in the sign-off
  command's power check (38.38 mW in run r14, of which 15.53 mW in the pads
  and 3.50 mW in the macros).
* Each corner's SPEF is the nominal extraction scaled as the sign-off command
  scales it. There is none from the kit's minimum and maximum rules, and no
  model of the shift mode.
* The supply order and the reset width are not specified.
