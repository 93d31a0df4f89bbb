Manapouri-CMP plan
==================

Manapouri-CMP overlays symbology on sensor video for a 1024 x 768, 60 Hz
projector. Video and two coverage planes of symbology arrive on separate
ARINC 818 links. The chip mixes the planes into the video, resamples the
mixed picture through a window of ``WINDOW_LINES`` (32) lines along a bicubic
map, and sends 10-bit video to the projector at a steady pixel every second
core cycle. It is built flat in IHP SG13G2, with 12
SRAM macros inside a ring of 96 pads. The pins, registers and arithmetic are
specified in the Manapouri-CMP interface. Here we describe the structure
behind them and derive the sizes and margins that the structure has to meet.

Data flow
---------

Each link delivers 20-bit code groups on its own forwarded clock. A receiver
captures the groups next to the pads, aligns to the comma, decodes the
characters, checks the frame delimiters and the CRC, and takes the lines out
of the ADVB container. Each line is written into a four-line elastic buffer on
the link clock and read out on the core clock. The symbology receiver also
extracts the register records of its ancillary data, which reach the register
file through a small FIFO.

The compositor takes each video line a fixed delay after it is complete,
blends the symbology line with the same number over it and writes the result
into the warp window. The display side runs from the timing generator, which
is locked to the video link. At each line start the coordinate engine
evaluates the two bicubic maps for the line, then steps them once a pixel. The
fetch unit reads the four neighbours of each coordinate from the window and
interpolates, the intensity curve maps the sample to 10-bit video, and the
output stage drives it to the pads with the raster signals and the forwarded
clock.

::

   vlink -> u_vrx -> u_vbuf --+
                              +-> u_comp -> u_window -> u_fetch -> u_curve -> u_out
   slink -> u_srx -> u_sbuf --+                            ^
              |                                            |
              +-> u_regq -> u_regs          u_timing -> u_coord

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_vrx``, ``u_srx``
     - ``link_rx``
     - ``vlink_clk``, ``slink_clk``
     - capture flops at the pads, comma alignment over 40 bits, two 8b/10b
       decoders, delimiter and CRC checks, container unpacking, record
       extraction (symbology only)
   * - ``u_vbuf``, ``u_sbuf``
     - ``elastic_buf``
     - link clock, ``clk_comp``
     - four line slots in two 512x32 two-port macros, with a tag per slot for
       line number, length and frame-start flag
   * - ``u_vmon``, ``u_smon``
     - ``link_monitor``
     - ``core_clk``
     - error and overflow events, frames-present flag, sync status
   * - ``u_regq``
     - ``reg_fifo``
     - ``slink_clk``, ``core_clk``
     - records and end-of-frame markers crossing to the core
   * - ``u_regs``
     - ``reg_file``
     - ``core_clk``
     - pending list of 32 records, replay at the update point, active
       registers, restart bits
   * - ``u_comp``
     - ``compositor``
     - ``clk_comp``
     - line pairing by tag, two-plane blend, packing of window words
   * - ``u_timing``
     - ``disp_timing``
     - ``core_clk``
     - raster counters, frame lock, distance check, update point, pixel and
       line strobes
   * - ``u_coord``
     - ``coord_engine``
     - ``clk_coord``
     - line-start evaluation on one shared multiplier, forward differences
   * - ``u_window``
     - ``warp_window``
     - ``clk_window``
     - eight 512x64 single-port macros in four banks
   * - ``u_fetch``
     - ``fetch_unit``
     - ``clk_window``
     - neighbour addresses, capture at the macro pins, lane and bank select,
       bilinear interpolation
   * - ``u_curve``
     - ``intensity_curve``
     - ``clk_window``
     - 16 linear segments between 17 points
   * - ``u_out``
     - ``disp_out``
     - ``core_clk``
     - output registers and the ``disp_clk`` divider
   * - ``u_status``
     - ``status``
     - ``core_clk``
     - status pins and the alarm of each display frame
   * - ``u_clk_rst``
     - ``clk_rst``
     - all
     - reset synchronizers and link reset sequencing, link clock monitors,
       the three root gates

