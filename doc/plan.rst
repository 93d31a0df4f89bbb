Manapouri-CMP plan
==================

Manapouri-CMP overlays symbology on sensor video for a 1024 x 768, 60 Hz
projector. Video and two coverage planes of symbology arrive on separate
ARINC 818 links. The chip mixes the planes into the video, resamples the
mixed picture through a window of ``WINDOW_LINES`` (32) lines along a bicubic
map, and sends 10-bit video to the projector at a steady pixel every second
core cycle. It is built flat in IHP SG13G2, with 12
SRAM macros inside a ring of 96 pads. The pins, registers and arithmetic are
specified in the Manapouri-CMP interface. This plan describes the structure
behind them and derives the sizes and margins that the structure has to meet.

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
   * - ``u_vbuf``
     - ``elastic_buf``
     - link clock, ``clk_comp``
     - four line slots in two 512x32 two-port macros, with a tag per slot for
       line number, length and frame-start flag, released in order
   * - ``u_sbuf``
     - ``symbology_buf``
     - link clock, ``clk_comp``
     - four line slots in two 512x32 two-port macros, any of which can be
       released, with a tag per slot for line number, length, container
       count, age, expiry and the order in which the slots were taken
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
     - two pending lists of 32 records, replay at the update point, active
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
Line counts, the symbology container count and FIFO pointers cross in Gray
code, events and the symbology buffer's slot handshakes cross as toggles, the
symbology slots' age and expiry flags cross as levels that rise once while a
slot holds a line, and each crossing ends in a synchronizer cell.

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

A slot is taken once the header of a line frame is in and is freed when the
composition of the video line with the same number ends (Manapouri-CMP
interface, Line buffers). The time is counted from the start of the line frame,
which adds the SOF and the six header words and errs on the safe side. A video
line therefore holds its slot for at most ``w + D + c`` = 0.48 + 0.75 + 0.11 =
1.34 lines, and the video buffer uses at most two of its four slots.

A symbology line that leads its video line by ``L`` lines holds its slot for
``L + w + D + c``. Four slots hold all lines in flight as long as this stays
within four lines::

   L <= 4 - 0.48 - 0.75 - 0.11 = 2.66 lines

A symbology line that lags by ``G`` lines must be complete when the video line
starts its composition, ``D`` after the video line ended::

   G <= D = 0.75 line

The design accepts a lead of up to 2 lines and a lag of up to 0.5 line. That
keeps 0.66 line (13.8 us) for jitter on the lead side, and 0.25 line (5.2 us)
on the lag side for jitter and the few core cycles that the line count takes
to cross. A larger ``D`` would move margin from the lead side to the lag side.
``D`` does not enter the window margins below, because the lock event is
itself the start of a composition.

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
a full line. At a distance of 16 the check also holds the fill margin, which
is used up well before ``e`` reaches a full line.

That margin is counted in core cycles from the composition start of a line of
``g`` groups of four words (64 for a full line). The words are issued in the
``4g`` cycles after the start, the buffer read, capture and the two blend
stages take 4 more, and the two window writes of the last group take up to 4
more, because a read takes every second cycle of the port. Line ``y + 16`` is
first read at pixel 0 of display line ``y + 1``, whose address reaches the
macros on the third edge after that line starts. The last write has to land
on an earlier edge::

   line time, 2 x H_TOTAL                          2400 core cycles
   - word issue, 4 x 64 words                       256
   - buffer read, capture and blend                   4
   - two window writes of the last group              4
   + line start to the edge before the first read     2
   = latest composition start in display line y    2138 (0.89 line)

A composition at a distance of 16 must therefore start at least ``4g + 6``
core cycles before the next display line starts, 262 for a full line. The
check takes the line length from ``H_ACTIVE``, so ``g`` is ``H_ACTIVE``/16
and ``4g + 6`` cycles are ``H_ACTIVE``/8 + 3 pixels. It accepts a start at
distance 16 only while the pixel counter is below
``H_TOTAL - H_ACTIVE/8 - 3``, 1,069 at the reset raster, whose first cycle
is cycle 2138 above.

Lines 0 to 15 are composed in vertical blanking and are held to the same
limit on their own display line, while display line 0 first reads them at
``S``. For lines 0 to 14 that read comes a line or more after the limit. For
line 15 the trim can bring ``S`` up to 128 pixels before the end of the
raster's last line, so a line 15 that starts between 0.89 line and one line
late against the lock event can pass the check with its fill margin short by
up to 128 pixels. The stretch only adds margin.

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
     - 1
     - 1
     - 27
   * - North
     - 21
     - 2
     - 2
     - 1
     - 1
     - 27
   * - East
     - 14
     - 2
     - 2
     - 3
     - 3
     - 24
   * - South
     - 12
     - 2
     - 2
     - 1
     - 1
     - 18

Every edge has core and I/O supply pads, and no edge carries more than the
27 pads that fit between the corners of the die (see Die and core). Each kind
of supply is spread evenly along its edge on its own. A link clock pad is
placed among its data pads at the centre of its edge, and ``core_clk`` is
centred on the south edge. The ``disp_clk`` pad is the same 16 mA cell as the
data, so the pad delays of clock and data track each other.

The I/O supply pairs are set by the current that the output drivers draw when
they switch together. The 13 display outputs other than ``disp_clk`` change
on the same rising core edge, and ``disp_clk`` half a core cycle later. At the
fast corner (3.6 V on the I/O supply) a ``sg13g2_IOPadOut16mA`` takes its
10 pF from 10% to 90% in 1.73 ns, which is an edge current of about::

   10 pF x 0.8 x 3.6 V / 1.73 ns = 16.6 mA an output

.. list-table::
   :header-rows: 1

   * - Edge
     - Outputs
     - Switching together
     - I/O pairs
     - Outputs a pair
     - Edge current a pad
   * - East
     - 14 of 16 mA, 10 pF
     - 13
     - 3
     - 4.7
     - 72 mA
   * - South
     - 6 of 4 mA, 5 pF
     - 6
     - 1
     - 6
     - 26 mA
   * - West, North
     - none
     -
     - 1
     -
     - input receivers only

A 4 mA pad into 5 pF takes 3.28 ns at the fast corner, about 4.4 mA. A pair
is held to five 16 mA outputs at most. With two pairs the east edge had seven
(108 mA a pad), so it takes the I/O supply pads that the west and north edges
give up, and has three pairs. The inputs of the link edges need only one pair
each, since their receivers draw no load current from the I/O supply.

Floorplan
---------

Die and core
~~~~~~~~~~~~

The die is square and set by the core. The routed layout of the frozen RTL
holds 0.624 mm2 of standard cells and 1.803 mm2 of macros (see RTL freeze and
outline), and the core is sized to hold them at the starting utilization of
53%. Around the core a 30 um band holds the core supply ring, and outside it
each side has a 320 um band of pad cells (180 um), bond pads (70 um) and the
seal ring with its spacing (70 um)::

   cells and macros  0.624 + 1.803                = 2.427 mm2
   core at 53%       2.427 / 0.53                 = 4.579 mm2, 2140 um a side
   die               2140 + 2 x 30 + 2 x 320      = 2840 um square (8.07 mm2)
   between corners   2840 - 2 x (70 + 70 + 180)   = 2200 um
   pads an edge      2200 / 80                    = 27 at most

The pads then fit with 1 to 2 um between neighbours on the west and north
edges, which carry 27 each. Once its edges are snapped to the site and row
grid the core is 2139.36 x 2135.70 um (4.569 mm2).

Macro and cell area
~~~~~~~~~~~~~~~~~~~

