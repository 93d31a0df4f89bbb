import math

import numpy as np

from . import core, pixels
from .link import LINK_PERIOD_NS, CLOCK_STOPPED, Receiver

LINK_RESET_ENTRIES = 5
CLOCK_LOSS_CYCLES = 35
FRAME_BEGIN_CYCLES = 10
# A video clock loss in lock is placed against the raster from the nominal latencies,
# and the chip's display runs this much later against the clock loss than the model's,
# as traced on the RTL (frame starts 101 to 114 ns later, the loss 11 ns earlier).
# A pixel within one pixel of the traced boundary is don't care.
LOCK_LOSS_LEAD_NS = 118.0


def stopped_ranges(entries):
    ranges = []
    first = None
    for index, word in enumerate(entries):
        if word & CLOCK_STOPPED:
            if first is None:
                first = index
        elif first is not None:
            ranges.append((first, index))
            first = None
    if first is not None:
        ranges.append((first, len(entries)))
    return ranges


class ChipRun:
    """One run: streams in, per-variant core models and frame expectations out."""

    def __init__(self, vlink, slink, slink_offset_ps, end_ns, h_total, reset=None, eco=False):
        self.eco = eco
        self.surveys = {}
        self.vlink = vlink
        self.slink = slink
        self.offset_ns = slink_offset_ps / 1000.0
        self.end_ns = end_ns
        self.line_ns = 2 * h_total * core.CORE_PERIOD_NS
        self.reset = reset
        self.models = []

    def _entry_at(self, time, link):
        offset = self.offset_ns if link == "symbology" else 0.0
        return max(0, math.ceil((time - offset) / LINK_PERIOD_NS))

    def simulate(self):
        chip_resets = []
        base = {"video": [], "symbology": []}
        if self.reset:
            first, last = self.reset
            chip_resets.append((first * LINK_PERIOD_NS, last * LINK_PERIOD_NS))
            for link in base:
                base[link].append((self._entry_at(first * LINK_PERIOD_NS, link),
                                   self._entry_at(last * LINK_PERIOD_NS, link) + 2))
        clock_losses = []
        for link, entries in (("video", self.vlink), ("symbology", self.slink)):
            offset = self.offset_ns if link == "symbology" else 0.0
            for first, end in stopped_ranges(entries):
                base[link].append((first, end + LINK_RESET_ENTRIES))
                clock_losses.append(
                    (link, first * LINK_PERIOD_NS + offset
                     + CLOCK_LOSS_CYCLES * core.CORE_PERIOD_NS))
        for timing in core.variants(self.line_ns):
            restarts = []
            for _ in range(6):
                resets = {link: list(ranges) for link, ranges in base.items()}
                for link, time in restarts:
                    entry = self._entry_at(time, link)
                    resets[link].append((entry, entry + LINK_RESET_ENTRIES))
                video = Receiver().run(self.vlink, resets["video"])
                symbology = Receiver(records=True).run(self.slink, resets["symbology"])
                model = core.CoreModel(video, symbology, self.offset_ns, timing, self.end_ns,
                                       chip_resets, clock_losses, eco=self.eco).run()
                found = [(link, round(time, 3)) for link, time in model.restarts]
                if found == [(link, round(time, 3)) for link, time in restarts]:
                    break
                restarts = model.restarts
            else:
                raise RuntimeError("link restarts do not settle")
            model.video_events = video
            model.symbology_events = symbology
            if self.eco:
                self._border_events(model)
            self.models.append(model)
        return self

    # BORDER LEVEL (ECO DESIGN)
    def survey(self, regs):
        """Outside pixels of a frame shown with these registers, by kind, and the first one."""
        key = core.display_key(regs)
        if key not in self.surveys:
            self.surveys[key] = border_survey(regs)
        return self.surveys[key]

    def _border_events(self, model):
        """An alarm event in every locked frame that shows an outside pixel."""
        margin = model.margin
        for index, record in enumerate(model.frames):
            if record["start"] is None or not record["locked"]:
                continue
            end = model.end_ns
            if index + 1 < len(model.frames):
                following = model.frames[index + 1]
                end = following["start"] if following["start"] is not None \
                    else following["reset"]
            if record["lock_lost"] is not None:
                end = min(end, record["lock_lost"])
            times = []
            for regs in model.registers_during(record["start"] - margin,
                                               record["start"] + margin):
                _, first = self.survey(regs)
                if first is None:
                    times.append(None)
                    continue
                line, column = first
                line_ns = 2 * regs[core.H_TOTAL] * core.CORE_PERIOD_NS
                times.append(record["start"] + line * line_ns
                             + 2 * column * core.CORE_PERIOD_NS)
            shown = [time for time in times if time is not None and time < end - margin]
            near = [time for time in times
                    if time is not None and end - margin <= time < end + margin]
            if shown and len(shown) == len(times):
                model.alarm(min(shown), "outside pixel shown")
            elif shown or near:
                model.alarm(min(shown + near), "outside pixel shown", certain=False)

    # FRAMES OF ONE VARIANT
    @staticmethod
    def frame_list(model):
        """Displayed frames with their end, alarm reading and whether they ran whole."""
        frames = []
        epoch = []
        for record in model.frames + [{"start": None, "reset": model.end_ns}]:
            if record["start"] is None:
                for index, frame in enumerate(epoch):
                    frame["end"] = epoch[index + 1]["start"] if index + 1 < len(epoch) \
                        else record["reset"]
                    frame["previous"] = epoch[index - 1]["start"] if index else None
                frames += epoch
                epoch = []
            else:
                epoch.append(dict(record))
        for frame in frames:
            frame["alarm"] = alarm_reading(model, frame)
        return frames

    @staticmethod
    def lock_loss_boundary(frame):
        """Raster position, in pixels from the start of a frame, from which the display
        reaches its pixels out of lock after a video clock loss, or None."""
        if frame["lock_cause"] != "video clock lost":
            return None
        return (frame["lock_lost"] - frame["start"] - LOCK_LOSS_LEAD_NS) / (2 * core.CORE_PERIOD_NS)

    def render(self, model, frame, boundary=None):
        """Expected disp_video of one locked frame, UNKNOWN where undecided. With a
        boundary from lock_loss_boundary, the pixels that the display reaches out of
        lock from there on are 0."""
        margin = model.margin
        candidates = model.registers_during(frame["start"] - margin, frame["start"] + margin)
        raster = {(regs[core.H_ACTIVE], regs[core.V_ACTIVE], regs[core.H_TOTAL])
                  for regs in candidates}
        if len(raster) != 1:
            return None
        h_active, v_active, h_total = raster.pop()
        line_ns = 2 * h_total * core.CORE_PERIOD_NS
        active_end = frame["start"] + (v_active - 1) * line_ns \
            + 2 * h_active * core.CORE_PERIOD_NS + margin
        if frame["lock_lost"] is not None and frame["lock_lost"] < active_end and boundary is None:
            return None
        if frame["end"] < active_end:
            return None
        image = None
        seen = set()
        for regs in candidates:
            key = core.display_key(regs)
            if key in seen:
                continue
            seen.add(key)
            out = self._render_with(model, frame["start"], regs, line_ns)
            image = out if image is None else np.where(image == out, out, pixels.UNKNOWN)
        if boundary is not None:
            index = np.arange(v_active)[:, None] * h_total + np.arange(h_active)[None, :]
            image = np.where(index >= boundary + 1, 0, image)
            image = np.where(abs(index - boundary) < 1, pixels.UNKNOWN, image)
        return image

    def _render_with(self, model, start, regs, line_ns):
        h_active = regs[core.H_ACTIVE]
        v_active = regs[core.V_ACTIVE]
        coef_u = pixels.coefficient_matrix([regs[core.COEF_U + k] for k in range(16)])
        coef_v = pixels.coefficient_matrix([regs[core.COEF_V + k] for k in range(16)])
        points = [regs[core.CURVE + k] for k in range(17)]
        image = np.empty((v_active, h_active), dtype=np.int16)
        for y in range(v_active):
            line_start = start + y * line_ns
            window = window_at(model, line_start,
                               line_start + 2 * h_active * core.CORE_PERIOD_NS)
            u = pixels.forward_differences(pixels.line_coefficients(coef_u, y), h_active)
            v = pixels.forward_differences(pixels.line_coefficients(coef_v, y), h_active)
            if self.eco:
                sample, _ = pixels.fetch_border(window, u, v, y, h_active, v_active,
                                                regs[core.BORDER_LEVEL])
            else:
                sample = pixels.fetch(window, u, v)
            image[y] = pixels.curve(sample, points)
        return image


