import copy
import math
import pathlib
import random

import numpy as np

from . import core, pixels
from .chip import ChipRun, FRAME_BEGIN_CYCLES
from .link import LINK_PERIOD_NS, Stream, fc_header, CONTAINER_HEADER_WORDS, RECORD_TAG

RESET_LINE_NS = 2 * 1200 * core.CORE_PERIOD_NS
LINES_BEFORE_ACTIVE = 3
SYNC_IDLES = 16
DONT_CARE = 0x800

# Video frames come this much later than a display frame, well inside the trim
# window, so that composition starts sit a quarter line from display line starts.
STRETCH_PIXELS = 24

# Zero groups that end sync before a resumed link, at least four whole groups
# at any offset.
RESYNC_ENTRIES = 6

# Idle words between a line's EOF and a clock stop in the gap after it, well
# past the two edges for which the frame gate stays open.
GAP_STOP_IDLES = 8

# Silent entries before a link's first Idle word, past the two entries that the
# receiver's reset synchronizer takes after rst_n rises.
STARTUP_SILENCE = 4

FLAG_WORKLOAD = 1
FLAG_VSYNC_INTERVAL = 2
FLAG_NEVER_LOCK = 4
FLAG_LOCKED_AT_END = 8


def record_words(records):
    words = [0] * CONTAINER_HEADER_WORDS
    for address, data in records:
        words += [(RECORD_TAG << 24) | address, data & 0xFFFFFF]
    return words


def frame_entries(payload):
    """Link entries of a frame: SOF, header, payload, CRC and EOF words."""
    return 2 * (1 + 6 + len(payload) + 2)


def raster_records(raster):
    names = ("h_active", "h_sync_start", "h_sync_end", "h_total",
             "v_active", "v_sync_start", "v_sync_end", "v_total")
    return [(core.H_ACTIVE + index, raster[name]) for index, name in enumerate(names)]


def map_records(base, coefficients):
    """Records for the entries of a 4x4 map that differ from the reset map."""
    reset = core.reset_registers()
    out = []
    for (i, j), value in sorted(coefficients.items()):
        address = base + 4 * i + j
        if (value & 0xFFFFFF) != reset[address]:
            out.append((address, value & 0xFFFFFF))
    return out


def ancillary_word(index, seed):
    """Video ancillary data. Every other word looks like a record, which the
    video link must ignore."""
    if index % 2 == 0:
        return (RECORD_TAG << 24) | core.PLANE_LEVEL
    return random.Random("%s ancillary %d" % (seed, index)).randrange(1 << 32)


def pixels_fixed(value):
    """A coordinate term in pixels as a 12-fraction-bit register value."""
    return int(round(value * 4096))