::

   window      8 x 784.48 x 191.34    = 1.201 mm2
   buffers     4 x 685.49 x 219.77    = 0.603 mm2
   macros                             = 1.803 mm2 (39.5% of the core)
   at 53%      0.53 x 4.569           = 2.422 mm2 of macros and cells
   cells       2.422 - 1.803          = 0.618 mm2

Utilization is counted as cell and macro area over core area. The 0.618 mm2
allow an average of 16.3 um2 a cell at the 37,888 cells of the routed layout.
The outline is fixed by this area. Cells added after the freeze raise the
utilization above 53% and do not move the die.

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
The window's east edge is kept 180 um from the core edge for the output
stage, and the rest of the core width goes to the video receiver on the west.
The video buffer stands 60 um above the window's west end, and the symbology
buffer pair is centred below a 100 um band along the north edge of the core.
Heights are given from the core's south edge, to the top of the video buffer
and to the foot of the symbology buffer::

   west band     2139.4 - 1719.0 - 180.3             = 240 um (220 um past the halo)
   video buffer  1038.1 + 60 + 219.8 + 100 + 219.8   = 1638 um, 1641 um on the row grid
   symbology     2135.7 - 100 - 219.8                = 1816 um, 1814 um on the row grid
   between them  1814 - 1641                         = 173 um (133 um past the halos)

The 40 um taken off the core width comes out of the west band (280 um before),
and the 40 um taken off its height out of the room between the two buffers
(215 um before). The macros are placed as follows (lower left corner, die
coordinates in um):

.. list-table::
   :header-rows: 1

   * - Macros
     - x
     - y
     - Orientation
   * - window bank 0 and 1, macro 0
     - 590.40
     - 351.54, 657.72
     - MX, R0
   * - window bank 0 and 1, macro 1
     - 590.40
     - 892.08, 1198.26
     - MX, R0
   * - window bank 2 and 3, macro 0
     - 1524.96
     - 351.54, 657.72
     - MX, R0
   * - window bank 2 and 3, macro 1
     - 1524.96
     - 892.08, 1198.26
     - MX, R0
   * - video buffer, macro 0 and 1
     - 590.40
     - 1451.52, 1772.82
     - MX, R0
   * - symbology buffer, macro 0 and 1
     - 704.16, 1449.60
     - 2165.94
     - R0

The video receiver's capture flops sit in the west band beside the
``vlink_data`` pads (y 321 to 2519 um), and those of the symbology receiver in
the north band beside the ``slink_data`` pads.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - window channels
     - read capture flops under the ``DOUT`` pins, lane selects, two of the
       four spare groups (second channel)
   * - spine
     - bank-to-neighbour crossbar and interpolator, two spare groups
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

Spare cells
~~~~~~~~~~~

One late change to the fetch unit is known. A coordinate whose source line is
not held in the 32-line window, or whose column lies outside ``H_ACTIVE``,
must give a programmed border level instead of stale lines and raise
``stat_alarm`` for that frame. The level is a 10-bit register written at line
768 like the others. A set of spare gates beside the fetch unit is sized from
a rough count of that change:

.. list-table::
   :header-rows: 1

   * - Part
     - Gates
     - Flops
   * - source line against the held lines: 10-bit difference to the display
       line and a test for -14 to +15
     - 33
     -
   * - column against ``H_ACTIVE`` (11 bits) and the sign of ``u``
     - 22
     -
   * - out-of-window flag, its OR and its pipeline to the output stage
     - 2
     - 7
   * - 10-bit border multiplexer at the output stage
     - 10
     -
   * - border level register with its address decode and write enable
     - 14
     - 10
   * - alarm OR into the frame's alarm events
     - 2
     -
   * - total
     - 83
     - 17

The spare set holds 124 gates, 1.5 times the count, in four groups of 31:
four each of ``nand2``, ``nor2``, ``xor2``, ``xnor2`` and ``mux2``, three each
of ``inv``, ``a21oi`` and ``o21ai``, one ``nand3`` and one ``buf_2`` (all
drive strength 1 but the buffer). The groups are created after global
placement at the centres of the fetch unit's movable registers, taken in four
bands along y, and legalized with the rest. Every input is tied low through
a tie cell of its group (eight inputs a tie cell, 36 tie cells in all), and
spares and tie cells are kept from repair. Together they take 1,604 um2.

The set has no spare flops for now. A spare flop must be left free of
dont_touch, because the tree builder stops on a kept flop. A trial with five
more in each group (20 flops with D and clock tied low) passed the stage
checks and the proof of the placed netlist, but its routed layout missed hold
by 0.055 ns at two window write-data pins, which the flops are not on, and
this was not traced (run r15). The 17 flops of the change therefore need new
cells placed by an ECO, and only the gates can come from the spares.

Power grid
----------

A ring of TopMetal1 and TopMetal2 runs round the core and connects to the
supply rails in the pads. Across the core, vertical TopMetal1 straps and
horizontal TopMetal2 straps form the upper grid, and Metal5 straps carry it
down to the Metal1 cell rails. Each macro gets a Metal5 grid across its Metal4
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). Signal routing uses Metal1 to
Metal5.

The static IR drop is limited to 3% on each rail, VDD and VSS counted
separately, with the pads as the sources. At 1.2 V that is 36 mV a rail. The
grid is designed to spend about a third of it each in the TopMetal grid with
its ring, in the Metal5 straps with their via stacks, and in the Metal1 rails.

Clock structure
---------------

Three root gates (``sg13g2_slgcp_1`` with test enable) sit at the root of the
core tree and open only while video frames are present:

* ``clk_window`` for the window, the fetch unit and the intensity curve
* ``clk_comp`` for the compositor and the read sides of both buffers
* ``clk_coord`` for the coordinate engine

The register file's storage sits behind seven gates of its own, which open on a
write to their group: each pending list (on a FIFO pop while it takes a
frame's records), the replay registers,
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
twelve macro clock pins. It is budgeted as follows:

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

The project's clock tree check and sign-off's port skew count different pins
and measure them differently:

.. list-table::
   :header-rows: 1

   * - Figure
     - Pins
     - Measured
     - r14
     - r15
   * - clock tree check
     - every rising-edge flop on ``core_clk`` and the 12 macro clock pins
       (4,139 pins), the divider flop apart
     - latest less earliest, from the input of the ``core_clk`` pad
     - 0.423 ns
     - 0.388 ns
   * - sign-off port skew
     - the 18 registers on port paths in func: 13 display output registers,
       4 status registers and the falling-edge divider of ``disp_clk``
     - largest distance of one of their clock arrivals from the mean arrival
       of every ``core_clk`` sink
     - 0.287 ns
     - 0.167 ns

The 17 rising-edge port registers are among the check's pins, and on the r15
layout they spread over 0.159 ns in the check's own timing (2.163 to
2.322 ns). The extremes of the check are pins that sign-off does not count,
the buffer and window macro clock pins at the early end (2.056 ns at
``u_sbuf.u_mem1``) and the fetch unit's capture flops at the late end
(2.445 ns). Sign-off's figure is set by the divider, which the check leaves
out: at r15 sign-off puts it at 2.684 ns against a mean of 2.516 ns at the
slow corner. Neither
figure bounds the other, and each is held to its own limit (0.6 ns of spread,
0.5 ns from the mean).

Idle power
~~~~~~~~~~

The specification limits standard-cell power in idle (links idle, no video) to
15% of the power at full load. Both figures come from the routed netlist with
its extracted wires at the typical corner, with the activity of a gate-level
run of the chip, and both leave out the macros and the pads. The two states
are defined below, and neither definition is changed to meet the limit.

