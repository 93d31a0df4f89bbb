Manapouri-CMP interface
=======================

Manapouri-CMP receives sensor video and two symbology coverage planes on two
ARINC 818 links, blends the planes over the video, warps the result through a
window of ``WINDOW_LINES`` (32) lines and drives a projector with 10-bit video.
This note gives what is seen at the pins and in the registers, in enough detail
to build a checking model from. The plan (``doc/plan.rst``) gives the
structure, floorplan and budgets behind it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - own
     - 115.2 MHz core clock, twice the pixel rate
   * - ``rst_n``
     - in
     - none
     - chip reset, active low, asynchronous assertion
   * - ``vlink_clk``, ``vlink_data[19:0]``
     - in
     - ``vlink_clk``
     - video link, 20-bit code groups at 53.125 MHz, sampled on the rising edge
   * - ``slink_clk``, ``slink_data[19:0]``
     - in
     - ``slink_clk``
     - symbology link, same format
   * - ``disp_clk``
     - out
     - ``core_clk``/2
     - 57.6 MHz forwarded pixel clock
   * - ``disp_video[9:0]``, ``disp_hsync``, ``disp_vsync``, ``disp_de``
     - out
     - ``disp_clk``
     - pixel data and raster, valid at the rising edge of ``disp_clk``
   * - ``stat_vlink_sync``, ``stat_slink_sync``
     - out
     - static
     - the link's receiver is in code-group sync
   * - ``stat_frame_lock``
     - out
     - static
     - the display raster is locked to the video link
   * - ``stat_alarm``
     - out
     - static
     - an alarm event occurred in the previous display frame
   * - ``test_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in/out
     - ``core_clk``
     - test controls and two scan chains; ``test_mode`` and ``scan_en`` are low
       in normal operation, ``scan_in`` is then held steady and ``scan_out``
       is held low, in reset as well

All outputs are active high. The status pins are quasi-static and meant to be
read by the unit's monitor, not timed.

Link code groups
----------------

Each link delivers one 20-bit group per rising edge of its clock. Bit 0 is the
earliest bit on the fibre. The deserializer has no word alignment, so a 10-bit
character can start at any bit. Characters are 8b/10b encoded as in
Fibre Channel, bit ``a`` first, so an aligned group carries character 0 in bits
``[9:0]`` (``a`` in bit 0) and character 1, the later one, in bits ``[19:10]``.
A data character ``D.x.y`` stands for the byte ``32*y + x``.

Alignment
~~~~~~~~~

The receiver looks at the 40 bits made of the previous group (bits 0 to 19) and
the current group (bits 20 to 39). For each offset ``k`` from 0 to 19 the
candidate group is bits ``k`` to ``k+19``. A candidate whose character 0 starts
with a comma (bits ``a`` to ``f`` and ``g`` equal to 0011111 or 1100000 in
transmission order) marks offset ``k``; where several offsets do, the lowest
wins.

.. list-table::
   :header-rows: 1

   * - State
     - Event
     - Next
   * - loss
     - a comma at offset ``k``
     - acquire, offset ``k``, count 1
   * - acquire
     - an aligned group with K28.5 in character 0
     - count + 1; at 3, sync
   * - acquire
     - an aligned group with a code or disparity error
     - loss
   * - sync
     - an aligned group with a code or disparity error in either character
     - error run + 1; at 4, loss
   * - sync
     - an aligned group without errors
     - error run 0

In loss and acquire nothing is passed on, except the group that completes
acquisition, which is taken as the start of an ordered set so that an SOF
directly after the Idles is not lost. ``stat_vlink_sync`` and
``stat_slink_sync`` show the sync state. Running disparity is taken from the
comma that starts acquisition (K28.5 with the 0011111 prefix is the encoding
for negative disparity, so disparity is positive after it) and then follows
each received character. A character that is not a valid code for the current
running disparity is a code error when it is no valid code at all, and a
disparity error when it is valid only for the other disparity. Either is an
alarm event in sync.

Ordered sets and frames
~~~~~~~~~~~~~~~~~~~~~~~

A transmission word is four characters in two aligned groups, the first
starting with K28.5 when it is an ordered set. An aligned group with K28.5 in
character 0 always starts a word. The ordered sets are told apart by their last
three characters:

.. list-table::
   :header-rows: 1

   * - Ordered set
     - Characters 1 to 3
   * - Idle
     - D21.4 D21.5 D21.5
   * - SOFi3 (container start)
     - D21.5 D22.2 D22.2
   * - SOFn3 (frame start)
     - D21.5 D22.1 D22.1
   * - EOFn
     - D21.4 or D21.5, D21.6, D21.6
   * - EOFt
     - D21.4 or D21.5, D21.3, D21.3