``manapouri`` is the chip with its pad ring, and ``cmp_core`` holds everything
inside the ring. Macros, clock gates, synchronizers and pad cells appear only
inside wrappers (``sram_2p_512x32``, ``sram_1p_512x64``, ``clock_gate``,
``sync_cell``, ``reset_sync``, ``pad_in``, ``pad_out`` and ``pad_supply``).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Functional
     - Shift
     - Drives
   * - ``core_clk``
     - south pad
     - 8.68 ns (115.2 MHz)
     - 40 ns
     - all core logic, directly or through a root gate
   * - ``vlink_clk``
     - west pad, video deserializer
     - 18.82 ns (53.125 MHz)
     - 40 ns
     - ``u_vrx`` and the write side of ``u_vbuf``
   * - ``slink_clk``
     - north pad, symbology deserializer
     - 18.82 ns (53.125 MHz)
     - 40 ns
     - ``u_srx`` and the write sides of ``u_sbuf`` and ``u_regq``
   * - ``disp_clk``
     - east pad, ``core_clk`` divided by two
     - 17.36 ns (57.6 MHz)
     - 80 ns
     - the projector

Neither link clock has a phase relation to ``core_clk`` or to the other link.
Line counts and FIFO pointers cross in Gray code, events cross as toggles, and
each crossing ends in a synchronizer cell.

Timing is closed in two modes. ``func`` is normal operation, and in ``shift``
the tester supplies all three input clocks at 25 MHz, in phase, through their
pads. There is no test clock multiplexer, which keeps the capture paths at the
link pads as short in test as in normal operation.

The setup uncertainty of a clock is 3% of its period (0.261 ns on
``core_clk``, 0.565 ns on the links, 0.521 ns on ``disp_clk``), hold
uncertainty is 50 ps, and OCV is 5% early and late on cells and nets. Setup is
closed at the slow corner (1.08 V, 125 C) and hold at the slow and fast
corners.

Line timing and frame lock
--------------------------

All times in this section are in display lines at the reset raster, where a
line is 1200 pixels or 2400 core cycles (20.83 us) and a frame is 800 lines.
Three quantities set the timing:

* The transfer time ``w`` of one line frame on a link. SOF, six header
  words, 256 payload words, CRC and EOF make 265 words or 530 groups, and
  530 x 18.82 ns = 9.98 us = 0.48 line.
* The composition time ``c`` of a full line, 256 core cycles or 0.11 line.
  Both buffers give one 32-bit word (four pixels) a cycle, and the window
  takes one 64-bit word (eight pixels) in every second cycle.
* The fixed delay ``D`` = 1.5 x ``H_TOTAL`` core cycles = 0.75 line from the
  end of a video line to the start of its composition.

Buffer slots and inter-link skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot is taken when a line frame starts and is freed when the composition of
the video line with the same number ends. A video line therefore holds its
slot for ``w + D + c`` = 0.48 + 0.75 + 0.11 = 1.34 lines, and the video buffer
uses at most two of its four slots.

A symbology line that leads its video line by ``L`` lines holds its slot for
``L + w + D + c``. Four slots hold all lines in flight as long as this stays
within four lines::

   L <= 4 - 0.48 - 0.75 - 0.11 = 2.66 lines

A symbology line that lags by ``G`` lines must be complete when the video line
starts its composition, ``D`` after the video line ended::

   G <= D = 0.75 line

We accept a lead of up to 2 lines and a lag of up to 0.5 line. That keeps 0.66
line (13.8 us) for jitter on the lead side, and 0.25 line (5.2 us) on the lag
side for jitter and the few core cycles that the line count takes to cross. A
larger ``D`` would move margin from the lead side to the lag side. ``D`` does
not enter the window margins below, because the lock event is itself the start
of a composition.

Because ``D`` is counted from the video line alone, a symbology line that is
not complete by then counts as missing. Symbology that stops in mid-frame
costs coverage and raises the alarm, and the video is not held up.

Window lead and margins
~~~~~~~~~~~~~~~~~~~~~~~

The lock event ``T0`` is the start of the composition of video line 0, and
display line 0 starts at ``S = T0 + 16`` lines (``WINDOW_LINES``/2). Line
``n`` then starts its composition at ``T0 + n + e``, where ``e`` is the drift
and jitter of the video line timing against the display raster. The trim
described below bounds the drift to 128 pixels (0.11 line) a frame. Display
line ``y`` runs from ``T0 + 16 + y`` to ``T0 + 17 + y`` and its active pixels
take the first 1024/1200 = 0.85 of it.

While line ``y`` is shown the fetch reads window lines ``y - 14`` to
``y + 15``. The window then holds these 30 lines, the line being written and
one line that is no longer read.

* Fill. Line ``y + 15`` is written from ``T0 + y + 15 + e`` for ``c`` and
  can be read from ``T0 + y + 16``. The margin is ``1 - c - e`` = 0.89 - e
  line.