class Scenario:
    def __init__(self, name, purpose, raster, static_records, seed,
                 slink_offset_ps=7310, symbology_lead_lines=0.0, symbology_bit_offset=0,
                 video_bit_offset=0, video_disparity=-1, video_width=None, eco=False):
        self.name = name
        self.eco = eco
        self.video_width = video_width or raster["h_active"]
        self.purpose = purpose
        self.raster = raster
        self.static_records = static_records
        self.seed = seed
        self.slink_offset_ps = slink_offset_ps
        self.offset_ns = slink_offset_ps / 1000.0
        self.lead_ns = symbology_lead_lines * self.line_ns
        self.video = Stream(video_bit_offset, video_disparity)
        self.symbology = Stream(symbology_bit_offset)
        self.frame_entries = (raster["v_total"] * self.line_ns
                              + 2 * STRETCH_PIXELS * core.CORE_PERIOD_NS) / LINK_PERIOD_NS
        self.video_frames = []
        self.next_start = None
        self.reset = None
        self.flags = 0
        self.details = []

    @property
    def line_ns(self):
        return 2 * self.raster["h_total"] * core.CORE_PERIOD_NS

    # CONTENT
    def video_line(self, frame, line, length=None):
        rng = random.Random("%s video %d %d" % (self.seed, frame, line))
        return bytes(rng.randrange(256) for _ in range(length or self.video_width))

    def coverage_line(self, frame, line, length=None):
        rng = random.Random("%s coverage %d %d" % (self.seed, frame, line))
        out = []
        for _ in range(length or self.raster["h_active"]):
            first = rng.randrange(16) if rng.random() < 0.45 else 0
            second = rng.randrange(16) if rng.random() < 0.35 else 0
            out.append(first | (second << 4))
        return bytes(out)

    @staticmethod
    def words_of(data):
        return [int.from_bytes(data[index:index + 4], "big") for index in range(0, len(data), 4)]

    # STREAM LAYOUT
    def to_entry(self, time, link):
        offset = self.offset_ns if link == "symbology" else 0.0
        entry = (time - offset) / LINK_PERIOD_NS
        return int(math.ceil(entry / 2.0)) * 2

    def startup(self, records=None, video=True, symbology_lead_in=None):
        """Sync on both links and the first container, which programs the chip.
        With video False the video link stays silent until its first frame, and
        a symbology lead-in as in frame() replaces the Idle words before the
        first container."""
        if video:
            self.video.idle(SYNC_IDLES)
        records = list(self.static_records if records is None else records)
        first, rest = records[:32], records[32:]
        if symbology_lead_in is None:
            self.symbology.idle(SYNC_IDLES)
        else:
            self._lead_in(self.symbology, STARTUP_SILENCE + 4, symbology_lead_in)
        self.symbology.frame("sofi3", fc_header(), record_words(first))
        if rest:
            self.symbology.idle_until(self.to_entry(1.3 * RESET_LINE_NS, "symbology"))
            self.symbology.frame("sofi3", fc_header(), record_words(rest))

    def first_lock_start(self, after_ns=None):
        """Video frame start that puts the first start time S a little after the
        display first waits at the end of a frame of the new raster. The first
        new line may still have the reset length, so two reset lines are allowed."""
        if after_ns is None:
            after_ns = 2 * RESET_LINE_NS
        wait = after_ns + (self.raster["v_total"] - 2) * self.line_ns
        target = wait + 3 * self.line_ns
        line_frame_ns = (18 + self.video_width // 2) * LINK_PERIOD_NS
        start = target - 16.75 * self.line_ns - line_frame_ns \
            - LINES_BEFORE_ACTIVE * self.line_ns
        return start / LINK_PERIOD_NS

    def frame(self, video=True, symbology=True, records=(), shift=0.0, video_faults=None,
              symbology_faults=None, symbology_stop=None, coverage=None, video_lines=None,
              symbology_lines=None, video_ancillary=0, symbology_second_header=None,
              symbology_header=True, header_adjacent=False, adjacent_lines=None,
              video_lead_in=None, symbology_lead_in=None, video_line_stop=None,
              symbology_line_stop=None, video_delays=None, video_lengths=None,
              records_frame=None, symbology_header_lead=0.0, symbology_times=None,
              video_header_lead=None):
        """Lay out one frame period on both links starting at self.next_start
        (video entries) moved by shift entries. Returns the video frame index or None.
        video_ancillary words of ancillary data lengthen the video container header,
        which then starts early enough to end where a plain one would.
        symbology_second_header sends a header frame without records that many
        line times after the symbology container start, and symbology_header
        False leaves out the first one, so the lines come without an SOFi3.

        header_adjacent ends each container header where its line 0 starts, with
        no Idle between. adjacent_lines maps a line to the number of Idle words
        after it, behind which the next line follows at once. A lead-in of
        ("silence",) keeps the link silent until two Idle words before the
        header, and ("resync", offset) ends sync with a burst of zero groups and
        resumes at that bit offset two Idle words before the header, so that
        the header's K28.5 completes acquisition. A line stop (where, line,
        periods) stops the link clock for that many periods in the middle of
        that line frame ("inside"), two payload words before its end ("late") or in
        the Idle gap after it ("gap").
        video_delays sends the video lines it names that many line times late,
        and video_lengths gives the pixels of some video lines by line number.
        symbology_times sends the symbology lines it names at the line time of
        another line, so that lines can be sent out of order.
        records_frame (entry, records) sends one more header frame with these
        records among or after the symbology lines, its EOF ending at that
        symbology entry. A third member gives the frame's faults. symbology_header_lead sends the symbology container
        header that many line times early, and its lines where they were.
        video_header_lead starts the video container header that many line times
        before its line 0, and the lines stay where they were."""
        start = self.next_start + shift
        self.next_start += self.frame_entries
        start_ns = start * LINK_PERIOD_NS
        video_faults = video_faults or {}
        symbology_faults = symbology_faults or {}
        adjacent_lines = adjacent_lines or {}
        index = len(self.video_frames)
        lines = range(self.raster["v_active"])

        # VIDEO CONTAINER
        eof_line0 = None
        if video:
            stream = self.video
            ancillary = [ancillary_word(index, self.seed) for index in range(video_ancillary)]
            header = [0] * CONTAINER_HEADER_WORDS + ancillary
            if header_adjacent:
                header_entry = self.to_entry(start_ns + LINES_BEFORE_ACTIVE * self.line_ns,
                                             "video") - frame_entries(header)
            elif video_header_lead is not None:
                header_entry = self.to_entry(
                    start_ns + (LINES_BEFORE_ACTIVE - video_header_lead) * self.line_ns, "video")
            else:
                header_entry = self.to_entry(start_ns - 2 * len(ancillary) * LINK_PERIOD_NS,
                                             "video")
            self._lead_in(stream, header_entry, video_lead_in)
            stream.frame("sofi3", fc_header(), header, faults=video_faults.get("header"))
            follow = 0 if header_adjacent else None
            for line in (video_lines if video_lines is not None else lines):
                line_ns = start_ns + (LINES_BEFORE_ACTIVE + line) * self.line_ns
                line_ns += (video_delays or {}).get(line, 0.0) * self.line_ns
                self._line_start(stream, self.to_entry(line_ns, "video"), follow)
                length = (video_lengths or {}).get(line)
                payload = self.words_of(self.video_line(index, line, length))
                end = self._line(stream, line, payload, video_faults.get(line), video_line_stop)
                if line == 0:
                    eof_line0 = end
                follow = adjacent_lines.get(line)
            if eof_line0 is None:
                eof_line0 = self.to_entry(start_ns + (LINES_BEFORE_ACTIVE + 1) * self.line_ns,
                                          "video")
            self.video_frames.append({"eof": eof_line0, "compare": True})

        # SYMBOLOGY CONTAINER
        if symbology:
            stream = self.symbology
            sym_ns = start_ns - self.lead_ns
            header = record_words(records)
            if header_adjacent and symbology_header:
                header_entry = self.to_entry(sym_ns + LINES_BEFORE_ACTIVE * self.line_ns,
                                             "symbology") - frame_entries(header)
            else:
                header_entry = self.to_entry(sym_ns - symbology_header_lead * self.line_ns,
                                             "symbology")
            self._lead_in(stream, header_entry, symbology_lead_in)
            if symbology_stop is not None:
                words, periods = symbology_stop
                stream.frame("sofi3", fc_header(), header, stop_after=words)
                stream.stop_clock(periods)
                return index if video else None
            follow = None
            if symbology_header:
                stream.frame("sofi3", fc_header(), header,
                             faults=symbology_faults.get("header"))
                follow = 0 if header_adjacent else None
            if symbology_second_header is not None:
                stream.idle_until(self.to_entry(sym_ns + symbology_second_header * self.line_ns,
                                                "symbology"))
                stream.frame("sofi3", fc_header(), [])
            for line in (symbology_lines if symbology_lines is not None else lines):
                slot = (symbology_times or {}).get(line, line)
                line_ns = sym_ns + (LINES_BEFORE_ACTIVE + slot) * self.line_ns
                line_entry = self.to_entry(line_ns, "symbology")
                if records_frame is not None and records_frame[0] < line_entry:
                    self._records_frame(stream, records_frame)
                    records_frame = None
                    follow = None
                self._line_start(stream, line_entry, follow)
                data = coverage(index, line) if coverage else self.coverage_line(index, line)
                self._line(stream, line, self.words_of(data), symbology_faults.get(line),
                           symbology_line_stop)
                follow = adjacent_lines.get(line)
            if records_frame is not None:
                self._records_frame(stream, records_frame)
        return index if video else None

    @staticmethod
    def _records_frame(stream, records_frame):
        end, words = records_frame[0], record_words(records_frame[1])
        faults = records_frame[2] if len(records_frame) > 2 else None
        stream.idle_until(end + 1 - frame_entries(words))
        stream.frame("sofi3", fc_header(), words, faults=faults)

    @staticmethod
    def _lead_in(stream, header_entry, lead_in):
        if lead_in is None:
            stream.idle_until(header_entry)
        elif lead_in[0] == "silence":
            stream.silence_until(header_entry - 4)
            stream.idle(2)
        elif lead_in[0] == "resync":
            stream.idle_until(header_entry - 12)
            stream.resync(RESYNC_ENTRIES, lead_in[1])
            stream.idle(2)
        else:
            raise ValueError(lead_in)

    @staticmethod
    def _line_start(stream, entry, follow):
        if follow is None:
            stream.idle_until(entry)
        else:
            stream.idle(follow)

    def _line(self, stream, line, payload, faults, stop):
        last = line == self.raster["v_active"] - 1
        if stop is not None and stop[0] in ("inside", "late") and stop[1] == line:
            words = len(payload) // 2 if stop[0] == "inside" else 6 + len(payload) - 2
            stream.frame("sofn3", fc_header(line + 1), payload, stop_after=words)
            stream.stop_clock(stop[2])
            return None
        end = stream.frame("sofn3", fc_header(line + 1), payload, "eoft" if last else "eofn",
                           faults=faults)
        if stop is not None and stop[0] == "gap" and stop[1] == line:
            stream.idle(GAP_STOP_IDLES)
            stream.stop_clock(stop[2])
        return end

    def skip(self, periods=1.0):
        self.next_start += periods * self.frame_entries

    # MODEL AND FILES
    def simulate(self, end_ns):
        self.end_ns = end_ns
        vlink = self.video.finish()
        slink = self.symbology.finish()
        self.vlink, self.slink = vlink, slink
        self.run = ChipRun(vlink, slink, self.slink_offset_ps, end_ns, self.raster["h_total"],
                           self.reset, eco=self.eco).simulate()
        self._expectations()
        return self

    def remodel(self, eco):
        """The same streams through the frozen (eco False) or the ECO model."""
        other = copy.copy(self)
        other.eco = eco
        other.run = ChipRun(self.vlink, self.slink, self.slink_offset_ps, self.end_ns,
                            self.raster["h_total"], self.reset, eco=eco).simulate()
        other._expectations()
        return other

    def _expectations(self):
        h_active = self.raster["h_active"]
        v_active = self.raster["v_active"]
        line_ns = self.line_ns
        per_variant = [ChipRun.frame_list(model) for model in self.run.models]
        ambiguous = [time for model in self.run.models for time in model.ambiguous]
        unsure_alarm = set()
        self.images = []
        self.alarms = []
        self.surveys = []
        self.levels = []
        self.frame_starts = []
        for frame_index, video_frame in enumerate(self.video_frames):
            t_f = video_frame["eof"] * LINK_PERIOD_NS
            low = t_f + 16 * line_ns
            high = t_f + 18.5 * line_ns
            image = None
            alarm_values = set()
            surveys = set()
            levels = set()
            starts = []
            compare = video_frame["compare"]
            margin = self.run.models[0].margin
            boundary = None
            if any(low - 2 * margin <= time <= high + 2 * margin for time in ambiguous):
                compare = False
                unsure_alarm.update((frame_index, frame_index + 1))
            for model, frames in zip(self.run.models, per_variant):
                margin = model.margin
                begin = FRAME_BEGIN_CYCLES * core.CORE_PERIOD_NS
                near = [frame for frame in frames if frame["locked"]
                        and low - margin <= frame["start"] + begin <= high + margin]
                inside = [frame for frame in near
                          if low + margin <= frame["start"] + begin <= high - margin]
                if len(near) != 1 or len(inside) != 1:
                    compare = False
                    alarm_values.add(2)
                    continue
                frame = inside[0]
                alarm_values.add(frame["alarm"])
                starts.append(frame["start"])
                if self.eco:
                    for regs in model.registers_during(frame["start"] - margin,
                                                       frame["start"] + margin):
                        counts, _ = self.run.survey(regs)
                        surveys.add(tuple(sorted(counts.items())))
                        levels.add(regs[core.BORDER_LEVEL])
                if not compare:
                    continue
                # Every variant blanks from the nominal one's boundary.
                if model is self.run.models[0]:
                    boundary = ChipRun.lock_loss_boundary(frame)
                if (boundary is None) != (ChipRun.lock_loss_boundary(frame) is None):
                    compare = False
                    continue
                rendered = self.run.render(model, frame, boundary)
                if rendered is None or rendered.shape != (v_active, h_active):
                    compare = False
                    continue
                image = rendered if image is None else \
                    np.where(image == rendered, rendered, pixels.UNKNOWN)
            if compare and image is not None and (image >= 0).any():
                self.images.append(image)
            else:
                self.images.append(None)
            self.alarms.append(alarm_values.pop() if len(alarm_values) == 1 else 2)
            self.surveys.append(dict(surveys.pop()) if len(surveys) == 1 else None)
            self.levels.append(levels.pop() if len(levels) == 1 else None)
            self.frame_starts.append(starts[0] if starts else None)
        for frame_index in unsure_alarm:
            if frame_index < len(self.alarms):
                self.alarms[frame_index] = 2

    def notes(self):
        return sorted({reason for model in self.run.models for _, reason in model.notes})

    def final_states(self):
        locked = {model.final_locked for model in self.run.models}
        vsync = {model.video_events.final_sync for model in self.run.models}
        ssync = {model.symbology_events.final_sync for model in self.run.models}
        return locked, vsync, ssync

    def write(self, folder, stimulus=None):
        """Write the case files. With stimulus, a folder relative to this one, the link
        streams are links to the files there."""
        folder.mkdir(parents=True, exist_ok=True)
        command = "model/generate_cases.py --eco" if self.eco else "model/generate_cases.py"
        header = "// generated by %s from model/ (do not edit)\n" % command
        header += "// %s\n" % self.purpose
        locked, vsync, ssync = self.final_states()
        if len(vsync) != 1 or len(ssync) != 1:
            raise RuntimeError("%s: link sync at the end depends on timing" % self.name)
        flags = self.flags
        if locked == {True}:
            flags |= FLAG_LOCKED_AT_END
        compared = sum(1 for image in self.images if image is not None)
        raster = self.raster
        rst_assert, rst_release = self.reset if self.reset else (0, 0)
        params = [len(self.vlink), len(self.slink), raster["h_active"], raster["h_sync_start"],
                  raster["h_sync_end"], raster["h_total"], raster["v_active"],
                  raster["v_sync_start"], raster["v_sync_end"], raster["v_total"],
                  len(self.video_frames), compared, rst_assert, rst_release,
                  self.slink_offset_ps, int(math.ceil(self.end_ns / core.CORE_PERIOD_NS)),
                  flags, int(vsync.pop()), int(ssync.pop())]
        write_lines(folder / "params.hex", header, ["%08x" % value for value in params])
        for link, entries in (("vlink.hex", self.vlink), ("slink.hex", self.slink)):
            path = folder / link
            if path.is_symlink() or path.exists():
                path.unlink()
            if stimulus is None:
                write_lines(path, header, ["%06x" % value for value in entries])
            else:
                path.symlink_to(pathlib.PurePosixPath(stimulus) / link)
        rows = []
        for frame, image, alarm in zip(self.video_frames, self.images, self.alarms):
            rows.append("%08x" % frame["eof"])
            rows.append("%08x" % ((1 if image is not None else 0) | (alarm << 1)))
        write_lines(folder / "frames.hex", header, rows)
        expect = []
        for image in self.images:
            if image is None:
                expect += ["800"] * (raster["v_active"] * raster["h_active"])
            else:
                expect += ["800" if value < 0 else "%03x" % value for value in image.ravel()]
        write_lines(folder / "expect.hex", header, expect)
        return {"vlink": len(self.vlink), "slink": len(self.slink),
                "frames": len(self.video_frames), "compared": compared,
                "alarms": self.alarms, "flags": flags, "cycles": params[15],
                "dont_care": sum(int((image < 0).sum()) for image in self.images
                                 if image is not None),
                "notes": self.notes()}


def write_lines(path, header, rows):
    with open(path, "w") as handle:
        handle.write(header)
        if rows:
            handle.write("\n".join(rows))
            handle.write("\n")