Any other K character, K28.5 in character 1, or an ordered set not in this
table is a delimiter error. A Fibre Channel frame is an SOF, a 24-byte header
(six words), the payload words, one CRC word and an EOF. Bytes go in
transmission order, character 0 of a group before character 1, and a word's
first byte is its most significant. The CRC is the IEEE 802.3 CRC-32 (reflected,
preset to all ones, complemented) over the header and payload bytes, sent least
significant byte first.

A frame is accepted when its EOF arrives, it has at least seven words, its CRC
is right and none of its characters had a code or disparity error. Otherwise it
is dropped. The following are delimiter errors and drop the frame in progress:
an SOF inside a frame (the SOF then starts a new frame), an Idle inside a frame, an EOF outside a frame, a data
word where an ordered set must stand between frames, and a frame of fewer than
seven words. A CRC mismatch is a CRC error. After a reset or a loss of sync the
receiver ignores every frame until it has seen an SOFi3.

Only one header field is used: ``SEQ_CNT``, bytes 14 and 15 of the header.
``R_CTL``, the IDs, ``F_CTL`` and the parameter are ignored.

Containers
~~~~~~~~~~

Each video frame is one ADVB container. It opens with a frame that starts with
SOFi3 and carries the 44-byte container header (object 0), which is ignored,
followed by the ancillary data (object 1). Each line then follows in a frame of
its own that starts with SOFn3, with ``SEQ_CNT`` equal to the line number plus
one, and its pixels as payload. The last line's frame may end with EOFt or
EOFn. A line frame with ``SEQ_CNT`` of 0 or above 1024, or with no payload or
more than 256 payload words, is dropped as a delimiter error.

On the video link each payload byte is one pixel, four pixels a word, the first
pixel in the first byte. On the symbology link each byte holds the coverage of
both planes for one pixel: plane 1 in bits ``[3:0]`` and plane 2 in bits
``[7:4]``, coverage 0 to 15.

The first accepted line of a container carries a frame-start flag. The receiver
sends no other timing to the core: the video link's timing reaches the display
through the lines themselves.

Ancillary data and register records
-----------------------------------

Only the symbology link's ancillary data is used. It is a sequence of two-word
records after the 11 words of the container header:

.. list-table::
   :header-rows: 1

   * - Word
     - Bytes
     - Content
   * - A
     - 0
     - ``0x52`` for a register write; any other value makes the record padding
   * - A
     - 1
     - reserved
   * - A
     - 2, 3
     - register address, most significant byte first
   * - B
     - 0 to 3
     - register data, most significant byte first

A trailing single word is ignored. Records with an address of ``0x0080`` or
above are ignored, and only the low 24 data bits are kept.

Records take effect only when their whole container-header frame is accepted
(good CRC, no code, disparity or delimiter error). The core keeps the records
of the frame in progress in a pending list of 32 entries. A good end of frame
seals the list, and up to two sealed lists can wait for an update point. A bad
end of frame empties the list of the frame in progress and raises an alarm
event, as does a 33rd record, which is dropped along with the rest of the
frame's records. Padding records and ignored records are not kept and do not
count toward the 32. A symbology SOFi3 empties the list of the frame in
progress. A reset of the symbology link empties it too, with every sealed list
that is not being replayed.

At the next update point the sealed lists are replayed into the registers,
the older list first and each in arrival order, so a later write to one
address wins over an earlier one, and then they are emptied. The list is
replayed one record a core cycle, and each register changes in the cycle of
its record. The update point is:

* while ``stat_frame_lock`` is high, the update point is the start of display
  line ``V_ACTIVE``, where neither the display nor the compositor is inside a
  frame, so every unit changes from the next frame on;
* while it is low, the update point is the start of the next display line.

In lock, a record therefore takes effect in the first frame that the
compositor starts after the update point that follows its container-header
frame. That is the container's own frame when the header frame ends more than
``V_TOTAL - V_ACTIVE - 16`` line times before the frame's lock event, and the
next frame otherwise (always the next one at the reset raster). A list that
waits for line ``V_ACTIVE`` is still there when the next container's SOFi3
arrives, and that container's records take the second list.

An SOFi3 that arrives while ``stat_frame_lock`` is low empties every sealed
list that has not been replayed, with an alarm event. While it is high the
sealed lists are kept, and only an SOFi3 that finds two of them waiting
empties the older one, with an alarm event.

Registers
---------