* Overwrite. Line ``y + 18`` goes into the slot of line ``y - 14`` and starts
  at ``T0 + y + 18 + e``. Line ``y - 14`` is last read at the end of the
  active part of display line ``y``, ``T0 + y + 16.85``. The margin is
  ``1.15 + e`` line.

With ``e`` within 0.11 line both margins stay close to one line time, at least
0.78 line on the fill side and 1.04 lines on the overwrite side.

The writer-to-reader distance check compares the line being composed with the
display line at each composition start. Line ``y + 16`` starts when display
line ``y`` starts. The distance is 16 when the composition is on time or late
and 17 when it is slightly early. Any other value means that ``e`` has reached
a full line. Note that the fill margin is already used up at ``e`` = 0.89. A
video line that comes between 0.89 and 1 line late can be read before it is
written, and this check gives no alarm for it.

Trim and waiting
~~~~~~~~~~~~~~~~

In lock, ``S`` falls near the end of the display's last line. The display
accepts it up to 128 pixels before that end, trimming the last line, or waits
for it up to 64 pixels after the end, stretching the line, and loads the
counters at ``S``. Because the correction is in vertical blanking, no active
line changes length. At the reset raster 64 pixels a frame is
64 / 960,000 = 67 ppm. That has to cover the difference between the source's
frame period and the display's frame period from ``core_clk``, together with
the jitter of the lock event.

When a lock event is missing, the display waits the full 64 pixels and starts
the next frame in lock. Let ``d`` be the display frame minus the source frame
in pixels. In steady state ``S`` comes ``d`` pixels before the end of the last
line, and after a missing event the next ``S`` comes ``64 + 2d`` pixels before
that end. The trim reaches twice as far as the stretch for this reason: lock
holds in steady state for ``-64 <= d <= 128`` and survives a single missing
lock event for ``-64 <= d <= 32``, that is 33 ppm on the long side at the reset
raster. A larger offset loses lock one frame after a missing event, with an
alarm, and lock is regained by waiting.

Out of lock the display repeats line ``V_TOTAL`` - 1 until ``S`` comes and
starts line 0 in lock at ``S``. A frame is lengthened by at most one source
frame and is not shortened, and the lead is exact from the first locked frame.

Register updates
~~~~~~~~~~~~~~~~

Records are replayed at the start of display line ``V_ACTIVE`` (768). The
compositor finished line 767 at about display line 751 and starts line 0 of
the next frame at display line 784. For these 16 lines neither side is inside
a frame, and all units change from the same frame on.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``u_window`` bank 0 to 3, macro 0 and 1
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - warp window
   * - ``u_vbuf`` macro 0 and 1
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - video buffer
   * - ``u_sbuf`` macro 0 and 1
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - symbology buffer

The BIST inputs are tied off with ``BIST_EN`` low. The delay-select pins
(``A_DLY``, ``B_DLY``) are tied high, as the macro datasheet asks. In a
buffer, port A is written on the link clock and port B is read on
``clk_comp``. The two-port macro has no conflict handling between its ports. A
slot is therefore read only after its line-complete count has crossed, which
is after its last write. All signal pins of a macro are on its lower edge in
R0, and the macros block Metal1 to Metal4.

The window is organised as follows:

* Line parity and column parity select the bank. The four neighbours of a
  sample therefore lie in four different banks.
* Each bank keeps 16 lines. Of the columns of its parity, those from 0 to
  511 are in macro 0 and those from 512 to 1023 in macro 1.
* One 64-bit word packs eight same-parity pixels of a line. It is addressed
  by {line slot[3:0], x[8:4]}, and x[3:1] selects the lane inside it.
* The port works in a two-cycle slot. In the read cycle all four banks are
  read, each from the one macro that holds the column (``MEN`` is asserted on
  that macro only). In the write cycle at most one compositor word is written
  with its bit mask.

A buffer holds four lines of 256 words in its two macros (1024 words of four
pixels).

Pads
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Edge
     - Pad cell
   * - ``vlink_clk``, ``vlink_data[19:0]``
     - in
     - west
     - ``sg13g2_IOPadIn``
   * - ``slink_clk``, ``slink_data[19:0]``
     - in
     - north
     - ``sg13g2_IOPadIn``
   * - ``disp_clk``, ``disp_video[9:0]``, ``disp_hsync``, ``disp_vsync``,
       ``disp_de``
     - out
     - east
     - ``sg13g2_IOPadOut16mA``
   * - ``core_clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[1:0]``
     - in
     - south
     - ``sg13g2_IOPadIn``
   * - ``scan_out[1:0]``, ``stat_vlink_sync``, ``stat_slink_sync``,
       ``stat_frame_lock``, ``stat_alarm``
     - out
     - south
     - ``sg13g2_IOPadOut4mA``

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal
     - VDD
     - VSS
     - IOVDD
     - IOVSS
     - Total
   * - West
     - 21
     - 2
     - 2
     - 2
     - 1
     - 28
   * - North
     - 21
     - 2
     - 2
     - 1
     - 2
     - 28
   * - East
     - 14
     - 2
     - 2
     - 2
     - 2
     - 22
   * - South
     - 12
     - 2
     - 2
     - 1
     - 1
     - 18