Full load is the chip doing all of its work at the production settings:

* the reset raster, 1024 x 768 active pixels in 1200 x 800, so a line takes
  2,400 core cycles (20.83 us) and a frame 16.67 ms (60 Hz);
* both links at the production line rate. A line of 256 payload words travels
  in a line frame of 265 words or 530 groups (9.97 us), so each link sends one
  line frame in every line time, 768 in every 800 line times, and Idle words
  in the other 52% of the line time;
* video of random bytes, and coverage that is non-zero in about 45% of the
  pixels on plane 1 and 35% on plane 2, at random values, with both plane
  levels set;
* the window and the coordinate engine running a warp map that bends both
  coordinates (the map of the workload run, which reads from 14 lines above
  to 14 lines below the display line and crosses the column 511/512
  boundary), and a gamma curve in the intensity curve;
* measured over display lines 32 to 39 of the first locked frame, eight whole
  lines or 19,200 core cycles (166.7 us). In these lines every unit runs at
  its steady rate: the compositor composes lines 48 to 55, the links deliver
  the lines just after them, and the fetch unit reads lines 18 to 54.

This is the power of the active part of a frame. A whole frame averages a
little less, because the fetch unit reads nothing in vertical blanking and
the links and the compositor rest for 32 of every 800 line times.

Idle at production settings is the chip waiting for video after a run at
full load:

* both links send only Idle words, with their clocks running at 53.125 MHz
  and in code-group sync, after the full-load lines have stopped. The
  registers keep the production settings, and every unit keeps the state that
  the last frame left;
* measured once the link monitors and the lock have settled. A link clock
  counts as lost after 32 core cycles without an edge, sync takes a comma and
  three aligned K28.5 groups and then a two-flop synchronizer, and video
  frames count as absent ``V_TOTAL`` + 16 = 816 lines (17.0 ms) after the
  last SOFi3. Absence closes the three root gates and ends lock, and the
  display then runs freely;
* measured over display lines 4 to 11 of the first display frame that starts
  after the presence timeout, the longest of these constants. That is eight
  whole lines or 19,200 core cycles, which begin about 824 lines (17.2 ms)
  after the last SOFi3.

Idle straight after a chip reset is a different state and is not used. The
coordinate engine has then evaluated no line, so its step registers hold 0,
and the next-state logic that the ungated pixel strobe keeps switching
switches less. In run W1 it measured 0.52 mW below idle after video.

In idle the three root gates are closed. What remains is the ungated core
logic with its part of the tree, the two receivers decoding Idle words, and
leakage. A receiver flop clocked at 53.125 MHz costs about 0.46 of the clock
power of a core flop, and receivers that hold a fifth of all flops would take
about 9% by themselves. The budget allows 8% for the receivers, 5% for the
ungated core logic and tree, and 2% for leakage.

Run r14 measured 6.19 mW in idle against 22.30 mW of workload, or 27.8%. That
layout was rebuilt from the frozen RTL and its idle power taken apart cell by
cell (typical corner, extracted wires). The rebuild gave the same clock tree
figures and the same 6.189 mW. Its main findings:

* Nearly all the power of an idle flop is clock pin power. A flop on the
  ungated core clock takes 5.0 uW, and a link flop 2.3 uW. The 215 ungated
  core flops take about 1.1 mW, and the 660 link flops about 1.7 mW.
* The ungated part of the core_clk tree has 135 buffers and takes 1.39 mW.
  Its flops sit 13 or 14 buffers below the pad, as deep as the gated flops
  behind their gates, and 55 of its buffers (0.44 mW) are single-fanout
  strings. Flops near the pads take long branches of their own. The output
  stage lies along the east edge, the status flops at the south pads and the
  video monitor at the west edge, 1.3 mm from the other ungated units.
* Synthesis flattens the logic, so the 1.0 mW of top-level cells in r14
  holds all combinational logic. Traced to the registers it feeds, 0.37 mW
  of it is the fanout of ``pixel_step`` and ``line_load`` to the enables of
  the coordinate engine's 608 registers. These strobes follow the
  free-running raster while the engine's clock is gated. The two CRC trees
  take 0.12 mW, because the bytes of every Idle word pass through them, and
  the enable logic of the pixel-rate registers 0.07 mW. Comma search,
  alignment and decoding take about 0.25 mW.
* Hold cells take 0.025 mW in idle, 0.016 mW of it on the 40 link data
  inputs. Repair buffers take 0.41 mW, 0.23 mW of it in the coordinate
  engine's strobe fanout.

The gating below also takes about 1.0 mW from the workload, mostly through
the frame gates between line frames, so full load falls to about 21.3 mW and
the limit to 3.195 mW. A production raster does not restore it. Every raster
at 57.6 MHz and 60 Hz has the same pixel and line-frame work per second, and
only the small line-rate work grows. The plan therefore aims for idle at
3.0 mW or less, with idle and full load measured on the same changed netlist.

Clock gating
~~~~~~~~~~~~

The frozen RTL has the clock structure described above, and this section plans
its change. The remaining gap is closed in three steps. Each link gets a clock
gate for the part of its receiver that only works inside a frame, together
with the write side of its buffer. The ungated core_clk logic is split by how
often it really changes, with a gate for each group that changes rarely or at
the pixel rate, and every core_clk branch, the always-on one included, starts
from a gate at the clock root. Two groups of strobes and bytes that toggle
gated logic in idle are held still. Gated registers keep their own update
conditions, so an extra edge of a gated clock changes nothing, and every new
gate is a ``clock_gate`` with ``scan_en`` on its test enable.

Link frame gates
^^^^^^^^^^^^^^^^

Each receiver gets a gate ``u_frame_gate`` on its link clock, whose output
``frame_clk`` clocks the following registers. They only change inside a
frame, or one edge after it:

* In ``link_rx``, ``crc``, ``word_count``, ``held_word``, ``sequence_ok``,
  ``line_number``, ``line_open``, ``frame_lines``, ``frame_records``,
  ``record_ok``, ``record_address``, the line stream (``line_begin``,
  ``line_frame_start``, ``word_valid``, ``line_commit``, ``line_abort``) and
  the record stream (``record_valid``, ``record_kind``).
* In ``elastic_buf``, the write side and the slot tags (``write_count``,
  ``write_gray``, ``write_active``, ``write_length``, ``overflow_toggle``,
  ``tag_frame_start``, ``tag_line``, ``tag_length``) and the ``A_CLK`` pins of
  both macros.

That is 93 flops in ``u_vrx`` and 92 in ``u_vbuf`` on the video link, and 104
in ``u_srx`` and 88 in ``u_sbuf`` on the symbology link, with two macro pins
each. The capture, comma search and alignment flops, the sync state, the
decoded group, the word assembly (``word_half``, ``half_ordered``,
``half_bytes``), ``frame_state``, ``sofi3_seen``, ``start_pending``, the
status toggles and the read-count synchronizers of the buffer stay on the
free-running link clock, because they act on Idle words, on errors between
frames and on loss of sync. The write side of the register FIFO stays on it as
well. Its entries already have a gate of their own.

The gate's enable is one flop, ``frame_clock``, on the free-running clock. Its
next value is the OR of four terms:

* ``sof_ahead`` is high when the decoders present a group with K28.5 in
  character 0 and D21.5 in character 1, without a code or disparity error,
  that will be passed on (in sync, or the group that completes acquisition).
  That is the first half of an SOF, or of an EOF of the D21.5 form.