All registers are written only through records. Writing a reserved address has
no effect. Signed values are two's complement.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - ``0x00``
     - ``CONTROL``
     - ``[1:0]``
     - 0
     - bit 0 restarts the video link, bit 1 the symbology link; each bit acts
       once when replayed and is not stored, and the list that holds it is
       still replayed whole
   * - ``0x01``
     - ``PLANE_LEVEL``
     - ``[15:0]``
     - ``0x80FF``
     - plane 1 level in ``[7:0]``, plane 2 level in ``[15:8]``
   * - ``0x08``
     - ``H_ACTIVE``
     - ``[10:0]``
     - 1024
     - active pixels a line, 16 to 1024
   * - ``0x09``
     - ``H_SYNC_START``
     - ``[10:0]``
     - 1072
     - first pixel with ``disp_hsync`` high
   * - ``0x0A``
     - ``H_SYNC_END``
     - ``[10:0]``
     - 1136
     - first pixel after it
   * - ``0x0B``
     - ``H_TOTAL``
     - ``[10:0]``
     - 1200
     - pixels a line, at least ``H_ACTIVE`` + 32
   * - ``0x0C``
     - ``V_ACTIVE``
     - ``[9:0]``
     - 768
     - active lines a frame, at least 32
   * - ``0x0D``
     - ``V_SYNC_START``
     - ``[9:0]``
     - 771
     - first line with ``disp_vsync`` high
   * - ``0x0E``
     - ``V_SYNC_END``
     - ``[9:0]``
     - 777
     - first line after it
   * - ``0x0F``
     - ``V_TOTAL``
     - ``[9:0]``
     - 800
     - lines a frame, at least ``V_ACTIVE`` + 18, so that the next frame's
       first lines overwrite no window line that is still shown
   * - ``0x20`` + 4i + j
     - ``COEF_U[i][j]``
     - ``[23:0]``
     - ``0x400000`` for i=1, j=0, else 0
     - horizontal map coefficient of X^i Y^j, signed, 12 fraction bits
   * - ``0x30`` + 4i + j
     - ``COEF_V[i][j]``
     - ``[23:0]``
     - ``0x400000`` for i=0, j=1, else 0
     - vertical map coefficient of X^i Y^j, signed, 12 fraction bits
   * - ``0x40`` + k
     - ``CURVE[k]``
     - ``[9:0]``
     - min(64k, 1023)
     - intensity curve point k, k = 0 to 16
   * - ``0x60`` to ``0x7F``
     - reserved
     -
     -
     - kept free for later changes

The reset values give an identity map at the full raster.

Display raster
--------------

The display runs a pixel counter ``h`` from 0 to ``H_TOTAL``-1 and a line
counter ``v`` from 0 to ``V_TOTAL``-1 at one pixel every two core cycles.
A ``V_TOTAL`` at or below the line the display is on makes that line the last
of the frame.
``disp_de`` is high for ``h < H_ACTIVE`` and ``v < V_ACTIVE``, ``disp_hsync``
for ``H_SYNC_START <= h < H_SYNC_END`` and ``disp_vsync`` for
``V_SYNC_START <= v < V_SYNC_END``. All three change together, on the pixel they
belong to. ``disp_video`` is 0 wherever ``disp_de`` is low, and in every pixel
whose raster position the display reaches out of lock.

``disp_clk`` runs at half the core clock. Its rising edge comes 1.5 core cycles
after the outputs change, so the projector samples in the middle of each
pixel.

A pixel leaves the pads 8 core cycles, 4 pixels, after its coordinate is
issued (Latency), while ``stat_frame_lock`` follows the lock state without
that delay, so it leads the pixels by 4. When lock is lost during active
video, ``disp_video`` still carries the video of the locked frame in the 4
pixels sampled with ``stat_frame_lock`` already low and is 0 from the fifth.
``disp_de``, ``disp_hsync`` and ``disp_vsync`` follow the raster, which runs
on out of lock, and are not blanked. The video is blanked by the raster
position rather than by the status pin because those 4 pixels were fetched
while the display was in lock, and the status pin, which the monitor reads
untimed, needs no alignment with the pixels.

Frame lock
~~~~~~~~~~

The lock event of a video frame is the moment the compositor starts composing
a received line 0 (see below). A line 0 written as 0 because it was missing is
no lock event. The start time ``S`` comes ``WINDOW_LINES``/2 lines, that is
16 x ``H_TOTAL`` pixels, after the lock event. A lock event that comes before
the start time of the one before replaces it.

* In lock, if at ``S`` the display is on line ``V_TOTAL``-1 within 128 pixels
  of its end, or waiting at the end of that line, both counters are loaded with
  0 at ``S``. The last line of the frame is thus trimmed by up to 128 pixels or
  stretched by up to 64. If ``S`` finds the display anywhere else, lock is
  lost, which is an alarm event. The trim reaches further than the stretch so
  that a frame stretched for a missing lock event does not lose lock at the
  next one.
* In lock, when the display reaches the end of its last line it waits for ``S``
  for up to 64 pixels, then starts the next frame anyway and stays in lock. A
  missing lock event alone does not lose lock.