Each edge has both kinds of supply. The east edge has two pads of each I/O
supply, more than any other, because its 14 drivers switch 10 pF each at the
pixel rate. A link clock pad is placed among its data pads at the centre of
its edge, and ``core_clk`` is centred on the south edge. The ``disp_clk`` pad
is the same 16 mA cell as the data, so the pad delays of clock and data track
each other.

Floorplan
---------

Die and core
~~~~~~~~~~~~

The die is square and pad-limited. The west and north edges carry 28 pads of
80 um between two corners of 180 um. The 70 x 70 um bond pads sit outside the
pad cells, and the seal ring with its spacing takes another 70 um::

   pad ring    28 x 80 + 2 x 180      = 2600 um
   die         2600 + 2 x (70 + 70)   = 2880 um square (8.29 mm2)
   inside pads 2600 - 2 x 180         = 2240 um
   core        2240 - 2 x 20          = 2200 um square (4.84 mm2)

The 20 um band on each side keeps the rows clear of the pad cells. Once the
edges are snapped to the site and row grid the core is 4.83 mm2.

Macro and cell area
~~~~~~~~~~~~~~~~~~~

::

   window      8 x 784.48 x 191.34    = 1.201 mm2
   buffers     4 x 685.49 x 219.77    = 0.603 mm2
   macros                             = 1.803 mm2 (37% of the core)
   at 53%      0.53 x 4.83            = 2.560 mm2 of macros and cells
   cells       2.560 - 1.803          = 0.757 mm2

Utilization is counted as cell and macro area over core area. The 0.76 mm2
allows an average of 24 um2 a cell at about 31,000 cells. The outline is fixed
by the pads. More cells raise the utilization and do not move the die.

Placement
~~~~~~~~~

The warp window is placed in the south of the core as two macro columns of
four rows. Two rows face each other across each of two horizontal channels.
The lower row is mirrored (MX), which turns its pins up, and the upper row
stays in R0. The macro 0 instances of all four banks share channel 1, and the
macro 1 instances channel 2. Between the two columns a vertical spine joins
the channels::

   width       2 x 784.48 + 150 (spine)            = 1719 um
   height      4 x 191.34 + 2 x 112 (channels)
                 + 2 x 20 (halos between pairs)     = 1029 um

With each row on the 3.78 um cell-row grid the height becomes about 1038 um.
The window's east edge is 180 um from the core edge and its west edge about
300 um, which leaves room for the output stage on the east side and for the
video receiver on the west.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - window channels
     - read capture flops under the ``DOUT`` pins, lane selects
   * - spine
     - bank-to-neighbour crossbar and interpolator, spare cells
   * - south end of the spine
     - clock root and root gates, next to the ``core_clk`` pad
   * - east strip (180 um)
     - intensity curve and output stage, reached along the channels
   * - west band
     - video receiver along its pads
   * - above the window, west end
     - video buffer macros stacked (lower MX, upper R0) with pins facing a
       shared channel of 100 um, which holds the read capture flops and opens
       east toward the compositor
   * - north band (100 um)
     - symbology receiver along its pads
   * - below the north band
     - symbology buffer macros side by side in R0, pins facing down toward
       the compositor, the write side routed round their ends
   * - centre, above the window
     - compositor, register file and coordinate engine

The write bus and the coordinates enter the window through the north end of
the spine, and the coefficients stay out of the window. Only R0 and MX are
used for macros. Each macro keeps a halo of 20 um or more, and soft blockages
of 30 um hold the channel mouths open for routing.

Power grid
----------

A ring of TopMetal1 and TopMetal2 runs round the core and connects to the
supply rails in the pads. Across the core, vertical TopMetal1 straps and
horizontal TopMetal2 straps form the upper grid, and Metal5 straps carry it
down to the Metal1 cell rails. Each macro gets a Metal5 grid across its Metal4
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). Signal routing uses Metal1 to
Metal5.

