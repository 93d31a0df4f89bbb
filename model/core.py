import heapq
import itertools

import numpy as np

from . import pixels
from .link import LINK_PERIOD_NS, HEADER_WORDS

CORE_PERIOD_NS = 8.68
TRIM_PIXELS = 128
STRETCH_PIXELS = 64
# A symbology line further ahead than this can only be left over from an
# earlier frame, since the accepted lead is two lines.
SYMBOLOGY_LEAD_LIMIT = 3
# The symbology container count wraps at four, so a held line of the next
# container reads as the compositor's count plus one. A line two or more
# containers behind the count is expired, whatever the count reads.
CONTAINER_COUNT = 4
EXPIRY_CONTAINERS = 2
# A blank fill writes 128 window words, one every second cycle, with the overhead of a line.
BLANK_FILL_CYCLES = 2 * 128 + 16
COMPOSE_OVERHEAD_CYCLES = 16
BUFFER_SLOTS = 4
# pending record lists, so one can wait in lock while the next header frame fills the other
LIST_COUNT = 2
# SOF and six header words, two link entries each
SLOT_REQUEST_ENTRIES = 2 * (1 + HEADER_WORDS)
START_TIME_MARGIN_CYCLES = 32
# From the event that makes a sweep due to the slot free on the write side: the
# compositor's clock restart, the sweep itself and the release crossing.
SWEEP_CYCLES = 15
# Blend stages and the last window writes, less the lead of the first read
FILL_PIPELINE_PIXELS = 3

# REGISTERS
CONTROL = 0x00
PLANE_LEVEL = 0x01
H_ACTIVE, H_SYNC_START, H_SYNC_END, H_TOTAL = 0x08, 0x09, 0x0A, 0x0B
V_ACTIVE, V_SYNC_START, V_SYNC_END, V_TOTAL = 0x0C, 0x0D, 0x0E, 0x0F
COEF_U, COEF_V, CURVE = 0x20, 0x30, 0x40
BORDER_LEVEL = 0x60  # ECO design only

REGISTER_MASKS = {PLANE_LEVEL: 0xFFFF}
for _address in range(H_ACTIVE, H_TOTAL + 1):
    REGISTER_MASKS[_address] = 0x7FF
for _address in range(V_ACTIVE, V_TOTAL + 1):
    REGISTER_MASKS[_address] = 0x3FF
for _address in range(32):
    REGISTER_MASKS[COEF_U + _address] = 0xFFFFFF
for _address in range(17):
    REGISTER_MASKS[CURVE + _address] = 0x3FF
ECO_REGISTER_MASKS = {**REGISTER_MASKS, BORDER_LEVEL: 0xFF}


def reset_registers(eco=False):
    regs = {PLANE_LEVEL: 0x80FF, H_ACTIVE: 1024, H_SYNC_START: 1072, H_SYNC_END: 1136,
            H_TOTAL: 1200, V_ACTIVE: 768, V_SYNC_START: 771, V_SYNC_END: 777, V_TOTAL: 800}
    for index in range(16):
        regs[COEF_U + index] = 0
        regs[COEF_V + index] = 0
    regs[COEF_U + 4] = 0x400000
    regs[COEF_V + 1] = 0x400000
    for k in range(17):
        regs[CURVE + k] = min(64 * k, 1023)
    if eco:
        regs[BORDER_LEVEL] = 0
    return regs


def display_key(regs):
    """Register values that the display side uses."""
    return tuple(regs[address] for address in sorted(regs) if address != PLANE_LEVEL)


def signed10(value):
    return pixels.signed(value, 10)