* Out of lock, with video frames present, the display waits at the end of every
  frame. It repeats line ``V_TOTAL``-1 (syncs running, ``disp_de`` low) until
  ``S`` comes, and then starts line 0 in lock. Frames are thus only ever
  lengthened when lock is gained, never shortened.
* Without video frames the display runs freely at the programmed raster, out of
  lock.

Video frames are present from the first SOFi3 received in sync on the video
link until no SOFi3 has been seen for ``V_TOTAL`` + 16 display lines, or the video clock is
lost, or the video link is reset. Symbology frames are present by the same rule on
the symbology link.

Compositor
----------

The compositor takes each video line ``n`` from the video buffer a fixed delay
``D`` = 1.5 x ``H_TOTAL`` core cycles (three quarters of a line) after the line
is complete. A line whose delay runs out while the compositor is still busy
with an earlier line or a blank fill starts as soon as that work ends, so
lines that have backed up are composed back to back and not one delay apart.
It is composed with symbology line ``n`` of its own container if that line is
complete by then, else with coverage 0 and an alarm event. Symbology lines are
kept in their buffer until the matching video line is composed. Every held
line is judged when video line ``n`` is composed, and the discards do not delay
the composition:

* A line of the next container is kept, whatever its number.
* A line of the compositor's own container whose number lies before ``n`` (by
  the signed 10-bit difference of the line numbers) is discarded, and so is one
  more than three lines after ``n``, which can only be left over from before a
  gap in the video. One to three lines after ``n`` is kept.
* A line of any other container is discarded, so a line of an earlier
  container is never paired.
* Until the compositor takes the count after a reset or an absence of video
  frames, a line taken since the last container start is kept and not
  paired, whatever its count and number. The count is then still that of
  the video frame before the absence, and such a line can be of the
  container with which video returns. Only a line whose blank fills a video
  link reset cut is judged in that time (see Loss of video).

Of two held lines numbered ``n``, the one received first is paired. Neither
buffer is ever flushed.

The symbology containers are counted modulo 4 at each SOFi3 received on the
symbology link, whether or not its frame is accepted, and each line that takes
a slot carries the count at its slot request. A lost line frame therefore costs
that line alone. The compositor takes the count when it starts the first line
of a video frame, that is a line with the frame-start flag or a number not
above the last line composed. A held line is of the compositor's container when
its count equals the compositor's, and of the next container when it is one
above. A held line expires at the second container start after its slot
request, and an expired line counts as a line of another container whatever
its count, so the wrap of the count does not depend on the length of a gap.
Both counts restart with a symbology link reset. An SOFi3 frame among the
symbology lines therefore makes the lines after it lines of the next container.

Between lines, while it waits for a video line or for a line's delay to run
out, the compositor discards every expired held line. After a reset, and from
every absence of video frames until it next takes the count, it also discards
every held line that is not of the current container, and it keeps every
line that is, without pairing it, when it judges the held lines for a line
whose blank fills were cut. The compositor's clock
is stopped while video frames are absent, and it is opened for this sweep
while a held line has seen a container start. An edge without video frames
that has no output of a line's work to clear only sweeps: the compositor holds
its work as it stands, whether it is idle or stopped in the middle of a line
by a video link reset, reads neither buffer and raises no event. The lines held
across a gap in the video are therefore discarded about 15 core cycles after
each symbology SOFi3, and the first lines of the returning container find free
slots even when they arrive before the video's own SOFi3.

A symbology link reset does not touch the composition in progress. The video
line being composed keeps the symbology line it was paired with up to its last
pixel, whatever the cycle of the reset. Every video line that starts after the
reset is composed with coverage 0, and the symbology returns with the first
video line whose symbology line is received whole after the link's next
SOFi3. The paired line is complete in its slot, and no new line can be
written into the buffer before the next SOFi3 and a line header have arrived,
long after the composition has ended, so finishing the line is safe. Cutting
the line instead would make the picture depend on the cycle of the reset, and
reading the buffer again after its read side has been reset would blend
symbology of another line.

The inter-link skew that this accepts is derived in the plan: symbology may
lead the video by up to 2 lines and lag it by up to 0.5 lines. Symbology that
is absent (clock lost or no frames) gives coverage 0 with an alarm event in
every frame, and the video is not held up by it.

For each pixel with video value ``P`` and coverages ``c1`` and ``c2``, with
``a(c) = c + (c >> 3)`` (0 to 16) and the plane levels ``L1`` and ``L2``::

    t   = (P * (16 - a(c1)) + L1 * a(c1) + 8) >> 4
    out = (t * (16 - a(c2)) + L2 * a(c2) + 8) >> 4