The static IR drop is limited to 3% on each rail, VDD and VSS counted
separately, with the pads as the sources. At 1.2 V that is 36 mV a rail. We
design the grid to spend about a third of it each in the TopMetal grid with
its ring, in the Metal5 straps with their via stacks, and in the Metal1 rails.

Clock structure
---------------

Three root gates (``sg13g2_slgcp_1`` with test enable) sit at the root of the
core tree and open only while video frames are present:

* ``clk_window`` for the window, the fetch unit and the intensity curve
* ``clk_comp`` for the compositor and the read sides of both buffers
* ``clk_coord`` for the coordinate engine

The register file's storage sits behind six gates of its own, which open on a
write to their group: the pending list (on a FIFO pop), the replay registers,
the raster and level registers, the ``u`` and ``v`` coefficients and the curve
points. The register FIFO's storage has a gate on the symbology link clock.
These gates are placed beside their registers, not at the root, and are also
open while reset is applied. The timing generator, output stage, monitors,
status, the list control and the synchronizers run on the ungated clock.
Synthesis infers no further gates at chip level (see run s1). Of the
macro clock pins, twelve are on ``core_clk`` (the eight window pins and the
four buffer ``B_CLK`` pins). The divider flop of ``disp_clk`` is the only flop
on the falling edge.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The specification allows 3.5 ns of insertion from the ``core_clk`` pad at the
slow corner and 0.6 ns of skew, both measured to the rising-edge flops and the
twelve macro clock pins. We budget it as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ns)
   * - input pad, rising edge
     - 0.4
   * - root gate
     - 0.4
   * - tree from the gate to the leaves, about eight stages
     - 2.4
   * - margin
     - 0.3
   * - total
     - 3.5

At the slow corner a falling edge passes the ``core_clk`` input pad 0.5 to 0.7
ns later than a rising one. Counted with the rest, the divider flop would use
up the skew budget, and it is reported separately.

Idle power
~~~~~~~~~~

The specification limits standard-cell power in idle (links idle, no video) to
15% of the full-load workload's. In idle the three root gates are closed. What
remains is the ungated core logic with its part of the tree, the two receivers
decoding Idle words, and leakage. A receiver flop clocked at 53.125 MHz costs
about 0.46 of the clock power of a core flop, and receivers that hold a fifth
of all flops would take about 9% by themselves. We budget 8% for the
receivers, 5% for the ungated core logic and tree, and 2% for leakage.

Timing budgets
--------------

Window read stage
~~~~~~~~~~~~~~~~~

The window macros are read in one core cycle and captured in flops next to the
``DOUT`` pins. At the slow corner, with a sharp clock edge and 64 fF on the
pin, the macro takes 6.56 ns from clock to ``DOUT``, or 6.89 ns with the 5%
late derate::

   period                          8.68 ns
   - setup uncertainty             0.261
   - clock to DOUT, derated        6.89
   = left                          1.53 ns
   - skew, full budget             0.60
   - capture flop setup            0.19
   = DOUT wire and slope           0.74 ns

The 64 fF already include a short wire. The capture flops must be placed no
more than a few tens of microns from their pins. In the buffers, ``B_DOUT``
takes 6.70 ns at slow (7.04 ns derated), which leaves 1.38 ns before skew and
setup and 0.59 ns after them. Their capture flops are placed in the same way.

If the window stage does not close at 32 lines with pin-side capture and
useful skew, the fallback is ``WINDOW_LINES`` = 16 with 256x64 macros (5.29 ns
at slow).

Display outputs
~~~~~~~~~~~~~~~

The projector samples on the rising edge of ``disp_clk`` and needs the data at
the pins stable from 7.8 ns before the edge until 1.5 ns after it. The divider
makes ``disp_clk`` rise on a falling edge of ``core_clk``, while the data
leave on a rising edge 1.5 core cycles (13.02 ns) before it. The next launch
edge comes 4.34 ns after the capture edge. With ``Td`` the data path and
``Tc`` the clock path from the ``core_clk`` pad to the pins::

   setup   Td - Tc <= 13.02 - 7.80 - 0.521 =  4.70 ns
   hold    Td - Tc >= -4.34 + 1.50 + 0.05  = -2.79 ns

The clock path starts with a falling edge through the input pad, 0.5 to 0.7 ns
slower than the rising edge that starts the data path. Both paths then go
through a flop and the same 16 mA pad into 10 pF. ``Td - Tc`` is then about
-0.6 ns, inside the window by 2.2 ns on the hold side and 5.3 ns on the setup
side before OCV.