* ``sof_start`` is high when the passed-on group in ``group_bytes`` is such a
  first half (``start_group`` with ``group_bytes[7:0]`` equal to ``8'hB5``).
* ``ordered_done & is_sof`` is high when the SOF is complete.
* ``in_frame`` is high while ``frame_state`` is active.

``frame_clock`` is set by reset, so the gate is open while its link is in
reset and for the first edge after the release, as the register file's gates
are. The ICG's latch takes the flop's value while the clock is low, so a
value that the flop takes at edge n opens or closes edge n+1.

The first gated stage is the frame parser, which presets ``crc`` and
``word_count`` at the edge that completes the SOF. Number the link edges so
that the SOF's first group is at the decoder outputs in the cycle that ends
at edge A. The parser sees it in ``group_bytes`` in the cycle that ends at
A+1, and the SOF is complete in the cycle that ends at A+2:

.. list-table::
   :header-rows: 1

   * - Edge
     - At the decoders before the edge
     - In ``group_bytes`` before the edge
     - ``frame_clock`` after the edge
     - Gated edge
   * - A
     - SOF group 1
     - last group of the Idle word or EOF before it
     - 1 (``sof_ahead``)
     - no
   * - A+1
     - SOF group 2
     - SOF group 1
     - 1 (``sof_start``)
     - yes, nothing changes
   * - A+2
     - word 0, group 1
     - SOF group 2
     - 1 (SOF complete)
     - yes, ``crc`` and ``word_count`` preset, frame kind stored
   * - A+3 to X
     - frame words
     - frame words
     - 1 (``in_frame``)
     - yes
   * - X
     - next groups
     - EOF group 2, or the group that drops the frame
     - 1 (``in_frame`` before the edge)
     - yes, ``line_commit``, ``line_abort`` and ``record_valid`` registered
   * - X+1
     -
     -
     - 0
     - yes, the buffer's write side and the register FIFO take the pulses,
       which clear
   * - X+2
     -
     -
     - 0
     - no

The SOF is first seen two edges before the first gated stage needs it, and
the gate needs one, so it opens one edge early. The enable comes from the same
decoded group as the parser's input, so the alignment offset delays both alike.
The raw group holding the first bit of the K28.5 is captured at edge A-3 at
every offset. At offset 0 it holds the whole aligned group. At offsets 1 to 19
the group ends in the next raw group, captured at A-2. In the cycle after A-2
the capture register holds that later raw group and ``group_previous`` holds
the one captured at A-3, and in the cycle that ends at A the two have moved on
to ``group_previous`` and ``group_oldest``, where the decoders take them. Word
phase does not enter either, because a group with K28.5 in character 0 always
starts a word. These are the cases that do touch the
opening:

* An SOF whose K28.5 is the third comma of acquisition is passed on by
  ``acquire_done``, which ``sof_ahead`` includes.
* An SOF right after an EOF keeps the gate open, since ``sof_ahead`` and
  ``sof_start`` follow the frame's last ``in_frame`` cycle directly.
* With one Idle word between EOF and SOF the gate is closed for exactly one
  edge (X+2) and opens at X+3, which is A+1 of the new frame.

The gate closes at X+2 after every kind of frame end:

* A good or bad EOF ends the frame at X.
* An error drops the frame at X. A code or disparity error or a stray K
  character in a frame drops it, and so do an SOF or an Idle inside a frame,
  a bad header sequence count and a payload past 256 words. In the skip state
  that follows, no gated register changes, so the gate stays closed. An error
  between frames changes only ``error_toggle``, which is free-running.
* A loss of sync in a frame reaches the parser as a faulted group with
  ``group_lost`` and drops the frame in the same way. Out of sync nothing is
  passed on, except the group that completes acquisition, so the gate stays
  closed. Until the next SOFi3 the parser still runs line frames with the
  gate open and sends no line.
* A frame that never ends. A line frame is dropped when its payload passes
  256 words. A container-header frame keeps extracting records for as long
  as data words arrive, and the gate stays open while the gated logic works.
  Its first Idle, SOF or error ends it, and a stopped link clock resets the
  link.
* A link reset clears every flop asynchronously, gated or not, and sets
  ``frame_clock``. The gate is then open until the first edge after the
  release, whether it was open or closed when the reset came. A line in
  progress is lost, as the specification requires.
* In scan shift ``scan_en`` opens the gate on its test enable. In
  ``test_mode`` with ``scan_en`` low the gate follows ``frame_clock`` as loaded
  by the chain, and ``rst_n`` low opens it through the reset value.

The bytes into ``crc32_step`` are ANDed with ``frame_clock``, so the CRC tree
no longer follows the Idle words. The CRC register loads only while
``frame_clock`` is high, so nothing else changes. The 16 AND gates are
instances of a small isolation wrapper at the output of ``group_bytes``, kept
through synthesis (dont_touch). Left as plain logic, the AND could be moved
behind the XOR trees to their outputs, where it would save nothing.

Core clock branches
^^^^^^^^^^^^^^^^^^^

Every core_clk branch starts from a gate at the clock root, at the south end
of the spine, as the three root gates do now. The five new gates are placed in
the clock and reset unit beside them. The always-on gate is an ordinary gate
with its enable tied high. Its only job is to give the always-on flops a
branch that starts with the same cell and delay as the others, so the tree
builder balances the branches at their gates and not at the leaves.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Registers behind it
     - Flops
   * - ``u_window_gate``, ``u_comp_gate``, ``u_coord_gate``
     - ``video_present``, held after it falls for 9 edges (window) and 2
       edges (coordinates), so that the pixels already issued reach the pads
     - window, fetch unit and curve, compositor and buffer read sides,
       coordinate engine
     - 1,851 and 12 macro pins
   * - ``u_pixel_gate``
     - ``pixel_phase`` or the reset hold
     - ``h``, ``v``, ``lock_state``, ``waiting``, ``wait_count``,
       ``early_de``, ``early_hsync``, ``early_vsync`` and ``locked`` of
       ``u_timing``, the three-stage delays and the pad registers of
       ``u_out``
     - 58
   * - ``u_timer_gate``
     - ``frame_mark``, or ``start_timer`` not 0, or ``~advance`` with ``h``
       equal to ``H_ACTIVE``, or the reset hold
     - ``start_timer``, ``eval_line``
     - 25
   * - ``u_vmon_gate``, ``u_smon_gate``
     - ``sof_seen`` or ``line_start`` of its monitor, or the reset hold
     - ``lines_without_sof``, ``frames_present``
     - 12 each
   * - ``u_always_gate``
     - tied high
     - everything else on core_clk, and the gates below
     - about 80
   * - ``u_regq.u_read_gate``, below the always-on gate
     - ``rd_valid``, or a read-side reset hold
     - ``read_pointer``, ``read_gray``
     - 8
   * - ``u_regs.u_control_gate``, below the always-on gate
     - ``fifo_valid``, ``replaying``, ``apply`` with ``list_sealed``,
       ``slink_hold``, ``write_valid``, ``alarm_event``, either restart
       bit, or the register file's reset hold
     - ``list_count``, ``list_sealed``, ``list_overflow``, ``fill_list``,
       ``older_list``, ``replay_list``, ``replaying``, ``replay_index``,
       ``alarm_event``, ``write_valid``, the restart bits
     - 28
   * - seven register file gates, below the always-on gate
     - unchanged
     - register groups and the two pending lists
     - 3,053

Of the timing generator only ``h``, ``v``, the lock and wait state and the
early raster bits change on the edges that end a cycle with ``pixel_phase``
high, and of the output stage the delays and pad registers. The pixel gate
opens only these edges, apart from the reset hold. Every other register of
both units changes on other edges as well. ``pixel_phase`` toggles every
cycle, the line strobes (``line_start``, ``frame_start``, ``line_load``,
``apply_registers``) and ``alarm_event`` are one-cycle pulses that clear on
the next edge, ``pixel_step``, ``eval_start`` and ``eval_line`` change on the
edges without ``advance``, and ``start_timer`` loads on ``frame_mark`` at any
edge. The falling-edge divider changes every cycle. In idle ``start_timer``
stays 0 and the timer gate opens once a line for ``eval_line``, and the
monitor gates open once a line.

The always-on gate keeps all synchronizers and reset synchronizers, the
activity and hold logic of the clock and reset unit, the monitors' edge
detectors and ``error_event``, the line strobes, ``pixel_phase``,
``pixel_step``, ``eval_start``, the status flops, the divider and the reset
hold of the register file. One reset hold flop on the always-on branch, set by the
core reset, serves the four new gates at the root.

The register file's list control takes a gate of its own below the always-on
gate. Its 18 registers change only while a FIFO entry waits, during a replay,
on ``apply`` with a sealed list, under ``slink_hold``, or on the edge after one
of its pulses (``write_valid``, ``alarm_event`` and the restart bits), which
clears it. The gate's enable is the OR of these conditions and the register
file's reset hold, which stays on the always-on branch, so that it is cleared
by a clock edge at power-up. In idle no entry arrives and the gate stays
closed. The monitors' registers also take
the link read resets, which ``rst_n`` asserts as well, so the hold covers
power-up. A link restart is a real edge of the reset net and needs no clock.

The always-on units (``u_timing``, ``u_vmon``, ``u_smon``, ``u_status`` and the
core-side flops of ``u_clk_rst``) are placed together in one region at the
north end of the spine, next to the register file, instead of following their
links and pads. The falling-edge divider joins them, because it heads a scan
chain and the placer would otherwise pull it to the scan input pad, 1.5 mm
from the region. The output stage stays along the east edge on the pixel
branch.

The register file's gates and the register FIFO's read gate are fixed at the
root, in the rows above the root gates, and not beside their registers. In the
north they drew the always-on branch over 500 um of the north end, which
runs in idle. At the root that run lies behind gates that stay closed in
idle.

On the branches that run in idle (the trunk up to the gates, the always-on and
pixel branches and the free-running link branches) the buffers are made
smaller once the tree is built. The tree builder drives even a gate pin beside
it with ``sg13g2_buf_16``, which takes 12 to 35 uW at the clock rate, so a
``sg13g2_buf_16`` becomes a ``sg13g2_buf_8``, and a leaf ``sg13g2_buf_8`` or
``sg13g2_buf_4`` becomes one size smaller again.

Two sets of strobes into gated logic are held still while that logic's clock
is off. ``pixel_step``, ``line_load`` and ``eval_start`` reach the coordinate
engine ANDed with the enable of its gate. The engine only sees an edge when
that enable was high in the cycle before it, so it reads the same values as
now. As for the CRC bytes, the three AND gates are
instances of the isolation wrapper, kept through synthesis, at the outputs of
the strobe flops. Left to synthesis, the enable would be folded into
each of the 608 enable cones, and ``pixel_step`` and ``line_load`` would go
on toggling all 608 loads. The idle run of the power check holds the outputs
of all 35 isolation gates (16 a link and 3 strobes) to no toggle.

Insertion and skew of the branches
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

All figures are at the slow corner from the input of the core_clk pad. Every
branch must put its sinks inside the same window of 1.95 to 2.50 ns, which
keeps skew to 0.55 ns (0.05 ns under the limit) and insertion 1.00 ns under
the limit. The pixel branch, which holds the display registers, keeps the
tighter window of 1.95 to 2.45 ns of design review row G5, as the divider
does. The window's upper edge was 2.45 ns at first. With the same settings
the tree builder put the latest always-on sink at 2.443, 2.455 and 2.467 ns
in three layouts of run g2, so 50 ps is allowed above it.

.. list-table::
   :header-rows: 1

   * - Branch
     - Gate clock pin (ns)
     - Sinks (ns)
     - r14 (ns)
   * - trunk from the pad to the gates at the root
     - at most 1.2
     -
     - 0.58 at the root gates
   * - window, compositor, coordinates
     - at most 1.2
     - 1.95 to 2.50
     - 2.025 to 2.448
   * - pixel, timer, monitors
     - at most 1.2
     - 1.95 to 2.45 (pixel), 1.95 to 2.50
     - 2.160 to 2.357, as ungated flops
   * - always-on
     - at most 0.65
     - 1.95 to 2.50
     - 2.160 to 2.357
   * - register file gates and the register FIFO read gate, at the root
     - at most 1.2
     - 1.95 to 2.50
     - 2.220 to 2.346

The gate pins of the short branches lie later than the always-on gate's,
because the tree builder balances a short branch with buffers in front of its
gate. Giving it that delay behind the gates instead was tried. In run g2 a
string of ``sg13g2_buf_1`` behind each gate before the tree was built (3 to 8
a gate, as much as the builder had put in front of it) was kept, but the
builder padded the trunk again, and every branch ended 0.35 ns later
(insertion 2.797 ns, skew 0.526 ns, gate pins still 0.58 to 0.88 ns). The
gate pins are therefore held at 1.2 ns, and the window of the sinks stays as
it is.

The always-on branch gets at most 45 clock buffers, with no single-fanout
string longer than four buffers below its gate (r14 had 135 and strings of up
to seven).

The falling-edge divider hangs on the always-on branch and is still reported
apart. On a leaf of that branch its falling edge lay 0.559 ns from the mean of
the 18 port registers at the slow corner, over the sign-off command's port
skew limit of 0.5 ns (run r16). On the layouts of release 1.1 the inverter in
front of it therefore took its clock from the net above its leaf buffer,
about 0.11 ns earlier, which left the port skew at 0.455 ns. On the shallower
tree of the fitted wires (record T3) that would put it before the window
opens, so it stays on its leaf, and the status registers, port registers on
the always-on branch, take two buffers each in front of their clock pins:
the port skew read 0.478 ns on the frozen layout and 0.496 ns on the ECO's.
Sign-off compares each port register with the mean arrival of every
``core_clk`` sink. With the second pending list the tree came later and
moved that mean, and the divider on its leaf read 0.60 ns from it (record
R21). The status registers take no buffers, and the large gated branches take
strings of buffers at their gates, which also bring their earliest sinks into
the window; since record R27 so do the replay gate's 31 flops and the
register FIFO read gate's 8, each of which began 3 ps before the window in
one layout of that record. Where the divider's inverter takes its clock, and
its cell, follow the tree of each layout: from its leaf through an ``sg13g2_inv_1`` the
divider lay at 1.957 ns rising-edge equivalent in record R23, and at 2.216 ns
on the layout of record R24, with the port skew at 0.594 ns. That layout
takes the inverter's clock from the net above its leaf through an
``sg13g2_inv_4``, which puts the divider at 2.005 ns and the port skew at
0.383 ns (trials of record R24). On the layout of record R25 that inverter put
the divider at 1.946 ns, before the window, and the layout takes the same net
through an ``sg13g2_inv_1``, which gave 2.037 ns and a port skew of 0.461 ns
in its trial. On the layouts of record R27 that put the divider at 1.938 to
1.961 ns, and an ``sg13g2_buf_1`` in front of the inverter made the port skew
0.524 ns behind an ``sg13g2_inv_1`` and 0.496 ns behind an ``sg13g2_inv_2``;
that layout takes the buffer and an ``sg13g2_inv_4``, which gave 1.999 ns and
a port skew of 0.455 ns in its trial. It is
counted
as rising-edge-equivalent insertion, its latency from the falling edge at the
pad input less the pad's extra delay for a falling edge,
so that it can be compared with the rising-edge sinks. In r14 that is
1.996 ns, and the 13 pad registers of the display outputs lie at 2.172 to
2.358 ns, 0.176 to 0.362 ns after it. The display output hold and setup
depend on this difference and not on either insertion alone. Bounds of 0.5 ns
on each, moving in opposite directions, would leave only 0.114 ns of the
1.114 ns output hold at slow, before OCV on the parts of the two clock paths
that are not shared. Both are therefore held inside the window of 1.95 to
2.45 ns, and the difference between each pad register and the divider is
held within 0.25 ns of r14's, that is -0.074 to 0.612 ns. Output hold and
setup of the display ports are checked again at slow and fast on the routed
layout.

On each link the free-running branch brings the clock to the 20 capture
flops at most 1.50 ns after the link clock's pad input (1.12 to 1.19 ns in
r14, see below). The limit is there to hold the delay cells that hold repair
puts on the link data inputs to about their number in r14. The symbology
link's free-running branch also carries the write side of the register FIFO,
415 sinks in all, and the tree builder balances the capture flops into it at
1.40 to 1.47 ns (run g2). Hold repair then puts 37 cells on the symbology
data inputs and 22 on the video ones, 59 in all, against 61 before run g2,
when the capture flops arrived at 1.20 ns. Each frame gate is placed beside its
clock pad by the placement script, as the root gates are beside the core_clk
pad, and its clock pin is budgeted at 0.65 ns from the pad input, as theirs
are. Below the pin the gate takes about 0.25 ns at slow and the tree to about
190 sinks three or four buffers of about 0.11 ns, so the gated sinks arrive
at about 1.35 ns at most. The free-running sinks that exchange data with them
(the word assembly, frame state and decoded group into the parser, the
parser's pulses and records into the buffer and FIFO write sides) arrive at
1.12 to 1.20 ns in r14. Every gated sink is held within 0.3 ns of the range
of the free-running sinks of its link, which keeps hold repair between the
two branches small. There is no insertion limit on the link clocks.

Cells that toggle in idle
^^^^^^^^^^^^^^^^^^^^^^^^^

The repair and hold cells that toggle in idle are mostly not on the link
inputs. The fanout buffers of the coordinate engine's strobes (0.23 mW) stop
with the strobe isolation above. Those of ``pixel_phase`` stay, because the
registers behind the pixel gate keep their pixel-phase condition, and the
budget keeps their 0.07 mW.

The 48 hold cells on the link data inputs take 0.016 mW. Hold repair put them
there because the capture flops' clock arrives 1.12 to 1.18 ns after the link
clock's pad input at slow, through six or seven buffers, while the data reach
the flops 0.21 ns after theirs. The budget under Link inputs lets the clock
path exceed the data path by 0.95 ns less the flop's hold time (0.24 ns at
slow), or 0.71 ns, and r14 exceeds that by about 0.25 ns. Moving the capture
flops to an earlier clock would only move these cells to the paths from the
capture flops into the comma search, which toggle just as often. The capture
flops stay on the free-running branch, and their clock is held within the
limit under Insertion and skew of the branches, so that repair needs about
as many cells as in r14. With the gated sinks gone that
branch becomes shallower, and a capture clock of 0.8 ns or less would make
the cells unnecessary at slow.