A symbology pixel beyond the symbology line's length counts as coverage 0.
The blended line is written into window line ``n mod WINDOW_LINES``, columns 0
to 4 x (video words) - 1. Other columns keep what they held.

Line buffers
~~~~~~~~~~~~

Each link has a buffer of four line slots. A line asks for a slot when the
sixth word of its header has arrived, and takes one if fewer than four lines
are held at that moment. Otherwise the whole line is dropped, which is an
alarm event, even if a slot is freed while the rest of it arrives. A slot is
held until the composition that uses its line ends (the video line's own, or
the one that a symbology line is paired with) or until the line is discarded.
A line that is dropped for an error frees its slot at once, and a frame that
fails before its header is complete takes none.

The slot is taken after the header rather than at the SOF for two reasons.
Each slot is tagged with the line number and the frame-start flag, which the
receiver knows only once SEQ_CNT has arrived and been checked, so a frame with
a bad SEQ_CNT never holds a slot. And a slot that is freed while a header
arrives still serves that line, so a backed-up buffer loses fewer lines.

Blank fills
~~~~~~~~~~~

A video line is new for the frame when it has the frame-start flag or its
number is not above the last composed line. If video lines are missing, the
compositor writes up to two of them, the ones just before ``n``, as 0 over all
1024 columns before composing ``n``, with an alarm event. Further missing lines
are left as they are. Missing lines at the end of a frame are not written.

Loss of video
~~~~~~~~~~~~~

When video frames go absent, the compositor stops where it is and goes on from
there when they return. Each of its events acts once, in the core cycle in
which it is raised: the start of a composition or blank fill, the lock event,
a line written as 0, a line composed without its symbology line, and the
release of a buffer slot. An event raised in the last cycle before video
frames go absent acts in that cycle or not at all, and never again when they
return. A lock event cut off in this way therefore gives no start time after
the return, and a slot release cut off in this way does not act on a buffer
that has been reset in the meantime.

A video link reset can cut off the work for video line ``n``, its blank fills
or its composition. That work then ends only when video frames return. A cut
composition keeps its symbology line ``n`` in its buffer slot until then or
until a symbology container starts during the absence. In the first case the
line is released when the compositor has finished the composition, before
the compositor takes another line. In the second the sweep discards it with
the other lines held across the gap, and the rest of the composition makes
only the read of that line's slot that was due when it was cut. A line whose
blank fills were cut is not yet paired. It is judged when its fills end after
the return, before the count is taken again, so a line taken since the last
container start is kept and not paired (see Compositor). The cut line is
composed with coverage 0 and an alarm event, and its symbology line ``n``
stays in its slot until the sweep or the judgement of the next video line
discards it. Only if a symbology container starts after the video's return
and before the fills end, with symbology line ``n`` of the cut frame still
held, is the cut line paired with that line, which is then released when the
composition ends. The window line being written when the reset came is
undefined until it is written again.

Writer-to-reader distance
~~~~~~~~~~~~~~~~~~~~~~~~~

When the compositor starts a video line ``n`` in lock, the display is on line
``y`` (counted from the frame start, so negative in vertical blanking before
line 0) at pixel ``h``. The start is accepted when ``n - y`` is 17
(WINDOW_LINES/2 plus one), or when ``n - y`` is 16 and ``h`` is below
``H_TOTAL - H_ACTIVE/8 - 3``, with ``H_ACTIVE``/8 rounded down. Anything
else is an alarm event. While the display waits at the end of a frame, ``h``
stands at ``H_TOTAL`` - 1.

The pixel limit is the fill margin. A line of ``H_ACTIVE`` pixels issues its
words in ``H_ACTIVE``/8 pixel times, and the blend stages and its last window
writes take 3 more up to the edge before display line ``y + 1`` first reads
the window, so a line that starts later can be read before it is written. At
the reset raster the limit is pixel 1,069, whose first core cycle, 2,138
cycles (0.89 line) into the display line, is the latest start that the plan
derives.

Coordinates
-----------

For display pixel ``(x, y)`` the source position is ``u = U(x, y)`` and
``v = V(x, y)``, in pixels with 12 fraction bits. Each map is a bicubic
polynomial in ``X = x/1024`` and ``Y = y/1024``, evaluated exactly as follows
for map coefficients ``a[i][j]`` (COEF_U or COEF_V).

At each line ``y``, for each ``i`` from 0 to 3 (``>>>`` is an arithmetic shift,
which rounds toward minus infinity)::

    t    = a[i][3]
    t    = a[i][2] + ((t * y) >>> 10)
    t    = a[i][1] + ((t * y) >>> 10)
    c[i] = a[i][0] + ((t * y) >>> 10)

Then, all modulo 2^54::

    A  = c[0] << 30
    D1 = (c[1] << 20) + (c[2] << 10) + c[3]
    D2 = (c[2] << 11) + 6 * c[3]
    D3 = 6 * c[3]