Link inputs
~~~~~~~~~~~

Link data is valid from 8.5 ns after a rising edge of its clock until 1.0 ns
after the next one, and is captured on that next edge::

   setup   18.82 - 8.5 - 0.565 = 9.76 ns for the data path, less flop setup
   hold    clock path - data path <= 1.0 - 0.05 = 0.95 ns, less flop hold

Setup has ample margin. Hold limits the clock insertion of the capture flops
to less than 0.95 ns beyond the data path. The capture flops are therefore
placed next to the pads with a local tree of one or two buffers.

Macro input hold
~~~~~~~~~~~~~~~~

At the slow corner ``DIN`` and ``BM`` need up to 1.05 ns of hold,
``ADDR`` 0.85 ns and the enables 0.41 ns. At fast the figures
are 0.41, 0.34 and 0.19 ns (the macros' fast model is characterised at
-55 C). A launching flop gives at least 0.20 ns at slow and 0.09 ns at fast
(clock to Q, early derated), and a ``sg13g2_dlygate4sd3_1`` gives at least
0.51 ns at slow and 0.23 ns at fast::

   DIN, BM    slow  1.05 + 0.05 - 0.20 = 0.90 ns   two cells (1.02 ns)
              fast  0.41 + 0.05 - 0.09 = 0.37 ns   two cells (0.46 ns)
   ADDR       slow  0.85 + 0.05 - 0.20 = 0.70 ns   two cells (1.02 ns)
              fast  0.34 + 0.05 - 0.09 = 0.30 ns   two cells (0.46 ns)
   enables    slow  0.41 + 0.05 - 0.20 = 0.26 ns   one cell (0.51 ns)
              fast  0.19 + 0.05 - 0.09 = 0.15 ns   one cell (0.23 ns)

We put the delay cells on the write trunk ahead of its branches to the eight
macros, and on each address path behind its bank multiplexer:

.. list-table::
   :header-rows: 1

   * - Paths
     - Bits
     - Cells
   * - window write trunk, ``DIN`` and ``BM``
     - 128
     - 256
   * - window bank addresses
     - 4 x 9
     - 72
   * - window ``MEN``, ``WEN``, ``REN``
     - 8 x 3
     - 24
   * - buffer write data, shared by the two macros
     - 2 x 32
     - 128
   * - buffer write and read addresses
     - 2 x 2 x 9
     - 72
   * - buffer enables
     - 4 x 4
     - 16
   * - total
     -
     - 568

That is about 570 cells, or 0.009 mm2, which the cell area includes. The
buffers write whole words and their ``BM`` pins are tied, which needs no delay
cells. The sums leave out wire delay, which lowers the count on the long
trunk, and local clock skew at the macro pins, which can raise it. The routed
run gives the real count.

Latency
~~~~~~~

A coordinate must reach the pads within the specification's 9 core cycles. The
fetch path takes 8:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - coordinate in the issue register
   * - 1
     - word addresses and macro enables registered into the macros
   * - 2
     - macro read, data captured at the ``DOUT`` pins
   * - 3
     - lane select, bank select, crossbar to the four neighbours
   * - 4
     - horizontal interpolation of both neighbour pairs
   * - 5
     - interpolation between the two lines
   * - 6
     - segment lookup and slope multiply
   * - 7
     - curve sum
   * - 8
     - output register at the pad

The timing generator issues the coordinate and the early raster signals
together, and the output stage delays the raster by the same 8 cycles.

Line-start evaluation
~~~~~~~~~~~~~~~~~~~~~

At each line start the engine runs four Horner chains of three multiply-add
steps for each of the two maps, 24 steps on one shared multiplier. We allow
two core cycles a step::

   2 maps x 4 chains x 3 steps x 2 cycles = 48 core cycles

The start values ``A``, ``D1``, ``D2`` and ``D3`` are shifts and sums of the
chain results and must be ready within the same 48 cycles. A multiplier that
takes one step a cycle, with one more cycle to load each chain, needs 32
cycles and a few more for the start values.

The evaluation runs in horizontal blanking, between the last coordinate of one
line and the first of the next. The smallest blanking allowed,
``H_TOTAL`` = ``H_ACTIVE`` + 32, gives 64 core cycles, and the reset raster
gives 176 pixels or 352 cycles. The 48-cycle budget leaves 16 cycles to spare
in the worst case.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception inside one clock in the functional constraints rests on a
check of the testbench, which every bench run makes on the RTL and on the
netlists:

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
     - Bench check
   * - display outputs, setup over 2 core cycles and hold over 1
     - pixels leave on every second rising core edge, 1.5 core cycles
       before ``disp_clk`` rises
     - outputs change only at a rising core edge, at least half a core
       period after ``disp_clk`` rose and at least 1.5 core periods before
       the next rise; ``disp_clk`` rises only at a falling core edge
   * - status pins, setup over 4 core cycles and hold over 3
     - each pin changes at most once a display line
     - after a change, each status pin holds for at least four core cycles
       (changes caused by ``rst_n`` aside)