Clock tree check
^^^^^^^^^^^^^^^^

The clock tree check assigns every sink to its root, which is the nearest
gate on its clock path, or the pad where there is none. It must count and
hold:

* On core_clk, the rising-edge flops and macro clock pins behind each gate,
  against a table kept with the flow settings. Any sink with no gate on its
  path fails, because every branch now starts at a gate.
* The insertion window of each root, the clock pin of each gate and the
  buffers of the always-on branch, against the budgets above. Insertion and
  skew over all sinks are held to the limits as now.
* The divider's rising-edge-equivalent insertion, in the same window, and
  its difference to each pad register of the display outputs.
* On each link clock, the sinks behind the frame gate and on the
  free-running branch, the clock pin of the frame gate, the insertion of the
  20 capture flops and the window of the gated sinks against the
  free-running ones.

.. list-table:: Sinks per root
   :header-rows: 1

   * - Clock
     - Root
     - Sinks
   * - core_clk
     - window gate
     - 663 flops, 8 macro pins
   * - core_clk
     - compositor gate
     - 620 flops, 4 macro pins
   * - core_clk
     - coordinate gate
     - 608
   * - core_clk
     - pixel gate
     - 58
   * - core_clk
     - timer gate
     - 25
   * - core_clk
     - each monitor gate
     - 12
   * - core_clk
     - always-on gate
     - 95 flops, 8 gates, and the divider on the falling edge
   * - core_clk
     - register FIFO read gate
     - 8
   * - core_clk
     - register file list-control gate
     - 28
   * - core_clk
     - register file gates
     - 992, 992, 384, 384, 170, 100, 31
   * - vlink_clk
     - frame gate
     - 185 flops, 2 macro pins
   * - vlink_clk
     - pad
     - 132
   * - slink_clk
     - frame gate
     - 192 flops, 2 macro pins
   * - slink_clk
     - pad
     - 148, and the FIFO entry gate with 264