Pixel ``x`` = 0 uses ``A``. After each pixel ``A += D1``, ``D1 += D2`` and
``D2 += D3``, all from the old values. The coordinate is ``A[53:30]``, a 24-bit
signed number with 12 fraction bits, so the map wraps outside plus or minus
2048 pixels. The result equals ``floor(2^12 * sum c[i] X^i)`` modulo 2^24.

Bilinear fetch
~~~~~~~~~~~~~~

With ``ui = u >>> 12``, ``fu = u[11:8]``, ``vi = v >>> 12`` and
``fv = v[11:8]``, the four neighbours are read from window lines
``vi mod WINDOW_LINES`` and ``(vi + 1) mod WINDOW_LINES`` at columns
``ui mod 1024`` and ``(ui + 1) mod 1024``::

    h0     = p00 * (16 - fu) + p01 * fu
    h1     = p10 * (16 - fu) + p11 * fu
    s      = h0 * (16 - fv) + h1 * fv
    sample = (s + 32) >> 6

``p00`` is at (``vi``, ``ui``), ``p01`` at (``vi``, ``ui`` + 1), ``p10`` at
(``vi`` + 1, ``ui``) and ``p11`` at (``vi`` + 1, ``ui`` + 1). ``sample`` is
0 to 1020.

Neither coordinate is range-checked. A coordinate outside the lines held in the
window, or outside the written columns, returns whatever those window cells
hold. The window holds the lines from ``y`` - 14 to ``y`` + 15 while display
line ``y`` is shown, so a map should keep ``vi`` within ``y`` - 14 and
``y`` + 14.

A neighbour of weight 0 is not read into the sample: ``p01`` and ``p11`` when
``fu`` is 0, ``p10`` and ``p11`` when ``fv`` is 0. The sample is then exactly
the interpolation of the other neighbours, whatever the unused cells hold,
including cells never written since power-up. A map that ends on the last
written column (the identity map at ``x`` = ``H_ACTIVE`` - 1) therefore gives
defined video. This is required rather than left to the arithmetic,
because in a four-state simulation a product with an unknown factor is
unknown even when the weight is 0, and such an unknown would hide a real read
of an unwritten cell.

Intensity curve
~~~~~~~~~~~~~~~

With ``seg = sample[9:6]`` and ``pos = sample[5:0]``::

    video = P[seg] + (((P[seg+1] - P[seg]) * pos) >>> 6)

``P`` are the ``CURVE`` points. The result lies between the two points, so
it needs no clamp.

Latency
~~~~~~~

A coordinate is issued 8 core cycles before its pixel leaves the output
registers at the pads. The raster outputs are delayed by the same count.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Cause
     - What it does
   * - chip
     - ``rst_n`` low
     - every flop in every domain. Registers return to their reset values,
       lock is lost and both links must start again from an SOFi3. Window and
       buffer memories keep their contents
   * - video link
     - ``CONTROL`` bit 0, or the video clock lost
     - the video receiver, both sides of its buffer, its crossings and its
       monitor. Video frames count as absent, so the display drops lock and
       shows 0. Lines are accepted again from the next SOFi3
   * - symbology link
     - ``CONTROL`` bit 1, or the symbology clock lost
     - the symbology receiver, both sides of its buffer and register FIFO,
       their crossings and its monitor, and the pending register list. A
       line being composed keeps its symbology line, and later lines get
       coverage 0 until lines arrive again after the next SOFi3

A link clock counts as lost when the core sees no edge of it for 32 core
cycles. The link stays in reset until its clock runs again. A link reset holds
its core side until the core has seen the link side in reset, and then releases
both. No buffer, FIFO or receiver accepts a transfer while the logic behind it
is in reset: a line whose transfer overlaps a link reset is lost, and the first
group after the release is taken as the first of a new search for sync.

Alarm
-----

``stat_alarm`` is loaded at the start of each display frame (line 0, pixel 0,
locked or not) with whether any of these events occurred during the previous
frame:

* a code, disparity, delimiter or CRC error on either link in sync;
* a line dropped because its buffer had no free slot, or a record dropped
  because the register FIFO was full;
* a bad container-header frame on the symbology link, a 33rd record, or a
  sealed list emptied by an SOFi3;
* a video line written as 0, or a video line composed without its symbology
  line while symbology is present;
* either link absent (clock lost or no frames) at any time in the frame;
* a writer-to-reader distance other than 16 or 17;
* loss of lock.

