Manapouri-CMP design review
===========================

The plan went through two reviews, in which concrete cases were worked
through it and its budgets recomputed. Rows R1 to R13 come from the first and
S1 to S4 from the second. Rows P1 to P5 are faults found outside the reviews,
P1 to P4 while deriving the plan's margins and P5 in the testbench runs
written for the clock gating. Rows G1 to G6 come from a review of the
changed clocking and gating, in which concrete cases were worked through it
in the same way. Rows F1 to F7 are weaknesses settled
after the RTL freeze, each with a run written first, and F8 to F13 defects
of the RTL mended later, each with a run that fails before the mend. Rows B1 to B5 come from
a review of the border-level change of the ECO design, held in the same way.
Rows V1 to V6 are gaps in the testbench found while putting every case
into the sign-off runs and working each survivor of the mutant check (record
M3). Row X1 is the mismatch between the project's wire extraction and the
sign-off command's (record T2), and rows X2 to X5 the weaknesses of the
layouts of release 1.1 that the layouts of release 1.2 close (record T3). Each row names the case that fails, how severe it
is, what the plan now does about it (or why nothing), and the testbench run or
layout check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Restarting a link cleared its Gray-coded crossings on the link side
       only. With the buffer's line count at 6 and the core's copy at 5, two
       bits changed at once. The core then saw one to four lines that had
       never been written and could be left with an overflow that did not
       clear. Old records came out of the register FIFO a second time in the
       same way.
     - The reset of a link covers both ends of its crossings. The core end is
       reset through a core-side synchronizer, and both ends leave reset
       together. Restart bits are not stored. The link takes lines and
       records again from its next SOFi3.
     - ``vlink_restart``, ``slink_restart``
   * - R2
     - high
     - Nothing treated a link as absent when its clock stopped in mid-frame
       or when it carried only Idle. The compositor waited for it forever,
       the window froze while lock was still shown, and a stored symbology
       restart bit could not be cleared over the link that it held in reset.
     - Each link has a clock monitor and a frames-present flag. Absent
       symbology gives coverage 0, and absent video a blank display with lock
       low, both with the alarm. Restart bits act once.
     - ``slink_clock_stop``, ``link_absence``
   * - R3
     - high
     - Only a line count crossed from each buffer. When a code error in its
       SOF cost one video line, video line n+1 was paired with symbology line
       n in all later frames.
     - Each slot carries its line number and frame-start flag, and lines are
       paired by number. A missing line is replaced, with the alarm. The
       flush of both buffers that came with this fix was taken out again
       (S1).
     - ``link_errors``
   * - R4
     - high
     - The display locked to the video link, but the window filled at the
       rate of whichever link was later. Symbology 2.5 lines behind the video
       let the fetch read columns 0 to about 485 of line y+15 before the
       compositor wrote them.
     - The plan derives the skew accepted between the links, and the
       writer-to-reader distance check raises the alarm. The lock event was
       first moved to the composition of window line 0 and is now the start
       of the composition of video line 0 (S3).
     - ``skew_lead``, ``skew_lag``
   * - R5
     - high
     - Lock reloaded the line counter but not the pixel counter, which left
       the lead uncertain by a line. With a lead of 17.5 lines the compositor
       overwrote samples at the y-14 limit from about column 485 on.
     - Both counters are loaded together, WINDOW_LINES/2 lines after the
       lock event. The plan derives about one line time of margin on the fill
       side and on the overwrite side. The last line of each frame absorbs
       the drift.
     - ``relock``, ``skew_lag``
   * - R6
     - medium
     - When lock came back the raster was reloaded in mid-frame, which gave
       the projector frames of 417 or even 18 lines.
     - Gaining lock only lengthens a frame, by repeating its last line. In
       lock, drift is corrected by at most 64 pixels a frame.
     - ``relock``
   * - R7
     - medium
     - New register values applied at display line 0, after the compositor
       had already blended about 16 lines of the frame with the old plane
       levels.
     - Records are replayed at the start of display line V_ACTIVE. At that
       point the display is in blanking and the compositor is between
       frames.
     - ``registers``
   * - R8
     - medium
     - Records were staged before the CRC of their frame had been checked. A
       coefficient hit by a bit error was applied anyway.
     - Records wait in a pending list that only a good end of frame seals. A
       bad end of frame empties the list and raises the alarm.
     - ``registers``
   * - R9
     - medium
     - There was no room at the south end of the spine for the coordinate
       engine (roughly 900 flops plus a multiplier, about 0.1 mm2), and its
       coefficient bus would have run across the window.
     - The engine is placed next to the register file, north of the window.
       Only the per-pixel coordinates run down the spine.
     - placement run: density of the spine and channels, slack of the
       address stage
   * - R10
     - medium
     - The pins of the symbology buffers faced their write side. Read data,
       valid 6.7 ns after the core clock edge, had over 600 um to cover to
       the compositor.
     - The macros are placed in R0 with their pins toward the compositor.
       The write side is routed round their ends.
     - placement run: buffer read stage slack, distance of the capture flops
       from the pins
   * - R11
     - medium
     - Launching the display outputs on the falling edge of core_clk put 13
       flops 0.5 to 0.7 ns away from the rest, because the pad passes a
       falling edge that much later at slow. That took the whole 0.6 ns skew
       budget.
     - The disp_clk divider is the only falling-edge flop. Data and raster
       leave on the rising edge and keep the same output window. The skew
       check measures from the pad and lists the divider flop separately.
     - routed run r14: insertion 2.448 ns and skew 0.423 ns, divider flop at
       4.167 ns; display port setup and hold slack 3.757 and 1.114 ns at
       slow, 4.291 and 1.873 ns at fast
   * - R12
     - low
     - No budget covered the hold time of the macro inputs, which at slow
       reaches 1.05 ns for DIN and BM and 0.85 ns for ADDR.
     - Delay cells on the write trunk ahead of its branches and on the
       address paths, included in the cell area.
     - routed run r14: worst hold slack at a macro input 0.083, 0.067 and
       0.042 ns at slow, typical and fast; 629 delay cells in the routed
       netlist
   * - R13
     - noted, no change
     - The sign-off limit of 62,000 cells would pass a synthesis result of
       93,000 cells, and no sign-off limit covers insertion, skew, latency or
       the idle ratio.
     - Left as it is. The cell limit is twice the estimate, since synthesis
       settings alone change the count by about half. Area is kept in check
       by the utilization target of 53% and the die area goal fixed at RTL
       freeze. The project's own checks hold the other four targets, because
       the sign-off command counts the registers of one level without pad or
       macro pins.
     - cell count of the first synthesis, own checks of insertion and skew,
       latency and idle power ratio
   * - S1
     - high
     - Flushing both buffers at the start of a video frame threw away
       symbology lines of the new frame that had come early. This happened
       with symbology two lines ahead, and when symbology line 0 was complete
       just before the video frame-start flag was seen.
     - No buffer is flushed. The compositor drops a symbology line only when
       its number lies before that of the video line being composed, or more
       than three lines after it (P2).
     - ``skew_lead``
   * - S2
     - high
     - A symbology line that was late looked the same as one that was
       missing. When symbology stopped in mid-frame with its clock running,
       the video was held until the buffer overflowed.
     - Each video line is composed a fixed 0.75 line after it is complete. A
       symbology line that is not complete by then counts as missing
       (coverage 0, alarm) and is dropped if it arrives later.
     - ``link_absence``
   * - S3
     - high
     - The lock event followed the later of the two links, so a loss of
       symbology moved it and broke the display timing.
     - The lock event is the start of the composition of video line 0, which
       depends on the video link alone.
     - ``link_absence``
   * - S4
     - medium
     - The records of a frame that was cut off before its end marker stayed
       pending, and the next good frame committed them.
     - A start marker at each SOFi3 empties the pending list, and so does any
       reset of the symbology link.
     - ``slink_clock_stop``
   * - P1
     - medium
     - With the last line trimmed or stretched by up to 64 pixels, a frame
       stretched for a missing lock event put the next start time 64 + 2d
       pixels before the end of the last line, where d is the display frame
       minus the source frame. Any display frame longer than the source's
       lost lock one frame after a single missing event.
     - The trim reaches 128 pixels and the stretch 64, so lock survives a
       missing event for d from -64 to 32 pixels.
     - ``lock_line0_lost`` (F4)
   * - P2
     - medium
     - While the video was absent the compositor's clock was gated, so the
       symbology buffer filled with stale lines. When video returned they
       were kept whenever their numbers lay ahead of the first video line,
       blocked the new symbology lines and were blended into the wrong
       frame.
     - A symbology line more than three lines ahead of the video line being
       composed is dropped too, since no accepted skew puts it there.
     - ``link_absence``
   * - P3
     - medium
     - With fewer than 18 lines of vertical blanking, the next frame's first
       lines were written into window slots that the last active lines of
       the current frame still read.
     - The raster registers require ``V_TOTAL`` of at least ``V_ACTIVE`` +
       18, which the reset raster (32 lines of blanking) meets. Every test
       raster keeps 18 lines.
     - ``workload``
   * - P4
     - low
     - The writer-to-reader distance check fires only when a video line is a
       whole line late, while the fill margin is gone at 0.89 line.
     - The check also fires at distance 16 from pixel
       ``H_TOTAL - H_ACTIVE/8 - 3`` of the display line (F4).
     - ``distance_trip``, ``distance_inside``
   * - P5
     - low
     - The video link was reset, by its clock stopping, while video line 11
       was being composed. The compositor's clock stops with the video, so
       the RTL holds the symbology line of the cut composition in its buffer
       and releases it only when video returns, which frees a slot before
       symbology line 0 of the next container arrives. The model frees that
       slot when the composition would have ended, so its buffer is still
       full of stale lines then. Symbology line 0 is dropped in the model and
       blended in the RTL, and 104 pixels of display lines 0 to 2 and 29 to
       31 differ. The specification does not say what happens to the
       symbology line of a cut composition.
     - The specification adopts the RTL's behaviour (Loss of video): work
       for a line that a video link reset cuts off ends when video returns,
       and its symbology line keeps its slot until then and is released
       before the compositor takes another line. The model follows. In
       ``gate_reset`` the reset falls so near the end of the 32-cycle
       composition that the timing variants disagree on whether it cut it,
       so the 63 pixels are now don't care. The new run stops the video
       clock half-way through a 272-cycle blank fill instead, where every
       variant agrees.
     - ``vlink_reset_compose``, in which the two readings differ in 65
       pixels of video frame 3 and the RTL fails 67 pixels against the
       earlier one; ``gate_reset``, ``gate_reset_late``
   * - F1
     - medium
     - Two blank fills at a small raster back the video buffer up. The model
       took a buffer slot at the SOF and the RTL after the header, so they
       dropped different lines, and the relock case had been cut to one
       fill. With two fills restored, the RTL also counts the delay ``D``
       again for every line that backed up, from the moment the line reaches
       the head of its buffer, and drops video line 11 as well.
     - A line takes its slot once the sixth header word is in, because the
       slot is tagged with the line number and a frame with a bad SEQ_CNT
       then never holds one. A line whose delay has run out starts as soon
       as the compositor is free. The model follows both, and the RTL must
       count ``D`` from each line's completion.
     - ``relock``
   * - F2
     - high
     - A symbology link reset during a composition (mutant 95). The
       specification gave coverage 0 from the reset, the model kept the
       paired line, and the RTL blanked the words read during the read-side
       reset and then read slot 0 of the buffer, which can hold another line.
     - The line being composed keeps its own symbology line to its last
       pixel, and later lines get coverage 0 until the symbology returns with
       the first line received after the next SOFi3. The RTL must keep the
       slot and the read data of the paired line through the read-side reset,
       after which the mutant's early release changes no data that the
       compositor uses.
     - ``slink_reset_compose``
   * - F3
     - high
     - The compositor's events are flops on ``clk_comp`` and stay high while
       the gate is closed, so an event raised in the cycle that video is lost
       acts again when video returns. A lost lock event locks the display 16
       lines after the return, and a lost slot release advances the read
       count of the video buffer after its reset, so the compositor reads a
       slot ahead of the link.
     - Each compositor event acts once, in the cycle in which it is raised,
       and never after the return.
     - ``video_drop``, which passes on the RTL
   * - F4
     - medium
     - No run lost video line 0 in lock (P1), and the distance check fired
       only a whole line late, while the fill margin is gone at 0.89 line
       (P4).
     - The check fires at distance 16 from pixel
       ``H_TOTAL - H_ACTIVE/8 - 3`` of display line ``n`` - 16, 1,069 at the
       reset raster, which leaves the blend stages and the last window writes
       their 3 pixel times. Lines 0 to 15 are held to the same pixel. The RTL
       must take the limit from ``H_ACTIVE`` rather than from the line's own
       length, refuse the limit pixel in both of its core cycles, and drop
       its count to ``S`` for line 15. Lock already holds through a lost line 0, which
       the new run confirms.
     - ``lock_line0_lost``, ``distance_trip``, ``distance_inside``; no run
       tells the RTL's present limit from this one
   * - F5
     - low
     - Four-state runs show an unknown pixel at the last active column of the
       registers run, where the identity map reads an unwritten neighbour of
       weight 0 and the fetch multiplies it by 0.
     - A neighbour of weight 0 is not read into the sample. The RTL must
       select the other neighbour rather than multiply when ``fu`` or ``fv``
       is 0.
     - project check of the registers run in four states
   * - F6
     - low
     - Lock lost by a misplaced start time during active video. The video
       stayed nonzero for 4 pixels after ``stat_frame_lock`` fell, where the
       specification asked for 0 in every pixel with ``stat_frame_lock``
       low, because the output stage blanks on the lock state delayed with
       the pixels and the status pin has no such delay.
     - Blanking follows the raster position of each pixel. ``disp_video`` is
       0 from the fifth pixel sampled with ``stat_frame_lock`` low, and
       ``disp_de``, ``disp_hsync`` and ``disp_vsync`` run on with the raster.
       The RTL already does this, and its pixel pipeline and latency stay as
       they are. The testbench checks the video against the lock state of 4
       pixels before.
     - ``lock_lost_active``, which fails on the RTL with the earlier check (4
       pixels) and on a copy of the RTL that blanks a pixel later
   * - F7
     - low
     - The plan placed spare cells in the spine, but the layout held none, so
       the known late change to the fetch unit (the border level) would have
       needed every gate as a new cell placed into a routed layout.
     - A set of 124 spare gates in four groups is placed beside the fetch
       unit, sized at 1.5 times a count of the change (Spare cells in the
       plan). Spare flops are left out: a trial with 20 missed hold at two
       window write-data pins for a reason not traced, so the change's flops
       come as new cells.
     - ``make check-floorplan``, ``make equiv-placed`` and the sign-off
       layout checks of run r15
   * - F8
     - high
     - A record list sealed after line ``V_ACTIVE`` in lock, as from a source
       whose container-header frame crosses that line, was emptied with an
       alarm by the next container's SOFi3, which always comes before the next
       update point. Such a source never programmed the chip, and a list
       sealed just before ``S`` when lock was gained was lost the same way.
     - Two pending lists. In lock an SOFi3 keeps the sealed list and the next
       container's records take the other one; every sealed list is replayed,
       older first, at the next update point. Out of lock an SOFi3 still
       empties the sealed lists with an alarm event.
     - ``list_kept_in_lock`` and ``list_sealed_at_lock``, both failing on the
       RTL before the change
   * - F9
     - medium
     - A CONTROL record with bit 1 stopped the replay of its own list: the
       symbology link's hold, raised three cycles after the write, also
       cleared the replay, so the records after it took effect only in part.
     - A replay in progress runs to its end through the symbology link's
       hold, which empties only the lists that are not being replayed.
     - ``list_restart_replay``, failing on the RTL before the change
   * - F10
     - medium
     - The compositor judged only the head of the symbology buffer. A stale
       line behind a kept one held its slot, so the next frame's line was
       dropped and the stale one blended, and a held line behind a line one
       ahead was never paired.
     - Every held line is judged in the one pairing cycle, with slots freed
       out of order, and lines of a later symbology container are kept. The
       discards no longer delay the composition start.
     - ``pairing_leftover`` and ``pairing_reorder``, both failing on the RTL
       before the change
   * - F11
     - low
     - When video went absent in lock, the gate of the window, fetch unit and
       curve closed at once, so the pixels in flight froze, and the output
       stage repeated or dropped them instead of showing their own video and
       then 0, also where ``disp_de`` was low.
     - The window gate stays open for 9 edges and the coordinate gate for 2
       after video goes absent, and ``disp_video`` is also blanked by the
       delayed ``disp_de``.
     - ``video_loss_in_flight``, failing on the RTL before the change. No
       run shows a valid pixel with ``disp_de`` low, so the blanking by
       ``disp_de`` is not exercised.
   * - F12
     - medium
     - The symbology container count stepped at every line that began with
       the frame-start flag, which the receiver sets until a line of the
       container is accepted, and it wrapped after four containers. A lost
       first line, or lines held across a gap in the video, made a whole
       frame's symbology count as the next container's, and lines of an
       earlier container were paired by number with a later frame.
     - The count steps at each SOFi3, and a line carries it from its slot
       request. A line expires at the second container start after that,
       and a line of neither the compositor's container nor the next is
       discarded. Between lines the compositor sweeps expired lines and,
       until it takes the count after a reset or a video absence, every
       line not of the current container.
     - ``pairing_lost_lag``, ``pairing_lost_pair``, ``pairing_gap_three``
       and ``pairing_gap_one``, each failing on the RTL before the change
   * - F13
     - medium
     - The sweep of the lines held across a gap in the video ran on the
       compositor's clock, which stays stopped until the video's SOFi3.
       With the symbology ahead of the video and the video header closer to
       its line 0 than that lead, the returning container's first lines
       found the buffer full and were dropped in a frame shown in lock. A
       line whose blank fills a video link reset cut was finished on the
       video's return before the count was taken again, and its judgement
       discarded the returning container's line 0, already held, as a line
       of another container.
     - A held line that has seen a container start raises a request on the
       symbology link clock. Synchronised to the ungated core clock, it opens
       the compositor's gate for the sweep while the count is to be taken
       again. An edge without video frames and without an output of a line's
       work to clear is a sweep edge: the compositor holds its work, reads
       neither buffer and sweeps, also with a line cut by a video link reset
       in hand. Until the count is taken again, the judgement keeps a line
       taken since the last container start and does not pair it, whatever
       its count.
     - ``pairing_gap_lead``, ``pairing_gap_lead_three``,
       ``pairing_gap_cut_lead``, ``pairing_gap_fill_cut`` and
       ``pairing_gap_fill_wrap``, each failing on the RTL before its change,
       and ``pairing_gap_cut`` with the gating check's mutants
       ``sweep_moves`` and ``sweep_reads``
   * - G1
     - high
     - The idle budget of 3.24 mW missed 15% against the changed workload.
       The gating takes about 1.0 mW from full load, which leaves 21.3 mW
       and a limit of 3.195 mW. The plan relied on the production raster to
       raise full load, but every raster at 57.6 MHz and 60 Hz has the same
       pixel and line-frame work per second, and only line-rate work grows.
     - The register file's list control gets its own gate (18 flops, about
       0.19 mW with its branch). Idle is targeted at 3.0 mW or less, with
       idle and full load measured on the same changed netlist, and no
       higher full load is assumed.
     - run g1, ``make check-power``: 3.387 mW idle against 19.876 mW full
       load on the same layout, 17.0%, still failing. Full load fell by
       2.42 mW, not 1.0 mW, so the limit is 2.98 mW
   * - G2
     - medium
     - The frame gate probe compared ``frame_clk`` with the enable recomputed
       from the receiver's signals, which cannot show a missing edge. A Gray
       encoder registering ``write_count`` one edge after ``line_commit``
       would lose its edge when the gate closes at X+2, and the crossing
       would arrive a line late. The core gates had no probe.
     - A lockstep check runs every bench stream on the RTL as designed and
       on a copy with the enables of all new gates forced high, and compares
       every register behind a new gate after each edge of its source clock,
       and the macro write enables behind the frame gates. It is listed for
       each gate in the plan's tests, and must be seen to fail on an enable
       that closes one edge early.
     - ``make check-gating``: all twelve streams pass, and each run fails
       first on a frame gate closing an edge early and on a timer gate blind
       to ``frame_mark``
   * - G3
     - medium
     - Nothing kept the strobe and CRC isolation in place. Synthesis could
       fold ``video_present`` into each of the 608 enable cones, leaving
       ``pixel_step`` and ``line_load`` toggling 608 loads, and could move
       the CRC AND to the outputs of the XOR trees.
     - Each AND is an instance of an isolation wrapper at the strobe or byte
       source, kept through synthesis (dont_touch). The idle run checks that
       the outputs of these cells do not toggle.
     - ``make check-isolation``: none of the 35 isolation outputs toggles in
       the idle dump of run g1, while 3 inputs of each wrapper do
   * - G4
     - low
     - The frame gate's clock pin budget of 0.45 ns was about the delay of
       the link clock pad alone, and the gate was left to the placer.
     - Each frame gate is placed beside its clock pad by script, as the
       root gates are, with its pin budgeted at 0.65 ns. The window of the
       gated sinks against the free-running sinks is derived from that.
     - ``make check-clock-tree``, run g2: frame gate pins at 0.274 and
       0.411 ns, gated sinks within the window; capture flops at up to
       1.196 ns (video) and 1.466 ns (symbology) against the limit of
       1.50 ns that the plan sets from the hold cells on the link inputs
   * - G5
     - low
     - The bounds on the display outputs and the divider were loose. Each
       could move by 0.5 ns, and opposite moves would leave 0.114 ns of the
       1.114 ns output hold at slow, before OCV on the paths that are not
       shared. The divider was not bounded against the 3.5 ns limit.
     - Both are held at 1.95 to 2.45 ns, the divider as rising-edge
       equivalent insertion, and their difference within 0.25 ns of r14's.
       Output hold is checked again at slow and fast.
     - ``make check-clock-tree`` and ``make timing-report``, run g2: divider
       at 2.198 ns, in the always-on region, pad registers 0.083 to
       0.204 ns after it; output hold 1.240 ns at slow and 1.936 ns at
       fast
   * - G6
     - low
     - The sentence on the alignment offset had the raw groups reversed. In
       the cycle after A-2 the capture register holds the later raw group,
       and ``group_previous`` holds the one captured at A-3.
     - The sentence is corrected and follows the two groups on to the
       decoders.
     - plan text, no test
   * - B1
     - medium
     - The border test looked at the programmed raster, not at what the
       window holds, so stale content was shown with neither border nor
       alarm. At the reset raster with lines of 200 words and the identity
       map, pixel (900, 400) showed an old column 900. A source frame of 700
       lines left slot 16 holding line 688 at display line 720. In a gap of
       three or more lines, the lines beyond the two written as 0 stayed 32
       lines old. The other way, a 1024-pixel source at ``H_ACTIVE`` 800 had
       its real columns 800 to 1023 bordered and alarmed in every frame.
     - The source picture is the active raster, so a wider source is cut at
       ``H_ACTIVE``. Stale content inside it is alarmed but not bordered,
       because tags for the window slots would take more than the 3% budget.
       Two causes are added: a video line below ``V_ACTIVE`` composed with
       fewer than ``H_ACTIVE`` pixels, and a locked frame in which no line
       from ``V_ACTIVE`` - 1 on started composing before display line
       ``V_ACTIVE``. A longer gap already raises the event of a line written
       as 0. A line that starts at distance 16 after pixel
       ``H_TOTAL - H_ACTIVE/8 - 3`` raises the distance event (P4, F4), and
       only a late line 15 can pass that check with its fill margin short
       by up to 128 pixels.
     - ``border_source``, ``border_horizontal`` (wider source)
   * - B2
     - low
     - When lock is regained, a list sealed after the display began its last
       repeat of line ``V_TOTAL`` - 1 could be replayed at ``S`` or at line
       ``V_ACTIVE`` of the first locked frame, and either reading was taken to
       break the rule that a level and a map written together take effect in
       the same frame.
     - No change to the rule, which settles it. The display starts line 0 in
       lock at ``S`` (Manapouri-CMP interface, Frame lock), and the update
       point in lock is line ``V_ACTIVE`` (Ancillary data and register
       records), so
       the list is replayed at line ``V_ACTIVE`` of the first locked frame,
       level and map together. The frozen RTL and the model do the same. The
       ECO section now says so, and that an SOFi3 arriving before that line
       empties the list with an alarm, which 18 blank lines allow.
     - ``border_relock``
   * - B3
     - low
     - The outside flag was neither limited to shown pixels nor tied to the
       frame that shows them. With the identity map, coordinates of blanking
       line 780 would flag every blanking pixel, and a flag ready at cycle 3
       could count the first three pixels of line 0 in the frame before.
     - The flag is formed only for coordinates issued with the display enable
       and lock, travels with its pixel to the output registers, and counts
       with ``disp_de`` there, in the frame that shows the pixel.
     - ``border_alarm`` (identity-map frames stay clear, a frame whose
       outside pixels all lie on line 0 alarms the next frame)
   * - B4
     - low
     - Coordinates wrap at plus and minus 2048 pixels, so a far-out map value
       could land inside with neither border nor alarm.
     - The test applies to the coordinate modulo 4096 pixels, and every map
       must keep ``u`` and ``v`` within plus and minus 2048 pixels.
     - ``border_far`` (near both limits and across the wrap at +2048); a wrap
       that lands inside needs ``x`` or ``y`` near 1024 and is checked only by
       the model's self-test
   * - B5
     - low
     - The introduction said that any outside neighbour raises the alarm,
       against the rule for neighbours of weight 0, such as the right
       neighbour of the identity map's last column. It also said that the
       change stays inside the fetch unit, while it adds a register to the
       register file, causes to the status unit and the display line to the
       fetch.
     - The introduction names neighbours of weight above zero, and the plan
       lists the seven units that the ECO touches.
     - ``border_alarm``, ``border_edges`` (weight 0); the list of units has no
       test
   * - V1
     - medium
     - Twelve cases of the frozen design and 21 of the ECO design played
       outside the twelve runs of the sign-off bench: the reset, video-loss,
       lock-loss and distance runs, ``absence_lead`` and the four frame gate
       runs. None of them ever ran on a netlist, and none counted in the
       mutant check at a release (73.3% and 60%, against 80% and 83.3% with
       every case).
     - Each run of the bench plays a list of cases, each from its own reset,
       and the twelve runs of each design play every case.
     - the sign-off bench and its gate-level runs, on both netlists of both
       designs
   * - V2
     - low
     - No case filled the video buffer while the line in its first slot still
       waited out its delay, so a delay counter reloaded at equal counts
       (mutant 105) would stall the compositor for good unseen.
     - None in the design. A run sends a burst of one-word lines.
     - ``video_backlog``
   * - V3
     - low
     - The specification said that an SOFi3 never empties a sealed list with a
       locked display. A list sealed just before the lock event waits for line
       ``V_ACTIVE`` of the first locked frame, and on a raster with 18 blank
       lines the next SOFi3 can reach it first. No case showed it.
     - The specification stated it, and a run showed the emptied list and
       its alarm, until row F8 kept such a list in lock.
     - ``list_sealed_at_lock``, which now shows the list kept
   * - V4
     - low
     - Three mutants (9, 91, 108) change an output only when a clock gate's
       test pin is high, which the sign-off bench never drives.
     - None. The gating check holds each gate open beside the design and
       compares the registers behind it.
     - ``make check-gating`` (seen to fail on each, record M3)
   * - V5
     - low
     - Two mutants (18, 21) open the video frame gate or one CRC isolation bit
       and change only power, so no output shows them.
     - None. The frame gate check compares each gated edge and isolation output
       with the enable.
     - ``make check-link-gate`` (seen to fail on each, record M3)
   * - V6
     - low
     - Four mutants (12, 20, 27, 95) change no output with ``test_mode`` and
       ``scan_en`` low, which the mutant check could not prove. Mutant 12 sits
       at the scan output gate, which matters only in the stitched netlist,
       and the end of chain 0 that feeds it stayed 0 in every case, so the
       gate-level runs could not see that gate either.
     - None in the design. Record M3 gives each argument, and a run sets the
       end of chain 0 through a cubic term in ``u``.
     - record M3; ``cubic_u`` on the routed netlist, while the chains end
       where the present layouts put them
   * - X1
     - high
     - The delivered flat timing, SPEF, Liberty models, clock tree check and
       power check read the router's extraction: one nominal SPEF for every
       corner, vias at a tenth of the technology LEF's resistance and, in the
       clock and power checks, the pads' pin metal counted as wire. The
       frozen layout read 0.880 ns of setup at slow where sign-off read
       0.606 ns, and an integrator timing the views would have had 0.27 ns
       that the block does not have.
     - One extraction of each final DEF made as sign-off makes it, with one
       SPEF a corner, read by every figure that reads wires and delivered in
       the hand-off. The layouts are unchanged. The clock branch windows that
       both layouts now miss stay listed on the pending list.
     - ``make check-timing-correlation`` against the sign-off run of the same
       layout (seen to fail on the release 1.0 extraction, record T2); the
       hand-off read-back at each corner
   * - X2
     - medium
     - The placement, clock tree, global route and repair stages estimated
       wires with the platform's figures: vias at a tenth of the LEF's
       resistance, per layer a resistance up to five times the LEF's, and on
       clock nets about 20% more capacitance than sign-off's extraction
       reads. The clock tree stage read the branches' latest sinks 11 to
       210 ps later than the finished layout did.
     - Per-layer, per-via and per-micron figures fitted to the extraction
       that sign-off makes (``flow/wire_rc.tcl``, ``make fit-wire-rc``),
       with the clock nets of placement estimates on figures fitted over the
       clock nets alone. 13 of the 21 branches now read within 20 ps and 2%
       at the clock tree stage; the pixel branch reads 105 ps late.
     - record T3
   * - X3
     - medium
     - Under the sign-off extraction the clock tree check missed its branch
       windows on both layouts of release 1.1 (``u_pixel_gate`` to 2.462 ns
       against 2.45 ns, ``u_always_gate`` to 2.517 ns against 2.50 ns, the
       ECO's ``u_window_gate`` to 2.574 ns), two listed misses.
     - A shallower tree on the fitted wires, with buffers behind the
       core_clk pad, at the pixel and window gates and in front of the
       status registers, and the divider on its leaf. Both layouts pass the
       clock tree check with the windows as they were, and the ECO keeps the
       divider's clock path free of new taps.
     - ``make check-clock-tree`` and ``make eco-check-clock-tree``, record
       T3; the sign-off command's clocks check (port skew 0.478 and
       0.479 ns)
   * - X4
     - medium
     - Hold was repaired in the clock tree and global route stages on
       estimated wires with a margin of 0.1 ns, and with the slow and fast
       corners in one session. Of the 322 delay cells of r16 about half were
       needed by no corner under sign-off's extraction, 13 of them at the
       display outputs behind the divided clock; with them stood 277 hold
       buffers.
     - Hold is repaired once, after detailed routing, on the routed wires
       extracted as sign-off extracts them, each scene on its corner's file,
       with a margin of 0.02 ns at the ends that miss it. 171 delay cells
       (163 needed) and 92 hold buffers remain.
     - ``make trace-delay-cells``, ``make timing-report``, record T3
   * - X5
     - medium
     - The ECO sized its new cells on the router's extraction at 1.12 times
       its capacitance, and read its start's clock arrivals from it; its
       worst setup at slow was +0.009 ns.
     - The ECO reads its start's clock arrivals and sizes its new cells on
       the extraction that sign-off makes. Its worst setup at slow is
       +0.277 ns (commit dee66c2, which also keeps a frozen net at the
       fanout limit from taking a tap buffer as one more load).
     - ``make eco-timing-report``, record T3