The compositor and always-on counts include the registers of rows F1 and F2.
The clock tree stage fixes every gate of the clock and reset unit at the root,
eight instead of three, the eight gates below the always-on gate in the rows
above them, and each frame gate beside its link clock pad.

Tests
^^^^^

The gates change no output, so every bench run guards them. The runs that
reach each case are:

.. list-table::
   :header-rows: 1

   * - Gate or change
     - Runs and checks
   * - frame gates
     - ``gate_start``, ``gate_phases``, ``gate_reset_late``, ``gate_reset``,
       ``link_errors``, ``vlink_restart``, ``slink_clock_stop``,
       ``registers``, the frame gate check, the gating check, the scan check
   * - pixel and always-on gates
     - every run (raster, output timing and pixels), ``reset``, the gating
       check
   * - timer gate
     - ``relock``, ``skew_lead``, every locked run, the gating check
   * - monitor gates
     - ``link_absence``, ``slink_restart``, ``idle``, the gating check
   * - register FIFO read gate
     - ``registers``, ``slink_restart``, ``slink_clock_stop``, the gating
       check
   * - register file list-control gate
     - ``registers``, ``slink_restart``, ``slink_clock_stop``, the gating
       check
   * - strobe and CRC isolation
     - every locked run, ``relock``, ``link_errors``, the idle run of the
       power check

The four new cases play in the twelve runs of the sign-off bench, which each
play a list of cases.
``gate_start`` sends each link's first SOFi3 right after the Idle words of
acquisition, so that its K28.5 completes sync, and sends frames back to back
and one Idle word apart. ``gate_phases`` forces a loss of sync before each
container and resumes the link at a new bit offset, so that the ten video and
ten symbology containers start at all 20 offsets, each completing
acquisition with its K28.5. ``gate_reset_late`` stops each link clock once in
the Idle gap after a line, with the gate closed, and once late in a line
frame, with the gate open, which resets the link. ``gate_reset`` makes the
same stops early in the line frame. There the video reset falls near the end of a
composition (design review P5).