The bounds on ``rst_n`` and between the clock domains are ``set_max_delay``
with ``-ignore_clock_latency`` and come with hold false paths. ``scan_in``
has a short functional budget (1.0 ns), because the tester holds it steady
outside shift, and takes no exception. ``scan_out`` leaves through an AND gate
with ``test_mode``, so it is held low in functional operation and has no
functional path to time; in shift its budget is 4.0 ns.

Test
----

All flops are on two scan chains, from ``scan_in[1:0]`` to ``scan_out[1:0]``,
whose lengths differ by a few flops at most. A chain passes through one clock
domain at a time, with a lockup latch at each change of domain. No chain ends
on the first stage of a synchronizer. ``scan_en`` opens all clock gates during
shift, and ``test_mode`` bypasses the reset synchronizers to give ``rst_n``
direct control of all flops. Scan flops are swapped in after the floorplan and
the chains are stitched by location after the first global placement.

Resets
------

``rst_n`` resets all three domains at once and asynchronously, and each domain
leaves reset through a synchronizer of its own. A link can also be reset by
itself, from its restart bit in ``CONTROL`` or when its clock stops.

.. list-table::
   :header-rows: 1

   * - Reset
     - Held in reset
     - What the chip does
   * - ``rst_n``
     - all flops in all three domains
     - registers return to their reset values, lock is lost and ``disp_video``
       is 0 while the display runs freely at the reset raster. Both links
       search for sync and wait for an SOFi3. Macro contents are kept
   * - video link restart
     - ``u_vrx``, both sides of ``u_vbuf``, its crossings, ``u_vmon``
     - video frames count as absent. The root gates close, and the display
       drops lock and shows 0. The link takes lines again from its next
       SOFi3
   * - symbology link restart
     - ``u_srx``, both sides of ``u_sbuf`` and ``u_regq``, their crossings,
       ``u_smon``, and the pending list in ``u_regs``
     - the compositor uses coverage 0 with an alarm in each frame. The link
       takes lines and records again from its next SOFi3
   * - link clock absent
     - as for a restart of that link, from 32 core cycles without an edge
       until the clock runs again
     - as for a restart of that link

A link reset is released in order. Its core side is held through a core-side
synchronizer until the core has seen the link side in reset, and then both are
released together. The restart bits act once and are not stored. A restart
therefore cannot keep its link in reset.

A port never takes a transfer while the logic it feeds is held in reset. A
buffer write side takes no line while its read side is in reset, the register
FIFO takes no record while either side is in reset, and the window takes no
write while the compositor is in reset. A line whose transfer overlaps a link
reset is lost, and the first group after the release starts a new search for
sync.

Video returning
---------------

Symbology lines are released only when a video line is composed. While video
is absent and symbology runs, the compositor's clock is gated, so the symbology
buffer fills with four lines and then drops further lines with an alarm. When
video returns, the compositor discards every symbology line that lies before
the video line being composed or more than three lines after it. No accepted
skew puts a line that far ahead, so the stale lines go at the first composed
line and the new ones pair normally from then on.

Size
----

The estimate was about 31,000 cells with the window at 32 lines, and 16 to 32
lines were accepted. The first synthesis of the full RTL at 32 lines gave
30,382 cells (28,122 without buffers and ties), 5,047 flops, 3 clock gates
and 476,370 um2 at the slow corner. The count lies on the estimate, so the
planned size stands. We keep ``WINDOW_LINES`` at 32: after placement the
window read stage has 1.00 ns of slack with the capture flops within 31 um of
their DOUT pins (run r8), so the fallback to 256x64 macros, which would shrink
the vertical range to about six lines either side, is not needed.

The frozen RTL synthesizes to:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 29,578
   * - Without buffers and ties
     - 27,304
   * - Flip-flops
     - 5,049
   * - Clock gates
     - 10 (3 root gates, 6 in the register file, 1 in the register FIFO)
   * - Standard-cell area
     - 471,067 um2
   * - Macro area
     - 1,803,420 um2

RTL freeze and outline
----------------------