``stat_alarm`` is 0 after reset until the first frame start.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two records to one address in one frame
     - the later one wins
   * - a buffer slot freed while a line's header arrives
     - the line takes the slot if it is free by the time the sixth header
       word has arrived, and is dropped otherwise
   * - a record frame that ends at a display line start
     - the list is sealed on one cycle and replayed at the next update point;
       which one it is follows from the order of the two events in the core
   * - a compositor write and a fetch read in one bank in one cycle
     - cannot happen: reads and writes take different cycles of the window's
       two-cycle slot, and a read takes the cycle when both are due
   * - a coordinate on the column 511/512 boundary
     - the two columns lie in different banks and macros and are read in the
       same cycle
   * - a coordinate at the window's range limit
     - line ``y`` + 15 was written about one line time before, and line
       ``y`` - 14 is overwritten about one line time after
   * - a link reset while a line is being received
     - the line is lost, and earlier complete lines are discarded with the
       read side
   * - video frames going absent in the cycle of a compositor event
     - the event acts in that cycle or not at all, and not again when video
       returns
   * - a symbology link reset while a video line is composed
     - the line keeps its own symbology line to its last pixel, and the
       lines after it get coverage 0 until the symbology returns
   * - both links reset in one cycle
     - the two resets are independent; each link starts again at its next
       SOFi3

ECO design: border level
------------------------

This section applies to the ECO design only, the late change that follows the
frozen design. The frozen design behaves as the sections above say, and a
record to ``0x60`` has no effect on it. In the ECO design every section above
still holds, except that this section replaces the paragraph on range checks
under Bilinear fetch and adds three causes to the Alarm list.

In the ECO design a neighbour that lies outside the source picture, or on a
line that the window does not hold, reads a programmed border level in place
of its window cell. A frame that shows a pixel with such a neighbour of weight
above zero raises the alarm. The alarm also covers a source that leaves part
of the picture unwritten, which the border does not.

Border level register
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - ``0x60``
     - ``BORDER_LEVEL``
     - ``[7:0]``
     - 0
     - value of every outside neighbour, in the units of a window pixel
       (0 to 255)
   * - ``0x61`` to ``0x7F``
     - reserved
     -
     -
     - kept free for later changes

``BORDER_LEVEL`` is written through records and replayed at the update point
like every other register, and only the low 8 bits of the record data are
kept. In lock a new level is loaded at the start of display line ``V_ACTIVE``
(768 at the reset raster) and is used from the next frame on, so a level and a
map written in the same record frame take effect in the same frame.

The same holds when lock is regained. The display starts line 0 in lock at
``S`` (Frame lock), so the start of that line is no update point. A list
sealed after the display began its last repeat of line ``V_TOTAL`` - 1 is
therefore replayed at line ``V_ACTIVE`` of the first locked frame, as for
every register (Ancillary data and register records).

The level enters the fetch as the value of a neighbour, ahead of the intensity
curve. This place was chosen for two reasons. A pixel with only some of its
neighbours outside is then interpolated between picture and border like any
other pixel, so the edge of the picture is as smooth as its content. The
curve, which sets the display's intensity, also dims the border together with
the picture. A pixel whose four neighbours are all outside has ``sample`` =
4 x ``BORDER_LEVEL`` and leaves the curve as any other sample of that value.

Source picture and held lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The source picture is the active raster: columns 0 to ``H_ACTIVE`` - 1 of
video lines 0 to ``V_ACTIVE`` - 1, and the maps are meant to read inside it.
Columns and lines beyond the picture are outside, whatever the video link
sends there. A source that is wider or taller than the raster is thus cut at
``H_ACTIVE`` and ``V_ACTIVE``, and a map that reads its further columns or
lines gets the border level and raises the alarm.

The neighbours are those of Bilinear fetch, on lines ``vi`` and ``vi + 1``
and columns ``ui`` and ``ui + 1``. ``ui = u >>> 12`` and ``vi = v >>> 12``
are the signed integer parts (-2048 to 2047) of the 24-bit coordinates, taken
before any modulo. While display line ``y`` (0 to ``V_ACTIVE`` - 1) is shown,
a source line ``L`` is held and a source column ``C`` is inside when::

    first = max(0, y - 14)
    last  = min(V_ACTIVE - 1, y + 15)
    held   : first <= L <= last
    inside : 0 <= C <= H_ACTIVE - 1

A neighbour is outside when its line is not held or its column is not inside.
Lines ``y`` - 14 to ``y`` + 15 are those that the window holds while line
``y`` is shown. The window slots of lines before 0 or after ``V_ACTIVE`` - 1
hold lines of the previous frame, or lines 32 back in the current one, and
columns from ``H_ACTIVE`` on hold whatever the video lines wrote there.

The test applies to the coordinate as the engine gives it, that is modulo
4096 pixels. A map whose value leaves the range from -2048 to +2048 pixels
wraps (Coordinates) and can land inside with neither border nor alarm, so
every map must keep ``u`` and ``v`` within that range.