The frame gate check (``make check-link-gate``) plays these streams and those
of ``link_errors``, ``vlink_restart`` and ``slink_clock_stop`` on the RTL,
with its probes placed around the gating check's run of the same case, so
that both checks read one simulation of each stream. On each link it
compares every edge of ``frame_clk`` with the enable above, computed from the
receiver's own signals, so that it finds a needed edge that is missing as well
as a gate that is open outside the enable. It also counts
the cases each stream was made for (SOFs that complete acquisition, SOFs
right after a frame end and one Idle word after it, offsets, resets with the
gate open and closed) and fails where a stream lost them. Because it checks the
gate against the planned enable, it cannot show that the enable covers
every edge that a register behind the gate needs.

The gating check covers every new gate. Two copies of the RTL run each
bench stream side by side, one as designed and one with the enables of all
new gates forced high, and after every edge of each source clock the check
compares every register behind a new gate in the two copies. On an edge that
a gate withholds, a register of the first copy then keeps its value while its
twin takes the next one, so a withheld edge that was needed shows up as a
difference on that edge. The macro pins behind the frame gates are checked
the same way through their write enables, which must be low on every edge
that the gate withholds. The check must be seen to fail on an enable that
closes one edge early.

The scan check shifts the routed netlist's chains with all three clocks in
phase. For the new gates it must hold that every flop behind a gate is a scan
flop on a chain, that its clock traces through the gate to its pad, so the
chain's domain segments are right, and that each gate's test enable comes
from the ``scan_en`` pad. A gate that follows its functional enable in shift
would pass only the bits that happen to find it open. The scan check traces
each gate's test enable back through buffers and inverter pairs to the
``scan_en`` pad, lists the flops behind each gate, and counts the gates of
each clock pad against the expected numbers. These are 16 on core_clk, 1 on vlink_clk
and 2 on slink_clk.

Idle power budget
^^^^^^^^^^^^^^^^^

Figures for the planned change are estimates from the r14 breakdown, at the
typical corner with extracted wires.

.. list-table::
   :header-rows: 1

   * - Part
     - r14 (mW)
     - Planned (mW)
     - Reason
   * - core_clk tree, always-on part and the branches to the gates
     - 1.390
     - 0.55
     - pixel branch at half rate, timer, monitor and FIFO read branches
       closed, no balance strings, always-on units in one region
   * - other top-level cells (logic, repair and hold cells)
     - 1.005
     - 0.52
     - coordinate strobes (0.37) and CRC bytes (0.12) held still
   * - link receivers
     - 1.207
     - 0.76
     - 197 flops behind the frame gates
   * - link clock trees
     - 0.817
     - 0.45
     - the gated subtrees, more than half of each tree's sinks, stop
   * - display timing and output
     - 0.468
     - 0.21
     - 58 flops at half rate, 25 behind the timer gate
   * - link sides of the buffers
     - 0.440
     - 0.03
     - only the read-count synchronizers stay free-running
   * - monitors, resets, register file and FIFO, status
     - 0.746
     - 0.40
     - 24 monitor flops, 8 FIFO read flops and 18 list-control flops behind
       gates
   * - fillers and decap cells
     - 0.111
     - 0.11
     - unchanged
   * - gated units and the gates themselves
     - 0.007
     - 0.02
     - nine new gates at up to 1.7 uW each with their clock running
   * - standard cells
     - 6.189
     - 3.05
     -

The sum is 0.05 mW over the target of 3.0 mW. The least certain figure is
the core_clk tree, which depends on where the tree builder puts its buffers,
and it is also the one with room left: the 55 single-fanout buffers of r14
alone took 0.44 mW. The target therefore rests on the always-on branch
meeting its buffer budget. Against the changed workload of about 21.3 mW,
3.0 mW is 14.1%, and the ratio is judged with idle and full load measured on
the same changed netlist, not against a higher full load.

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

The delay cells are placed on the write trunk ahead of its branches to the
eight macros, and on each address path behind its bank multiplexer:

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
steps for each of the two maps, 24 steps on one shared multiplier. Each step
is allowed two core cycles::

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

Parasitics for repair
~~~~~~~~~~~~~~~~~~~~~

The flow repairs setup twice, after the clock tree on parasitics estimated
from the placement and after the first global route on parasitics estimated
from the route, both with figures fitted to the extraction that sign-off
makes (record T3). It repairs hold once, after detailed routing, on the
routed wires extracted as sign-off extracts them, each corner's file for its
scenes: repaired on the estimates, hold took about twice the delay cells that
any corner needs. It does not repair on the router's own extraction of the
detailed route, which only feeds the stage report. The routed layout is
judged by the project's timing report, which reads an extraction of each
corner made as sign-off makes it (record T2), and by sign-off.

The reason is the pad pins. With the pads' Liberty loaded, the router's
extraction counts the metal of each pad's own pin as wire, 1.64 pF on every
port net, although the pad's Liberty already holds that metal as pin
capacitance. Both estimates and the timing report leave it out (0.24 to
0.27 pF on an input port net), and sign-off has no parasitics on port nets.
The extra load lengthens the falling edge of ``core_clk`` at its pad most.
The SDC's board driver then gives the pad a ramp of 2.35 ns instead of
0.34 ns, and the input pad takes 2.32 ns to pass a falling edge instead of
0.84 ns, while a rising edge still takes 0.13 ns. ``disp_clk`` is divided from
that falling edge and the display outputs leave on the rising one, so the
output hold of the display pins loses about 1.2 ns. On the layout of the
frozen RTL this was the one path that missed hold in the stage report
(``disp_de``, -0.031 ns at the slow corner, met by 1.184 ns without the pin
metal). Repairing on that extraction would put another 1.2 ns of delay cells
in front of each display output for a load that the pads do not have.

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

While video is absent and symbology runs, the compositor's clock is gated, so
the symbology buffer fills with the first four lines of a container and drops
the rest with an alarm. Those lines wait for the next SOFi3 on the symbology
link. A held line that has seen a container start raises a request on the
ungated symbology link clock, which crosses to the ungated core clock and opens
the compositor's gate while the count is to be taken again. The compositor
takes an edge without video frames and without an output of a line's work to
clear as a sweep edge: it holds the registers of its work, reads neither
buffer, raises no event and sweeps the held lines of earlier containers. This
holds whether it waits in IDLE or was stopped in the middle of a line by a
video link reset, so a line in hand does not keep the lines held across the
gap. The gate closes again once the releases have crossed back, about 15 core
cycles after the SOFi3. When video returns, every held line belongs to the
returning container, so its first lines pair normally even where the
symbology leads the video by two lines and the video's header comes just
before its line 0. The extra edges come only with symbology SOFi3s during a
video gap, so the idle power, with both links idle, does not see them.

A composition cut by a video link reset keeps its symbology line through the
gap unless a symbology container starts during it. Then the sweep discards
that line too, since it is of an earlier container, and the rest of the cut
line is composed without symbology but for the one read of its slot that was
due when the line was cut. A line whose blank fills were cut is paired only
when the compositor finishes the fills after the return. That comes before
the first line of the returning frame, so the count is still the cut frame's,
and a line taken since the last container start can be of the returning
container, with the same count when three containers are missing. Until the
count is taken again such a line is kept and not paired, so the returning
container's first lines pair with their own video lines, and the cut line is
composed with coverage 0 and an alarm event, unless its own symbology line
has seen a container start since the return and is still held. The cut
line's window line is
undefined until the next frame writes it again in any case, and lock falls
with the reset, so only the cut line's own alarm events can differ.

Size
----