The RTL is frozen at commit 693da78, the last one that changes ``rtl/``. From
here an RTL change needs a reason from a report, a review or a failing test,
named in its commit.

After routing, on the layout built from that commit, the standard cells take
623,564 um2 without fillers (37,888 cells with scan flops, the clock trees
and the repair buffers) and the macros 1,803,420 um2, 2,426,984 um2 together.
A core that holds them at 53% measures 4,579,215 um2, or 2,140 um a side,
which with the 30 um ring margin and the 320 um of pad, bond pad and seal
ring band on each side is a die of 2,840 um. The pad ring needs 2,880 um,
because the west and north edges carry 28 pads of 80 um between corners of
180 um. The outline is therefore fixed at the pad-limited 2,880 x 2,880 um,
with a core of 2179.20 x 2177.28 um. The cells and macros fill 50.3% of it
after placement and 51.2% after routing.

ECO: border level
-----------------

The border level of the ECO design (Manapouri-CMP interface, ECO design:
border level) is added to the frozen layout as an ECO, with a sign-off
configuration of its own. The following stays as frozen:

* the outline of 2,880 x 2,880 um with its core, the 96 pads and their
  places, and the 12 macros with their places and orientations
* the coordinate-to-pad latency of exactly 8 core cycles (9 register stages
  counting the issue register), so the raster outputs keep their delay
* the netlist, of which at most 3% of the instances may change. They are
  counted against the frozen routed netlist without fill, decap and tap
  cells, and every instance added, removed, resized or reconnected counts

The kit has no tap cells, and the whole sign-off run of the frozen layout
counted 37,888 standard cells without fill and decap cells (run r14), so the
budget is about 1,130 instances. The final count is taken on the two
netlists.

The change touches seven units and the wiring of ``cmp_core`` between them.
No stage is added, and the outside flag takes the same eight cycles as its
pixel:

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``u_regs``
     - ``BORDER_LEVEL``, 8 bits in the group of the raster and level
       registers, replayed at display line 768 like the others (Register
       updates)
   * - ``u_timing``
     - display line, display enable and lock to the fetch with each
       coordinate, and the frame-end check at the start of line ``V_ACTIVE``, one flop and a
       comparison of the composed line number
   * - ``u_comp``
     - short-line event, a comparison of the line's word count with
       ``H_ACTIVE``
   * - ``u_fetch``
     - the display line, both active sizes and the level as new inputs, the
       outside test of each neighbour beside the address and read stages
       (cycles 0 to 2 of the Latency table), the level in place of the
       outside neighbours in the crossbar stage (cycle 3), and the pixel's
       flag carried through cycles 4 and 5
   * - ``u_curve``
     - the flag carried through cycles 6 and 7
   * - ``u_out``
     - the flag in the output register stage (cycle 8), counted only with
       ``disp_de``
   * - ``u_status``
     - the three new alarm causes

The crossbar and interpolator sit in the spine, beside the spare cells. The
short-line and frame-end events need a few tens of cells, and the larger part
of the change is the four neighbour tests with their 12-bit comparisons, the
8-bit multiplexers of the four neighbours and the flag's pipeline. The count
on the two netlists decides whether it fits the budget.

Content that the source left stale inside the active raster raises the alarm
but keeps its window value. Bordering it too would need a tag for each of the
32 window slots with its line number and length, about 18 bits, and two
32-way multiplexers to read the tags of both neighbour lines. That is some 576
flops and 1,100 multiplexer cells, more than the whole budget.

Frozen runs under the ECO design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every frozen run except idle changes under the ECO design, because the maps of
all of them read lines before line 0 or after the last line of the frame:

* reset, vlink_restart, slink_restart, slink_clock_stop, link_absence,
  link_errors and relock read from 2 lines above to 2.5 lines below the
  display line, so the first two lines read lines before 0 and the last three
  read lines after 31
* skew_lead, skew_lag and workload read from 14 lines above to 14.9 lines
  below, past both ends of the frame
* registers reads line 32 with its cubic term in ``v`` and its later ``v``
  offset, and column 64 with its later ``u`` offset

Those pixels take the border level where the frozen design shows lines of the
previous frame or lines 32 back, and the alarm is high in every frame whose
alarm the model decides (87 of the 92 frames), which hides the causes that the
runs were written for. The relock run also
raises the frame-end cause in its frame without the last line and in the one
with line 0 only. idle never locks and is unchanged. The model writes the ECO
design's expected outputs for all twelve stimuli to ``tests/cases/eco/``, and
the ECO's sign-off plays every one of them as well as the eight border runs.