Border samples
~~~~~~~~~~~~~~

Each outside neighbour takes ``BORDER_LEVEL`` in place of its window cell, and
the sample is then formed exactly as in Bilinear fetch::

    q00 = BORDER_LEVEL if (vi, ui) is outside, else p00
    q01 = BORDER_LEVEL if (vi, ui + 1) is outside, else p01
    q10 = BORDER_LEVEL if (vi + 1, ui) is outside, else p10
    q11 = BORDER_LEVEL if (vi + 1, ui + 1) is outside, else p11

    h0     = q00 * (16 - fu) + q01 * fu
    h1     = q10 * (16 - fu) + q11 * fu
    s      = h0 * (16 - fv) + h1 * fv
    sample = (s + 32) >> 6

Neighbours that are not outside are read from the window as before, at line
modulo ``WINDOW_LINES`` and column modulo 1024.

A pixel is outside when a neighbour with a weight above zero is outside. The
weights are ``(16 - fu) * (16 - fv)`` for ``p00``, ``fu * (16 - fv)`` for
``p01``, ``(16 - fu) * fv`` for ``p10`` and ``fu * fv`` for ``p11``, and only
the first is never zero. A pixel is therefore outside exactly when one of
these holds:

* ``vi`` is not held, or ``ui`` is not inside
* ``fu`` is not 0 and ``ui + 1`` is above ``H_ACTIVE`` - 1
* ``fv`` is not 0 and ``vi + 1`` is not held

A neighbour with zero weight changes neither the sample nor the alarm. The
identity map thus has no outside pixel, although its last column names column
``H_ACTIVE`` and its last line names line ``V_ACTIVE``, both with weight 0.
For example, at ``H_ACTIVE`` = 64 a coordinate with ``ui`` = 63 and
``fu`` = 4 on a held line gives ``h0 = p00 * 12 + BORDER_LEVEL * 4``.

Stale content
~~~~~~~~~~~~~

The test looks at line numbers and the raster, not at what the window holds.
A cell on a held line and inside the active width is read from the window even
where the current frame did not write it, and it is never bordered. The alarm
covers these cases instead:

* A video line with fewer than ``H_ACTIVE`` pixels leaves the columns from
  4 x (video words) to ``H_ACTIVE`` - 1 with what they held. The short-line
  cause below raises the alarm.
* A frame that ends before line ``V_ACTIVE`` - 1, or a locked frame for which
  no video frame arrives, leaves the later lines of an earlier frame in the
  window. The frame-end cause below raises the alarm.
* Of the lines missing inside a frame, the two before the next received line
  are written as 0 (Blank fills), and any further ones keep the lines 32
  back. The frame already raises the event of a video line written as 0.

A video line that starts too late to be written before it is read raises the
writer-to-reader distance event, as in the frozen design (Writer-to-reader
distance). Only a late line 15 can pass that check, with its fill margin short
by up to 128 pixels (Manapouri-CMP plan, Window lead and margins).

Alarm causes
~~~~~~~~~~~~

The ECO design adds three causes to the Alarm list, any one of which sets
``stat_alarm``:

* a pixel shown with a coordinate that is outside;
* a short line, which is a video line numbered below ``V_ACTIVE`` and
  composed with fewer than ``H_ACTIVE`` pixels;
* a frame end, when in lock no composition of a video line numbered
  ``V_ACTIVE`` - 1 or above has started between the frame start and the start
  of display line ``V_ACTIVE``. The test is made before the replay at that
  line.

The outside flag is formed only for a coordinate issued with the display
enable and lock high, that is for a pixel of an active line of a locked frame.
Coordinates in blanking are never flagged, whatever lines or columns the map
names there. The flag travels with its pixel to the output registers and is an
alarm event in the cycle in which the pixel leaves them with ``disp_de`` high.
It thus belongs to the display frame that shows the pixel, so the first pixels
of line 0 count in their own frame and never in the one before. One outside
pixel is enough.

The other two causes belong to the frame in which they occur, as the frozen
events do. Video lines 0 to 15 are composed before the display frame that
shows them starts, so a short line among them counts in the frame before. As
with every other event, ``stat_alarm`` is loaded at the start of the next
frame and holds the event through that frame. A frame without an event adds nothing, so ``stat_alarm``
falls at the following frame start unless another cause holds it. Note that a
map that reads outside in every frame keeps ``stat_alarm`` high and hides the
other causes.

Latency
~~~~~~~

A coordinate is still issued 8 core cycles before its pixel leaves the output
registers. The outside test needs only the coordinate, the display line and
the active sizes, so it is formed while the window is read, and the level is
selected in place of the window data before the interpolation. The outside
flag then moves with the pixel through the remaining stages.