# TIMING VARIANTS
# Every run is simulated with the nominal latencies and with two sets moved by
# about an eighth of a line, early and late. Outcomes that differ between them
# are don't care.
def variants(line_ns):
    margin = line_ns / 8
    sweep = SWEEP_CYCLES * CORE_PERIOD_NS
    nominal = {"video": 30.0, "symbology": 30.0, "records": 60.0, "events": 30.0,
               "display": 20.0, "sweep": sweep, "margin": margin}
    early = dict(nominal, video=30.0 + margin, symbology=30.0 - margin, records=60.0 - margin,
                 events=30.0 - margin, display=20.0 - margin, sweep=sweep + margin)
    late = dict(nominal, video=30.0 - margin / 2, symbology=30.0 + margin, records=60.0 + margin,
                events=30.0 + margin, display=20.0 + margin, sweep=max(0.0, sweep - margin))
    return [nominal, early, late]


class Line:
    def __init__(self, info, complete, link):
        self.number = info["number"]
        self.frame_start = info["frame_start"]
        self.pixels = np.frombuffer(info["pixels"], dtype=np.uint8)
        self.words = info["words"]
        self.complete = complete
        self.link = link
        self.slot = info["slot"]


class CoreModel:
    """Turns timed link events into window writes, displayed frames and alarm events."""

    def __init__(self, video, symbology, symbology_offset_ns, timing, end_ns,
                 chip_resets=(), clock_losses=(), eco=False):
        self.eco = eco
        self.masks = ECO_REGISTER_MASKS if eco else REGISTER_MASKS
        self.video = video
        self.symbology = symbology
        self.symbology_offset_ns = symbology_offset_ns
        self.timing = timing
        self.margin = timing["margin"]
        self.end_ns = end_ns
        self.chip_resets = list(chip_resets)
        self.clock_losses = list(clock_losses)
        self.queue = []
        self.sequence = itertools.count()
        self.writes = []
        self.frames = []
        self.alarm_events = []
        self.absence = {"video": [], "symbology": []}
        self.restarts = []
        self.register_history = []
        self.seals = []
        self.replays = []
        self.notes = []
        self.ambiguous = []
        self.lock_pending = []
        self.line_starts = []
        self.distance_starts = []
        self.lock_losses = []
        self.pairings = []
        self.sweeps = []

    # EVENT QUEUE
    def post(self, time, kind, *data):
        heapq.heappush(self.queue, (time, next(self.sequence), kind, data))

    def alarm(self, time, reason, certain=True):
        self.alarm_events.append((time, reason, certain))

    def cycles(self, count):
        return count * CORE_PERIOD_NS

    @property
    def line_ns(self):
        return 2 * self.regs[H_TOTAL] * CORE_PERIOD_NS

    # INPUTS
    def _load_inputs(self):
        link_time = {"video": 0.0, "symbology": self.symbology_offset_ns}
        for link, events in (("video", self.video), ("symbology", self.symbology)):
            offset = link_time[link]
            latency = self.timing[link]
            for info in events.lines:
                complete = info["end"] * LINK_PERIOD_NS + offset + latency
                self.post(complete, "line", Line(info, complete, link))
            # A line asks for its slot once its header is in, when the receiver has its number.
            for index, (begin, dropped) in enumerate(events.line_begins):
                if dropped is not None and dropped < begin + SLOT_REQUEST_ENTRIES:
                    continue
                self.post((begin + SLOT_REQUEST_ENTRIES) * LINK_PERIOD_NS + offset + latency,
                          "line_begin", link, index, dropped)
            for entry in events.sofi3:
                self.post(entry * LINK_PERIOD_NS + offset + self.timing["events"], "sofi3", link)
            for entry, kind in events.errors:
                self.post(entry * LINK_PERIOD_NS + offset + self.timing["events"], "error",
                          link, kind)
        for header in self.symbology.headers:
            end = header["end"] * LINK_PERIOD_NS + self.symbology_offset_ns
            self.post(end + self.timing["records"], "header", header)
            if header["overflow"] is not None:
                self.post(header["overflow"] * LINK_PERIOD_NS + self.symbology_offset_ns
                          + self.timing["records"], "overflow")
        for link, time in self.clock_losses:
            self.post(time, "link_reset", link)
        for assert_ns, release_ns in self.chip_resets:
            self.post(assert_ns, "chip_reset", release_ns)
        self.post(self.end_ns, "end")

    # STATE
    def _reset_core(self, time):
        self.regs = reset_registers(self.eco)
        self.register_history.append((time, dict(self.regs)))
        self.sealed_lists = []
        self.video_queue = []
        self.symbology_queue = []
        self.slots = {"video": {}, "symbology": {}}
        # Received containers count up without wrapping, so that expiry can be told apart from
        # the count modulo 4 that lines and the compositor carry.
        self.containers = {"received": 0, "composed": 0}
        self.line_containers = {}
        self.resync = True
        self.sweep_pending = False
        self.busy_until = time
        self.compose_token = None
        self.composition = None
        self.cut_composition = None
        self.last_line = None
        self.present = {"video": False, "symbology": False}
        self.absent_since = {"video": time, "symbology": time}
        self.last_sofi3 = {"video": None, "symbology": None}
        self.locked = False
        self.tail_composed = None
        self.display_token = 0
        self.mode = "run"
        self.mode_since = time
        self.v = 0
        self.line_start = time
        self.line_end = time
        self.frame_record = None

    def run(self):
        self._reset_core(0.0)
        self._load_inputs()
        self.writes.append((0.0, 0.0, None, None))
        self._start_line(0, self.timing["display"])
        self.halted_until = None
        while self.queue:
            time, _, kind, data = heapq.heappop(self.queue)
            if self.halted_until is not None and kind not in ("chip_release", "end"):
                continue
            getattr(self, "_on_" + kind)(time, *data)
            if kind == "end":
                break
        for link in ("video", "symbology"):
            if not self.present[link]:
                self.absence[link].append((self.absent_since[link], self.end_ns + 1))
        return self

    # CHIP RESET
    def _on_chip_reset(self, time, release):
        self.queue = [item for item in self.queue
                      if item[2] in ("line", "line_begin", "sofi3", "error", "header",
                                     "overflow", "end", "link_reset", "chip_reset")
                      and item[0] >= release]
        heapq.heapify(self.queue)
        if self.frame_record is not None and self.frame_record["lock_lost"] is None:
            self.frame_record["lock_lost"] = time
            self.frame_record["lock_cause"] = "chip reset"
        self._close_presence(time)
        self.halted_until = release
        self.post(release, "chip_release")

    def _on_chip_release(self, time):
        self.halted_until = None
        self._reset_core(time)
        self.frames.append({"start": None, "reset": time})
        self.writes.append((time, time, None, None))
        self._start_line(0, time + self.timing["display"])

    def _close_presence(self, time):
        for link in ("video", "symbology"):
            if self.present[link]:
                self.present[link] = False
                self.absent_since[link] = time
        self.locked = False

    # LINKS
    def _on_line_begin(self, time, link, index, dropped):
        slots = self.slots[link]
        if link == "symbology":
            self.line_containers[index] = self.containers["received"]
        if len(slots) >= BUFFER_SLOTS:
            self.alarm(time, link + " buffer full")
            self.notes.append((time, link + " line dropped, buffer full"))
            slots_key = None
        else:
            slots_key = (link, index)
            slots[slots_key] = time
        if dropped is not None and slots_key is not None:
            self.post(dropped * LINK_PERIOD_NS + (self.symbology_offset_ns
                                                  if link == "symbology" else 0.0),
                      "release", link, slots_key)

    def _on_release(self, time, link, key):
        self.slots[link].pop(key, None)

    def _on_line(self, time, line):
        key = (line.link, line.slot)
        if key not in self.slots[line.link]:
            return
        if line.link == "video":
            self.video_queue.append((line, key))
            self._schedule_compose(time)
        else:
            self.symbology_queue.append((line, key, self.line_containers[line.slot]))

    def _on_sofi3(self, time, link):
        if link == "symbology":
            self.containers["received"] += 1
        if not self.present[link]:
            self.present[link] = True
            self.absence[link].append((self.absent_since[link], time))
            if link == "video":
                self._resume_composition(time)
                self._sweep(time)
        if link == "symbology":
            self._sweep(time)
        self.last_sofi3[link] = time
        self.post(time + (self.regs[V_TOTAL] + 16) * self.line_ns, "presence_check", link, time)
        if link == "symbology":
            # A good header frame without records also leaves a sealed list.
            if not self.locked:
                if self.sealed_lists:
                    self.alarm(time, "sealed list emptied by SOFi3")
                self.sealed_lists = []
            elif len(self.sealed_lists) == LIST_COUNT:
                self.alarm(time, "older sealed list emptied by SOFi3")
                self.sealed_lists.pop(0)

    def _on_presence_check(self, time, link, stamp):
        if self.last_sofi3[link] != stamp or not self.present[link]:
            return
        self._absent(time, link)

    def _absent(self, time, link, cause="video absent"):
        if self.present[link]:
            self.present[link] = False
            self.absent_since[link] = time
        if link == "video":
            self.resync = True
            if self.locked:
                self._lose_lock(time, cause)

    def _on_error(self, time, link, kind):
        self.alarm(time, link + " " + kind)

    def _on_link_reset(self, time, link, cause="video clock lost"):
        self._absent(time, link, cause)
        self.last_sofi3[link] = None
        if link == "video":
            self.video_queue = []
            self.compose_token = None
            if time < self.busy_until:
                # the line being written is cut short at an unknown column
                start, end, slot, values = self.writes[-1]
                self.writes[-1] = (start, end, slot, np.full_like(values, pixels.UNKNOWN))
                self.notes.append((time, "video reset during composition"))
                if self.composition is not None:
                    self.cut_composition = {"symbology": self.composition["symbology"],
                                            "container": self.composition["container"],
                                            "number": self.composition["number"],
                                            "remaining": self.busy_until - time,
                                            "fills_left": None}
                    if time < self.composition["start"]:
                        # Cut in its blank fills, the line is not yet paired. Its symbology line
                        # stays held and unjudged, and the line is composed with coverage 0 when
                        # the fills end after the return.
                        if self.composition["held"] is not None:
                            self.symbology_queue.insert(0, self.composition["held"])
                        self.cut_composition["symbology"] = None
                        self.cut_composition["fills_left"] = self.composition["start"] - time
                    self.composition = None
        else:
            self.symbology_queue = []
            self.sealed_lists = []
            self.containers = {"received": 0, "composed": 0}
        self.slots[link] = {}

    # RECORDS
    def _on_header(self, time, header):
        if not header["good"]:
            self.alarm(time, "bad container-header frame")
            return
        if header["overflow"] is not None:
            return
        records = list(header["records"])
        self.sealed_lists.append(records)
        self.seals.append((time, records))

    def _on_overflow(self, time):
        self.alarm(time, "33rd record")

    def _update_point(self, time):
        if not self.sealed_lists:
            return
        # Both lists play as one sequence, older first, so a link reset that a CONTROL record
        # raises during it cuts none of them.
        records = [record for sealed in self.sealed_lists for record in sealed]
        self.replays.append((time, [list(sealed) for sealed in self.sealed_lists]))
        self.sealed_lists = []
        if not records:
            return
        for address, data in records:
            if address == CONTROL:
                if data & 1:
                    self.restarts.append(("video", time))
                    self._on_link_reset(time, "video", "video link restarted")
                if data & 2:
                    self.restarts.append(("symbology", time))
                    self._on_link_reset(time, "symbology")
            elif address in self.masks:
                self.regs[address] = data & self.masks[address]
        self.register_history.append((time, dict(self.regs)))

    def registers_during(self, start, end):
        """Distinct register sets in effect at any time in [start, end]."""
        found = []
        for index, (time, regs) in enumerate(self.register_history):
            following = (self.register_history[index + 1][0]
                         if index + 1 < len(self.register_history) else float("inf"))
            if following > start and time <= end and regs not in found:
                found.append(regs)
        return found

    # COMPOSITOR
    def _schedule_compose(self, time):
        if self.compose_token is not None or not self.video_queue:
            return
        line, _ = self.video_queue[0]
        delay = 1.5 * self.regs[H_TOTAL] * CORE_PERIOD_NS
        start = max(line.complete + delay, self.busy_until, time)
        self.compose_token = object()
        self.post(start, "compose", self.compose_token)

    def _on_compose(self, time, token):
        if token is not self.compose_token or not self.video_queue:
            return
        self.compose_token = None
        line, key = self.video_queue.pop(0)
        number = line.number
        new_frame = line.frame_start or self.last_line is None or number <= self.last_line
        expected = 0 if new_frame else self.last_line + 1
        if new_frame:
            self.containers["composed"] = self.containers["received"] % CONTAINER_COUNT
            self.resync = False
        current = time
        for missing in range(max(expected, number - 2), number):
            end = current + self.cycles(BLANK_FILL_CYCLES)
            self.writes.append((current, end, missing % pixels.WINDOW_LINES,
                                np.zeros(pixels.WINDOW_COLUMNS, dtype=np.int16)))
            self.alarm(current, "video line written as 0")
            current = end
        paired, paired_key, paired_container = self._pair_symbology(current, number)
        coverage = np.zeros(len(line.pixels), dtype=np.uint8)
        if paired is None:
            if self.present["symbology"]:
                self.alarm(current, "video line composed without its symbology line")
        else:
            count = min(len(paired), len(coverage))
            coverage[:count] = paired[:count]
        end = current + self.cycles(line.words + COMPOSE_OVERHEAD_CYCLES)
        if self.eco:
            self._source_extent(current, number, line.words)
        levels = {regs[PLANE_LEVEL] for regs in
                  self.registers_during(current - self.margin, end + self.margin)}
        values = None
        for level in levels:
            out = pixels.blend(line.pixels, coverage, level & 0xFF, level >> 8).astype(np.int16)
            values = out if values is None else np.where(values == out, out, pixels.UNKNOWN)
        self.writes.append((current, end, number % pixels.WINDOW_LINES, values))
        if self.locked:
            self._distance_check(current, number)
        if number == 0:
            self.post(current + 16 * self.line_ns, "start_time")
        self.last_line = number
        self.busy_until = end
        self.post(end, "release", "video", key)
        self.composition = {"symbology": paired_key, "container": paired_container,
                            "number": number, "start": current,
                            "held": self.paired_held}
        self.post(end, "composition_end", self.composition)
        self._schedule_compose(end)

    def _on_composition_end(self, time, composition):
        if composition is not self.composition:
            return
        self.composition = None
        if composition["symbology"] is not None:
            self.slots["symbology"].pop(composition["symbology"], None)

    def _resume_composition(self, time):
        # A composition cut by a video link reset runs out its remaining cycles
        # when video returns, and only then frees its symbology line.
        if self.cut_composition is None:
            return
        key, remaining = self.cut_composition["symbology"], self.cut_composition["remaining"]
        fills_left = self.cut_composition["fills_left"]
        self.cut_composition = None
        self.busy_until = max(self.busy_until, time + remaining)
        if key is not None:
            self.post(time + remaining, "release", "symbology", key)
        if fills_left is not None and self.present["symbology"]:
            self.alarm(time + fills_left, "video line composed without its symbology line")

    def _expired(self, container):
        return self.containers["received"] - container >= EXPIRY_CONTAINERS

    def _pair_symbology(self, time, number):
        """Judge every held symbology line at once. Lines of the next container are kept,
        those of the compositor's container are paired, kept or discarded by their distance
        from the video line, and all others are discarded."""
        composed = self.containers["composed"]
        later = (composed + 1) % CONTAINER_COUNT
        paired = None
        held = []
        discarded = []
        for line, key, container in self.symbology_queue:
            difference = signed10(line.number - number)
            if self._expired(container):
                self.slots["symbology"].pop(key, None)
                discarded.append(line.number)
            elif container % CONTAINER_COUNT == later:
                held.append((line, key, container))
            elif container % CONTAINER_COUNT != composed or difference < 0 \
                    or difference > SYMBOLOGY_LEAD_LIMIT:
                self.slots["symbology"].pop(key, None)
                discarded.append(line.number)
            elif difference == 0 and paired is None:
                paired = (line, key, container)
            else:
                held.append((line, key, container))
        self.symbology_queue = held
        self.paired_held = paired
        self.pairings.append({"time": time, "number": number, "discarded": discarded,
                              "held": [line.number for line, _, _ in held],
                              "paired": None if paired is None else paired[0].pixels})
        if paired is None:
            return None, None, None
        return paired[0].pixels, paired[1], paired[2]

    # SYMBOLOGY SWEEP
    def _sweep(self, time):
        """Between lines, free the expired held lines, and until the compositor takes the
        count again every line of another container. While video is absent the compositor's
        clock opens for the sweep whether or not a line was cut, and the edges only sweep: the
        paired line of a cut composition is freed too, and the rest of that line goes without
        symbology."""
        if not self.present["video"] and not self.resync:
            return
        if self.present["video"] and time < self.busy_until:
            if not self.sweep_pending:
                self.sweep_pending = True
                self.post(self.busy_until, "sweep")
            return
        self.sweep_pending = False
        live = self.containers["received"] % CONTAINER_COUNT
        kept = []
        discarded = []
        for line, key, container in self.symbology_queue:
            if self._expired(container) or (self.resync and container % CONTAINER_COUNT != live):
                discarded.append(line.number)
                self.post(time + self.timing["sweep"], "release", "symbology", key)
            else:
                kept.append((line, key, container))
        self.symbology_queue = kept
        cut = self.cut_composition
        if not self.present["video"] and cut is not None and cut["symbology"] is not None and (
                self._expired(cut["container"])
                or (self.resync and cut["container"] % CONTAINER_COUNT != live)):
            discarded.append(cut["number"])
            self.post(time + self.timing["sweep"], "release", "symbology", cut["symbology"])
            cut["symbology"] = None
        if discarded:
            self.sweeps.append({"time": time, "discarded": discarded})

    def _on_sweep(self, time):
        if self.sweep_pending:
            self.sweep_pending = False
            self._sweep(time)

    def _source_extent(self, time, number, words):
        """Events of a video line that leaves part of the active raster unwritten."""
        if number < self.regs[V_ACTIVE] and 4 * words < self.regs[H_ACTIVE]:
            self.alarm(time, "video line shorter than H_ACTIVE")
        if number >= self.regs[V_ACTIVE] - 1:
            self.tail_composed = time

    def _distance_check(self, time, number):
        total = self.regs[V_TOTAL]
        # The pixel counter stands at the last pixel during a wait.
        latest = self.regs[H_TOTAL] - self.regs[H_ACTIVE] // 8 - FILL_PIPELINE_PIXELS
        slack = START_TIME_MARGIN_CYCLES / 2
        pixel = min((time - self.line_start) / self.cycles(2), self.regs[H_TOTAL] - 1)
        self.distance_starts.append((time, number, self.v, time - self.line_start, latest))
        positions = [(self.v, pixel)]
        if time - self.line_start < self.margin:
            positions.append(((self.v - 1) % total, self.regs[H_TOTAL] - 1))
        if self.line_end - time < self.margin:
            positions.append(((self.v + 1) % total, 0))
        # Blanking lines count negative from the next frame start. Where that
        # and the line difference modulo V_TOTAL disagree the event is unsure.
        readings = set()
        for v, h in positions:
            y = v if v < self.regs[V_ACTIVE] else v - total
            for distance in (number - y, (number - v) % total):
                if distance == 17:
                    readings.add(True)
                elif distance != 16:
                    readings.add(False)
                elif h < latest - slack:
                    readings.add(True)
                elif h >= latest + slack:
                    readings.add(False)
                else:
                    readings.update((True, False))
        if readings == {False}:
            self.alarm(time, "writer-to-reader distance")
        elif False in readings:
            self.alarm(time, "writer-to-reader distance", certain=False)

    # DISPLAY
    def _start_line(self, v, time, waiting=False):
        self.line_starts.append(time)
        self.display_token += 1
        self.v = v
        self.line_start = time
        if self.eco and self.locked and v == self.regs[V_ACTIVE] and not waiting:
            self._frame_complete(time)
        if not self.locked or v == self.regs[V_ACTIVE]:
            self._update_point(time)
        self.line_end = time + self.line_ns
        if not (waiting and self.mode == "wait"):
            self.mode_since = time
        self.mode = "wait" if waiting else "run"
        if v == 0 and not waiting:
            self._frame_start(time)
        self.post(self.line_end, "line_end", self.display_token)

    def _frame_complete(self, time):
        """In lock, the last active line must have started composing in this frame."""
        start = self.frame_record["start"] if self.frame_record else None
        if start is None or self.tail_composed is None or self.tail_composed < start:
            self.alarm(time, "frame ended before line V_ACTIVE - 1")

    def _frame_start(self, time):
        record = {"start": time, "locked": self.locked, "lock_lost": None, "lock_cause": None}
        self.frames.append(record)
        self.frame_record = record

    def _on_line_end(self, time, token):
        if token != self.display_token:
            return
        last = self.regs[V_TOTAL] - 1
        if self.v < last and self.mode == "run":
            self._start_line(self.v + 1, time)
        elif self.locked:
            self.mode = "trim"
            self.mode_since = time
            self.display_token += 1
            self.post(time + self.cycles(2 * STRETCH_PIXELS), "trim_end", self.display_token)
        elif self.present["video"]:
            self._start_line(last, time, waiting=True)
        else:
            self._start_line(0, time)

    def _on_trim_end(self, time, token):
        if token != self.display_token:
            return
        self._start_line(0, time)

    def _frame_end(self):
        """End of the last line of the frame being shown."""
        if self.mode in ("trim", "wait"):
            return self.mode_since
        return self.line_start + (self.regs[V_TOTAL] - self.v) * self.line_ns

    def _on_start_time(self, time):
        last = self.regs[V_TOTAL] - 1
        # A start time within a few pixels of an edge of the trim window, or of
        # the end of the frame out of lock, may fall either side in the chip.
        margin = self.cycles(START_TIME_MARGIN_CYCLES)
        end = self._frame_end()
        trim = self.cycles(2 * TRIM_PIXELS)
        stretch = self.cycles(2 * STRETCH_PIXELS)
        edges = (end - trim, end + stretch) if self.locked else (end,)
        if any(abs(time - edge) < margin for edge in edges):
            self.ambiguous.append(time)
        if self.locked:
            if self.mode == "trim" or (self.mode == "run" and self.v == last
                                       and time >= self.line_end - self.cycles(2 * TRIM_PIXELS)):
                self._start_line(0, time)
            else:
                self._lose_lock(time, "start time outside the trim window")
        elif self.mode == "wait" and self.present["video"]:
            self.locked = True
            for records in self.sealed_lists:
                self.lock_pending.append((time, records))
            self._start_line(0, time)

    def _lose_lock(self, time, reason):
        self.locked = False
        self.alarm(time, "loss of lock: " + reason)
        self.lock_losses.append((time, reason, self.v, (time - self.line_start) / self.cycles(2)))
        if self.frame_record is not None and self.frame_record["lock_lost"] is None:
            self.frame_record["lock_lost"] = time
            self.frame_record["lock_cause"] = reason
        if self.mode == "trim":
            if self.present["video"]:
                self._start_line(self.regs[V_TOTAL] - 1, time, waiting=True)
            else:
                self._start_line(0, time)

    def _on_end(self, time):
        self.final_locked = self.locked