def border_survey(regs):
    h_active = regs[core.H_ACTIVE]
    v_active = regs[core.V_ACTIVE]
    coef_u = pixels.coefficient_matrix([regs[core.COEF_U + k] for k in range(16)])
    coef_v = pixels.coefficient_matrix([regs[core.COEF_V + k] for k in range(16)])
    counts = {}
    first = None
    for y in range(v_active):
        u = pixels.forward_differences(pixels.line_coefficients(coef_u, y), h_active)
        v = pixels.forward_differences(pixels.line_coefficients(coef_v, y), h_active)
        flags = pixels.neighbour_flags(u, v, y, h_active, v_active)
        for name, mask in pixels.border_kinds(flags, y, h_active, v_active).items():
            counts[name] = counts.get(name, 0) + int(mask.sum())
            if name == "outside" and first is None and mask.any():
                first = (y, int(np.argmax(mask)))
    return counts, first


def window_at(model, read_start, read_end):
    """Window contents for reads in [read_start, read_end]; cells that a write
    near that time may or may not have reached are UNKNOWN."""
    margin = model.margin
    window = np.full((pixels.WINDOW_LINES, pixels.WINDOW_COLUMNS), pixels.UNKNOWN,
                     dtype=np.int16)
    for write_start, write_end, slot, values in model.writes:
        if write_start >= read_end + margin:
            break
        if slot is None:
            window[:] = pixels.UNKNOWN
            continue
        count = len(values)
        if write_end <= read_start - margin:
            window[slot, :count] = values
        else:
            old = window[slot, :count]
            window[slot, :count] = np.where(old == values, values, pixels.UNKNOWN)
    return window


def alarm_reading(model, frame):
    """stat_alarm during a frame: 0, 1, or 2 when undecided."""
    if frame["previous"] is None:
        return 0
    first, last = frame["previous"], frame["start"]
    unsure = False
    for time, _, certain in model.alarm_events:
        if first <= time < last:
            if certain:
                return 1
            unsure = True
    for intervals in model.absence.values():
        for begin, end in intervals:
            if begin < last and end > first:
                return 1
    return 2 if unsure else 0