The estimate was about 31,000 cells with the window at 32 lines, and 16 to 32
lines were accepted. The first synthesis of the full RTL at 32 lines gave
30,382 cells (28,122 without buffers and ties), 5,047 flops, 3 clock gates
and 476,370 um2 at the slow corner. The count lies on the estimate, so the
planned size stands. ``WINDOW_LINES`` stays at 32: after placement the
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
ring band on each side is a die of 2,840 um. An edge of that die holds 27
pads of 80 um between its corners of 180 um, and the west and north edges
carried 28. Each of them gave one I/O supply pad to the east edge (see Pads),
and the outline is fixed at 2,840 x 2,840 um with a core of
2139.36 x 2135.70 um. On the layout of run r15 the cells and macros fill
52.3% of it after placement and 53.0% after routing.

After the freeze the RTL changed for the closure work, each change with its
reason in its commit: the clock gating of the Clock gating section (design
review rows G1 to G6) and the functional rows F1 to F6 and P5. The layout
that closes that work is built from commit e96b54b (run r16). On it the
cells and macros fill 52.5% of the core after placement, with 630,058 um2
of standard cells after routing.

ECO: border level
-----------------

The border level of the ECO design (Manapouri-CMP interface, ECO design:
border level) is added to the frozen layout as an ECO, with a sign-off
configuration of its own. The following stays as frozen:

* the outline of 2,840 x 2,840 um with its core, the 96 pads and their
  places, and the 12 macros with their places and orientations
* the coordinate-to-pad latency of exactly 8 core cycles (9 register stages
  counting the issue register), so the raster outputs keep their delay
* the netlist, of which at most 3% of the instances may change. They are
  counted against the frozen routed netlist without fill, decap and tap
  cells, and every instance added, removed, resized or reconnected counts

The count compares the routed netlist of the frozen layout with that of the
ECO, both as the router writes them from their databases. Filler, decap and
pad filler cells are left out of both (the kit has no tap cells). An instance
is added or removed when its name is in one netlist only, resized when its
cell changes, and reconnected when any of its pins is on another net than
before. Each changed instance counts once. Pads, bond pads, macros and tie
cells count like any other instance. The closed frozen layout (run r16)
holds 38,953 such instances, so 3% allows 1,168.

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
       bounds of the held lines and the last column in registers renewed
       every cycle from them, the outside test as signed comparisons with
       those bounds beside the address stage (cycle 0 of the Latency table)
       and combined for each neighbour in cycle 1, carried through cycle 2,
       the level in place of the
       outside neighbours in the crossbar stage (cycle 3), and the pixel's
       flag carried through cycles 4 and 5
   * - ``u_curve``
     - the flag carried through cycles 6 and 7
   * - ``u_out``
     - the flag in the output register stage (cycle 8), counted only with
       ``disp_de``
   * - ``u_status``
     - the three new alarm causes
   * - ``u_coord``
     - no change to its RTL, but the outside test reads all 12 integer bits
       of both coordinates. Synthesis left the top 2 bits of ``u`` and the top
       7 of ``v`` out of the frozen netlist, since the window reads only the
       bits below them, and the ECO builds these 9 bits again with their
       accumulator and line-start bits

The crossbar and interpolator sit in the spine, beside the spare cells. The
short-line and frame-end events need a few tens of cells, and the larger part
of the change is the four neighbour tests with their 12-bit comparisons, the
8-bit multiplexers of the four neighbours and the flag's pipeline.

The held lines for display line y run from max(y - 14, 0) to
min(y + 15, V_ACTIVE - 1). The fetch unit registers the display line, and
from that register y - 15 and y + 15, together with ``V_ACTIVE - 1`` and
``H_ACTIVE - 1``, in 12-bit registers renewed every cycle of the window
clock. The display line changes at the end of a line's blanking, two core
cycles before its first pixel, which is when the bounds, two registers on,
are current. The second neighbour in each axis is one line (column) further
on, so each of its bounds is one lower. Cycle 0 then holds only six signed
comparisons of the coordinate's integer parts with these registers, and
cycle 1 combines their flags for each neighbour with the fractions and the
shown-pixel flag. Run e1 had taken three 13-bit differences to the display
line and both active sizes in cycle 0, which missed setup by 0.331 ns at
sign-off, and the raster and register file lie far from the fetch unit. The
bounds cost 58 registers and the split 3.

The spare set was sized for about 83 gates and 17 flops (Spare cells). The
patched netlist has 114 more registers than the frozen one: 24 for the
change itself, 61 for the bounds and the split test, and 29 coordinate bits
that the frozen netlist had left out. Its comparisons need several hundred
new gates where the frozen logic cannot be reused, and the routed ECO adds
tap, clock, reset and repair buffers on top. On the closed frozen layout
(run e4) the ECO changes 1,164 instances (2.99%): 1,118 added and 46
reconnected, none removed or resized. The spares serve 8 of the new gates.

The patch is worked out from the synthesized netlist of the patched RTL.
Registers, macros, pads and clock gates keep their names, every net of the
new netlist that the frozen layout already carries is taken from it once a
solver has proved the two equal, and the rest is copied in. A changed
register input that keeps its old function under a new condition, such as a
neighbour that takes the level, gets one gate that joins its old net to the
new one. New registers get clock leaf buffers of their own, so the leaves of
the frozen tree keep their loads. Cells of the frozen layout stay in place:
only resized ones may move, by the width they gained. The routed netlist of
the ECO is proved equal to the patched netlist, and that one to the patched
RTL.

Every new register is placed as the scan flop with reset that the frozen
design uses for its kind, and the ECO puts it on the existing chains without
restitching them. The new registers of one clock and edge are cut into one
piece for each chain, sized so that the chain lengths stay within the spread
of 4 flops that the frozen chains are held to. Each piece goes in between two
neighbours of the same clock and edge where it adds the least wire, and is
ordered by location along the shortest path through it. No lockup latch is
added and the chain ends stay as frozen, so the rules of the Test section
hold. The flop after each piece is the only frozen cell whose pin changes,
which adds two instances to the count. A new flop takes its scan enable from
the net of the nearest frozen scan flop that has room below a fanout of 8.
The ECO writes its own chain order and summary, and its routed netlist gets
the same chain trace and shift check as the frozen layout.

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
  link_errors, relock, the four runs of the frame gates, slink_reset_compose,
  video_drop, vlink_reset_compose, lock_line0_lost and lock_lost_active read
  from 2 lines above to 2.5 lines below the display line, so the first two
  lines read lines before 0 and the last three read lines after the last
* distance_trip and distance_inside use the same map on their 512 x 32
  raster
* skew_lead, skew_lag and workload read from 14 lines above to 14.9 lines
  below, past both ends of the frame
* registers reads line 32 with its cubic term in ``v`` and its later ``v``
  offset, and column 64 with its later ``u`` offset

Those pixels take the border level where the frozen design shows lines of the
previous frame or lines 32 back, and the alarm is high in every frame whose
alarm the model decides (178 of the 195 frames), which hides the causes that
the runs were written for. The relock run also raises the frame-end cause in
its frame without the last line and in the one with line 0 only. idle never
locks and is unchanged. The model writes the ECO design's expected outputs for
all 23 frozen stimuli to ``tests/cases/eco/``, and the ECO's sign-off plays
every one of them as well as the eight border runs. The patched RTL passes all
31 and fails the frozen expectations of the 22 runs that change, while the
frozen RTL fails every border run (run e1).

For the same reason the alarm of the symbology absence in absence_lead is
hidden on the ECO design. A ninth border run, border_absence, plays that
absence again with a map that stays inside the held lines and the active
width, and only one frame after it reads outside. The frozen RTL fails it on
that frame, and the patched RTL passes it.
