import argparse
import pathlib
import sys

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
    __package__ = "model"

from model import core, pixels  # noqa: E402
from model.link import fc_header  # noqa: E402
from model.scenario import (Scenario, raster_records, map_records, pixels_fixed,  # noqa: E402
                            record_words,
                            FLAG_WORKLOAD, FLAG_VSYNC_INTERVAL, FLAG_NEVER_LOCK,
                            LINES_BEFORE_ACTIVE, STRETCH_PIXELS)
from model.link import LINK_PERIOD_NS, D  # noqa: E402
from model.chip import ChipRun, CLOCK_LOSS_CYCLES, LOCK_LOSS_LEAD_NS  # noqa: E402

# RASTERS
SMALL = {"h_active": 64, "h_sync_start": 72, "h_sync_end": 80, "h_total": 96,
         "v_active": 32, "v_sync_start": 35, "v_sync_end": 38, "v_total": 50}
WIDE = dict(SMALL, h_active=96, h_sync_start=104, h_sync_end=112, h_total=128)
WORKLOAD = {"h_active": 1024, "h_sync_start": 1072, "h_sync_end": 1136, "h_total": 1200,
            "v_active": 40, "v_sync_start": 42, "v_sync_end": 44, "v_total": 58}
RESET_RASTER = {"h_active": 1024, "h_sync_start": 1072, "h_sync_end": 1136, "h_total": 1200,
                "v_active": 768, "v_sync_start": 771, "v_sync_end": 777, "v_total": 800}

LEVELS = 0x30E0


# MAPS
def identity_like(raster):
    """Gentle map inside the written columns, two lines of vertical travel."""
    width = raster["h_active"]
    height = raster["v_active"]
    u = {(0, 0): pixels_fixed(0.25), (1, 0): pixels_fixed((width - 2) / (width - 1) * 1024),
         (0, 1): pixels_fixed(0.4 / (height - 1) * 1024)}
    v = {(0, 0): pixels_fixed(-2.0), (1, 0): pixels_fixed(4.5 / (width - 1) * 1024),
         (0, 1): pixels_fixed(1024)}
    return u, v


def vertical_limits(raster):
    """Map that reads from 14 lines above to 14 lines below the display line."""
    width = raster["h_active"]
    u, _ = identity_like(raster)
    v = {(0, 0): pixels_fixed(-14.0), (1, 0): pixels_fixed(28.9 / (width - 1) * 1024),
         (0, 1): pixels_fixed(1024)}
    return u, v


def workload_map():
    u = {(1, 0): pixels_fixed(1024 + 13.2), (2, 0): pixels_fixed(-13.2)}
    v = {(0, 0): pixels_fixed(-14.0), (1, 0): pixels_fixed(20.0), (3, 0): pixels_fixed(8.9),
         (0, 1): pixels_fixed(1024)}
    return u, v


def fetch_step_map(column=62):
    """Identity map plus a cubic term in v that sits on the rounding edges.

    COEF_V[3][0] is the smallest c[3] that leaves v at the given column one
    count below a 1/16 pixel step. COEF_V[3][1] and [3][2] put the floors of
    the Horner steps on their edges at lines 27 to 31, so that setting bit 8
    of COEF_V[3][3] carries through all three floors and moves the pixel at
    the column across the step on each of those lines. Bits 7 to 22 each
    move at least one pixel. The term shifts v by about 1/16 pixel at most.
    A later COEF_V[0][0] keeps the edge only if it is a whole number of
    1/16 pixels."""
    cube = column ** 3
    cubic = -(-((1 << 38) - cube) // cube)
    u = {(1, 0): 1 << 22}
    v = {(0, 1): 1 << 22, (3, 0): cubic, (3, 1): 64, (3, 2): -992}
    return u, v


def gamma_curve():
    return [(core.CURVE + k, min(1023, round(1023 * (k / 16) ** 0.8))) for k in range(17)]


def static_records(raster, maps, levels=LEVELS, curve=()):
    u, v = maps
    return (raster_records(raster) + [(core.PLANE_LEVEL, levels)]
            + map_records(core.COEF_U, u) + map_records(core.COEF_V, v) + list(curve))


def end_after(scenario, frames_after_last=1.0):
    """Run end: the last video frame displayed whole, plus a little."""
    last = scenario.video_frames[-1]["eof"] * LINK_PERIOD_NS
    return last + (17.0 + scenario.raster["v_active"] + frames_after_last) * scenario.line_ns


# RUNS
def run_workload():
    maps = workload_map()
    scenario = Scenario("workload", "sustained full-width run at the real core period", WORKLOAD,
                  static_records(WORKLOAD, maps, curve=gamma_curve()), "workload",
                  symbology_bit_offset=6)
    scenario.flags = FLAG_WORKLOAD | FLAG_VSYNC_INTERVAL
    scenario.startup()
    scenario.next_start = scenario.first_lock_start()
    for _ in range(4):
        scenario.frame()
    return scenario.simulate(end_after(scenario, 1.0))


def run_idle():
    scenario = Scenario("idle", "both links send only Idles, the video link at positive running "
                  "disparity; the display runs free at the reset raster",
                  RESET_RASTER, [], "idle", video_bit_offset=18, video_disparity=1)
    scenario.flags = FLAG_NEVER_LOCK
    scenario.video.idle(32)
    scenario.symbology.idle(32)
    return scenario.simulate(5 * 2 * 1200 * core.CORE_PERIOD_NS)


def run_link_absence():
    raster = SMALL
    scenario = Scenario("link_absence", "symbology absent for two frames, then video absent for two, "
                  "then symbology lines without a container start",
                  raster, static_records(raster, identity_like(raster)), "link_absence")
    scenario.flags = FLAG_VSYNC_INTERVAL
    scenario.startup()
    scenario.next_start = scenario.first_lock_start()
    scenario.frame()
    scenario.frame()
    scenario.frame(symbology=False)
    scenario.frame(symbology=False)
    scenario.frame()
    scenario.frame()
    scenario.frame(video=False)
    scenario.frame(video=False)
    scenario.skip(0.5)
    scenario.frame()
    # Symbology lines keep coming without a container start, so the link goes
    # absent V_TOTAL + 16 lines after the last SOFi3 although every video line
    # finds its symbology line. The lines carry coverage 0, which is what an
    # absent link gives.
    scenario.frame(symbology_header=False, coverage=blank_coverage(scenario))
    scenario.frame()
    scenario.frame()
    return scenario.simulate(end_after(scenario))


def small_run(name, purpose, raster=SMALL, maps=None, **options):
    maps = maps or identity_like(raster)
    scenario = Scenario(name, purpose, raster, static_records(raster, maps), name, **options)
    scenario.flags = FLAG_VSYNC_INTERVAL
    scenario.startup()
    scenario.next_start = scenario.first_lock_start()
    return scenario


def small_run_after(name, purpose, video=True, symbology_lead_in=None, **options):
    """A small run whose start-up lets the links come up as given."""
    raster = SMALL
    scenario = Scenario(name, purpose, raster, static_records(raster, identity_like(raster)), name,
                        **options)
    scenario.flags = FLAG_VSYNC_INTERVAL
    scenario.startup(video=video, symbology_lead_in=symbology_lead_in)
    scenario.next_start = scenario.first_lock_start()
    return scenario


def line_entry(scenario, frame_index, line, fraction):
    """Video entry a fraction of the way through the line frame of a frame."""
    start = scenario.next_start + frame_index * scenario.frame_entries
    line_frame = 18 + scenario.raster["h_active"] // 2
    begin = start + (LINES_BEFORE_ACTIVE + line) * scenario.line_ns / LINK_PERIOD_NS
    return int(round(begin + fraction * line_frame))


def run_reset():
    scenario = small_run("reset", "rst_n asserted in the middle of a video line, both links running")
    static = scenario.static_records
    assert_entry = line_entry(scenario, 2, 5, 0.5)
    scenario.reset = (assert_entry, assert_entry + 120)
    scenario.frame()
    scenario.frame()
    # The registers are back at reset after the release, and the reset H_TOTAL
    # would hold lines for 1.5 reset lines each. A header-only container soon
    # after the release programs the raster before the next video frame.
    scenario.frame(symbology_lines=range(4))
    release_ns = scenario.reset[1] * LINK_PERIOD_NS
    scenario.symbology.idle_until(scenario.to_entry(release_ns + 5000.0, "symbology"))
    scenario.symbology.frame("sofi3", fc_header(), record_words(static))
    for _ in range(6):
        scenario.frame()
    return scenario.simulate(end_after(scenario))


# The restart loses all of video frame 2, so the short lines of frame 3 show frame 1
# past their end. Without them the lost frame shows only where line 0 reads above the
# top, which the ECO design fills with the border level.
RESTART_SHORT_LINES = range(12, 16)
RESTART_SHORT_LENGTH = 48


def run_vlink_restart():
    scenario = small_run("vlink_restart", "CONTROL bit 0 replayed between a video container "
                         "header and its line 0; short lines in the next frame show the frame "
                         "before the lost one past their end")
    scenario.frame()
    scenario.frame()
    scenario.frame(records=[(core.CONTROL, 1)])
    scenario.frame(video_lengths={line: RESTART_SHORT_LENGTH for line in RESTART_SHORT_LINES})
    for _ in range(3):
        scenario.frame()
    return scenario.simulate(end_after(scenario))


def run_slink_restart():
    scenario = small_run("slink_restart", "CONTROL bit 1 replayed while symbology lines are received; "
                   "records after the restart take effect; a restart that a second SOFi3 "
                   "soon ends still counts as absence")
    scenario.frame()
    scenario.frame()
    scenario.frame(records=[(core.CONTROL, 2)])
    scenario.frame(records=[(core.PLANE_LEVEL, 0xC010), (core.COEF_U + 0, pixels_fixed(0.5))])
    scenario.frame()
    # The restart lands about 2.1 line times into the container, before line 0
    # is sent, and the second header brings the link back before any line is
    # composed. Only the absence itself can raise the next frame's alarm.
    scenario.frame(records=[(core.CONTROL, 2)], symbology_second_header=2.5)
    scenario.frame()
    return scenario.simulate(end_after(scenario))


def run_slink_clock_stop():
    scenario = small_run("slink_clock_stop", "slink_clk stopped inside a container-header frame "
                   "with records, then restarted")
    scenario.frame()
    scenario.frame()
    lost = [(core.PLANE_LEVEL, 0x20F0), (core.COEF_V + 0, pixels_fixed(-1.0))]
    scenario.frame(records=lost, symbology_stop=(19, 240))
    for _ in range(4):
        scenario.frame()
    return scenario.simulate(end_after(scenario))


def blank_coverage(scenario):
    return lambda frame, line: bytes(scenario.raster["h_active"])


def run_link_errors():
    scenario = small_run("link_errors", "one fault of each kind on each link, in different frames",
                   video_bit_offset=5, symbology_bit_offset=13)
    corrupt_sof = (D(21, 5), D(22, 3), D(22, 1))
    scenario.frame()
    scenario.frame(video_faults={5: {"sof_chars": corrupt_sof}})
    scenario.frame(records=[(core.PLANE_LEVEL, 0x11EE)], symbology_faults={
        "header": {"sof_chars": (D(21, 5), D(22, 2), D(22, 0))}}, coverage=blank_coverage(scenario))
    scenario.frame(video_faults={10: {"char": ("code", 8, 1)}})
    scenario.frame(symbology_faults={12: {"char": ("code", 9, 2)}})
    scenario.frame(video_faults={3: {"char": ("disparity", 7, 0)}})
    scenario.frame(symbology_faults={20: {"char": ("disparity", 11, 3)}})
    scenario.frame(video_faults={7: {"char": ("control", 10, 1)}})
    scenario.frame(symbology_faults={9: {"char": ("control", 6, 2)}})
    scenario.frame(video_faults={15: {"crc": True}})
    scenario.frame(symbology_faults={4: {"crc": True}})
    scenario.frame()
    scenario.frame()
    # D11.7 in its alternate form at negative disparity decodes as a valid
    # character if the A7 rule is not applied, and the line would then pass.
    scenario.frame(video_faults={6: {"alternate": 10}})
    return scenario.simulate(end_after(scenario))


def run_skew(name, purpose, lead, shifts=(), symbology_lengths=None, **options):
    scenario = small_run(name, purpose, maps=vertical_limits(SMALL), symbology_lead_lines=lead,
                   **options)
    pixel_entries = 2 * core.CORE_PERIOD_NS / LINK_PERIOD_NS

    # Symbology pixels past the end of a short line count as coverage 0, while
    # the buffer slot still holds an older, longer line there.
    def varied(frame, line):
        length = symbology_lengths[(frame + line) % len(symbology_lengths)]
        return scenario.coverage_line(frame, line, length)

    for index in range(7):
        shift = shifts[index] if index < len(shifts) else (shifts[-1] if shifts else 0)
        coverage = varied if symbology_lengths and index >= 2 else None
        scenario.frame(shift=2 * round(shift * pixel_entries / 2), coverage=coverage)
    return scenario.simulate(end_after(scenario))


def run_skew_lead():
    return run_skew("skew_lead", "symbology two lines ahead; frame starts moved within the trim; "
                    "symbology lines shorter and longer than the video lines",
                    2.0, shifts=(0, -40, -30, -60, -40, -50, -50), symbology_bit_offset=9,
                    symbology_lengths=(64, 36, 96, 4, 60, 120, 24, 64, 44))


def run_skew_lag():
    return run_skew("skew_lag", "symbology half a line behind the video", -0.5,
                    video_bit_offset=17)


# ABSENCE WITH THE SYMBOLOGY AHEAD
# The symbology runs two lines ahead, so its link goes absent two lines before
# the end of the display frame that follows its last SOFi3, rather than on the
# frame boundary as in link_absence. That frame's alarm then depends on the
# exact count of V_TOTAL + 16 display lines.
def run_absence_lead():
    scenario = small_run("absence_lead", "symbology two lines ahead, then symbology lines without "
                         "a container start", maps=vertical_limits(SMALL), symbology_lead_lines=2.0)
    scenario.frame()
    scenario.frame()
    scenario.frame()
    scenario.frame(symbology_header=False, coverage=blank_coverage(scenario))
    scenario.frame()
    scenario.frame()
    return scenario.simulate(end_after(scenario))


# SYMBOLOGY PAIRING
# Every held symbology line is judged when a video line is composed, not only
# the oldest. In pairing_leftover the video link loses sync in line 1 of one
# container, which leaves its symbology lines 1 to 4 in the buffer and drops
# the next container's first lines. Those four are of an earlier container
# than the compositor's, so video line 0 of the next container must discard
# all of them, whatever their numbers, and the new line 4 then finds a slot.
# Video lines 1 to 3 go without symbology, since their own lines were dropped.
# Video lines of 96 pixels place the slot request of the new line 3 before
# that composition in every timing variant, and the one of line 4 after it.
PAIRING_RASTER = dict(SMALL, h_total=100, v_total=54)
LEFTOVER_WIDTH = 96
LEFTOVER_FRAME = 2
LEFTOVER_LINES = (1, 2, 3, 4)
LEFTOVER_FIRST_PAIRED = 4
# two code errors in each of the four groups of payload words 1 and 2
SYNC_LOSS_CHARS = [("code", 8, 0), ("code", 8, 2), ("code", 9, 0), ("code", 9, 2)]


def compositions(model, number, after, before=float("inf")):
    return [entry for entry in model.pairings
            if entry["number"] == number and after <= entry["time"] < before]


def paired_with(scenario, entry, frame, line):
    expected = np.frombuffer(scenario.coverage_line(frame, line), dtype=np.uint8)
    return entry["paired"] is not None and np.array_equal(entry["paired"], expected)


def run_pairing_leftover():
    scenario = small_run("pairing_leftover", "video sync lost in line 1 with the symbology two "
                         "lines ahead; the next container's video line 0 discards the left-over "
                         "symbology lines 1 to 4 of the earlier container", raster=PAIRING_RASTER,
                         symbology_lead_lines=2.0, video_width=LEFTOVER_WIDTH)
    scenario.frame()
    scenario.frame()
    scenario.frame(video_faults={1: {"chars": SYNC_LOSS_CHARS}})
    scenario.frame()
    scenario.frame()
    scenario.simulate(end_after(scenario))

    next_frame = LEFTOVER_FRAME + 1
    start = scenario.video_frames[next_frame]["eof"] * LINK_PERIOD_NS
    for variant, model in zip(("nominal", "early", "late"), scenario.run.models):
        first = compositions(model, 0, start)[0]
        if sorted(first["discarded"]) != list(LEFTOVER_LINES) or first["held"]:
            raise RuntimeError("pairing_leftover: %s: video line 0 discards %s and keeps %s"
                               % (variant, first["discarded"], first["held"]))
        for number in range(1, LEFTOVER_FIRST_PAIRED):
            if compositions(model, number, first["time"])[0]["paired"] is not None:
                raise RuntimeError("pairing_leftover: %s: video line %d is paired although its "
                                   "symbology line was dropped" % (variant, number))
        if not paired_with(scenario, compositions(model, LEFTOVER_FIRST_PAIRED, first["time"])[0],
                           next_frame, LEFTOVER_FIRST_PAIRED):
            raise RuntimeError("pairing_leftover: %s: video line %d is not paired with its own "
                               "container's symbology line" % (variant, LEFTOVER_FIRST_PAIRED))
        if not any("symbology line dropped" in note for time, note in model.notes
                   if time < first["time"]):
            raise RuntimeError("pairing_leftover: %s: no symbology line was dropped for a full "
                               "buffer" % variant)
        scenario.details.append("%s: video line 0 discards lines %s" % (
            variant, sorted(first["discarded"])))
    return scenario


# Symbology lines 11 and 10 of each container go out in that order, one line
# ahead, so line 11 is two lines ahead and line 10 on time. Line 10 is held
# behind line 11 when video line 10 is composed.
REORDER_TIMES = {11: 10, 10: 11}


def run_pairing_reorder():
    lines = list(range(SMALL["v_active"]))
    order = sorted(lines, key=lambda line: REORDER_TIMES.get(line, line))
    scenario = small_run("pairing_reorder", "symbology lines 11 and 10 sent in that order one line "
                         "ahead; video line 10 pairs with line 10 held behind line 11",
                         symbology_lead_lines=1.0)
    for _ in range(4):
        scenario.frame(symbology_lines=order, symbology_times=REORDER_TIMES)
    scenario.simulate(end_after(scenario))

    for variant, model in zip(("nominal", "early", "late"), scenario.run.models):
        for frame, video_frame in enumerate(scenario.video_frames):
            entry = compositions(model, 10, video_frame["eof"] * LINK_PERIOD_NS)[0]
            if 11 not in entry["held"] or not paired_with(scenario, entry, frame, 10):
                raise RuntimeError("pairing_reorder: %s: frame %d: video line 10 is not paired "
                                   "with line 10 held behind line 11" % (variant, frame))
        if any("without its symbology" in reason for _, reason, _ in model.alarm_events):
            raise RuntimeError("pairing_reorder: %s: a video line is composed without its "
                               "symbology line" % variant)
    return scenario


# LOST LINES AND VIDEO GAPS
# The symbology container count steps at each SOFi3 on the symbology link, so
# a container whose first lines are lost still counts once, and lines held
# across a video gap are judged by how many containers have begun since their
# slot request. Each container carries its own coverage, also while the video
# is absent, so that a line paired with another container's symbology line
# changes the picture.
LOST_FRAME = 2
GAP_FIRST_FRAMES = 2


def container_coverage(scenario, container):
    return lambda frame, line: scenario.coverage_line(container, line)


def pairing_run(name, purpose, raster=PAIRING_RASTER, **options):
    scenario = small_run(name, purpose, raster=raster, **options)
    scenario.containers = []
    return scenario


def pairing_frame(scenario, video=True, **options):
    """One frame period whose symbology container has its own coverage. Returns the video
    frame index or None."""
    container = len(scenario.containers)
    index = scenario.frame(video=video, coverage=container_coverage(scenario, container),
                           **options)
    scenario.containers.append(index)
    return index


def container_of(scenario, frame):
    return scenario.containers.index(frame)


def pairing_failures(scenario, frame, lines_without=()):
    """Lines of a video frame that are not composed as they should be in some timing variant:
    the lines named go without symbology and raise the alarm, every other line pairs with
    its own container's symbology line."""
    container = container_of(scenario, frame)
    start = scenario.video_frames[frame]["eof"] * LINK_PERIOD_NS
    end = (scenario.video_frames[frame + 1]["eof"] * LINK_PERIOD_NS
           if frame + 1 < len(scenario.video_frames) else float("inf"))
    failures = []
    if scenario.images[frame] is None:
        failures.append("frame %d is not compared" % frame)
    for variant, model in zip(("nominal", "early", "late"), scenario.run.models):
        missing = {time for time, reason, _ in model.alarm_events
                   if reason == "video line composed without its symbology line"}
        for number in range(scenario.raster["v_active"]):
            found = compositions(model, number, start, end)
            if len(found) != 1:
                failures.append("%s: frame %d: video line %d composed %d times"
                                % (variant, frame, number, len(found)))
                continue
            entry = found[0]
            if number in lines_without:
                if entry["paired"] is not None or entry["time"] not in missing:
                    failures.append("%s: frame %d: video line %d has symbology or no alarm"
                                    % (variant, frame, number))
            elif not paired_with(scenario, entry, container, number):
                failures.append("%s: frame %d: video line %d is not paired with its own "
                                "container's symbology line" % (variant, frame, number))
    return failures


def check_pairing(scenario, expectations):
    """Raise unless every frame is composed as expected, and unless a line paired with any
    other container's symbology line would show other pixels."""
    failures = []
    level1, level2 = LEVELS & 0xFF, LEVELS >> 8
    for frame, lines_without in expectations:
        failures += pairing_failures(scenario, frame, lines_without)
        own = container_of(scenario, frame)
        for number in range(scenario.raster["v_active"]):
            video = np.frombuffer(scenario.video_line(frame, number), dtype=np.uint8)
            blended = {container: pixels.blend(video, np.frombuffer(
                scenario.coverage_line(container, number), dtype=np.uint8), level1, level2)
                for container in range(len(scenario.containers))}
            same = [container for container, line in blended.items()
                    if container != own and np.array_equal(line, blended[own])]
            if same:
                failures.append("frame %d: video line %d looks the same with the symbology of "
                                "containers %s" % (frame, number, same))
    if failures:
        raise RuntimeError("%s: %s" % (scenario.name, "; ".join(failures[:6])))
    for frame, lines_without in expectations:
        scenario.details.append("frame %d (container %d): lines %s without symbology, the "
                                "others paired with their own container's lines"
                                % (frame, container_of(scenario, frame),
                                   list(lines_without) or "none"))


def run_pairing_lost_lag():
    scenario = pairing_run("pairing_lost_lag", "symbology half a line behind, line 0 of one "
                           "container lost to a bad CRC; only video line 0 goes without "
                           "symbology", symbology_lead_lines=-0.5)
    for frame in range(LOST_FRAME + 2):
        faults = {0: {"crc": True}} if frame == LOST_FRAME else None
        pairing_frame(scenario, symbology_faults=faults)
    scenario.simulate(end_after(scenario))
    check_pairing(scenario, [(LOST_FRAME, (0,)), (LOST_FRAME + 1, ())])
    return scenario


def run_pairing_lost_pair():
    scenario = pairing_run("pairing_lost_pair", "symbology lines 0 and 1 of one container lost "
                           "to bad CRCs; only video lines 0 and 1 go without symbology")
    for frame in range(LOST_FRAME + 2):
        faults = {0: {"crc": True}, 1: {"crc": True}} if frame == LOST_FRAME else None
        pairing_frame(scenario, symbology_faults=faults)
    scenario.simulate(end_after(scenario))
    check_pairing(scenario, [(LOST_FRAME, (0, 1)), (LOST_FRAME + 1, ())])
    return scenario


def pairing_gap(name, purpose, gap, symbology_lead_lines=0.0, **frame_options):
    """Video frames stop for gap containers while the symbology goes on, and return with
    the next container at the same offset."""
    scenario = pairing_run(name, purpose, symbology_lead_lines=symbology_lead_lines)
    for _ in range(GAP_FIRST_FRAMES):
        pairing_frame(scenario, **frame_options)
    for _ in range(gap):
        pairing_frame(scenario, video=False, **frame_options)
    returned = pairing_frame(scenario, **frame_options)
    pairing_frame(scenario, **frame_options)
    scenario.simulate(end_after(scenario))

    # The video link keeps its clock and sync through the gap, so only the absence of
    # frames ends lock.
    for variant, model in zip(("nominal", "early", "late"), scenario.run.models):
        if any(not in_sync for _, in_sync in model.video_events.sync[1:]):
            raise RuntimeError("%s: %s: the video link loses sync" % (name, variant))
        if [reason for _, reason, _, _ in model.lock_losses] != ["video absent"]:
            raise RuntimeError("%s: %s: lock losses %s" % (
                name, variant, [reason for _, reason, _, _ in model.lock_losses]))
    return scenario, returned


def run_pairing_gap_three():
    scenario, returned = pairing_gap("pairing_gap_three", "video frames absent for three "
                                     "symbology containers; the lines held across the gap "
                                     "are never paired with the returning frames", 3)
    check_pairing(scenario, [(returned, ()), (returned + 1, ())])
    return scenario


def run_pairing_gap_one():
    scenario, returned = pairing_gap("pairing_gap_one", "video frames absent for one symbology "
                                     "container; the lines held across the gap are never "
                                     "paired with the returning frame", 1)
    check_pairing(scenario, [(returned, ())])
    return scenario


# The video container header comes 0.6 line before its line 0, less than the symbology's lead of
# 1.5 lines, so symbology line 0 of the returning container asks for a slot before video frames
# are present again. The symbology header follows the last line of the container before it.
GAP_LEAD_LINES = 1.5
GAP_VIDEO_HEADER_LINES = 0.6
GAP_SYMBOLOGY_HEADER_LINES = 16.5


def run_pairing_gap_lead():
    scenario, returned = pairing_gap("pairing_gap_lead", "symbology 1.5 lines ahead and video "
                                     "frames absent for one container, whose video header "
                                     "comes 0.6 line before its line 0; the lines held across "
                                     "the gap are discarded before the returning container's "
                                     "line 0 asks for a slot", 1,
                                     symbology_lead_lines=GAP_LEAD_LINES,
                                     video_header_lead=GAP_VIDEO_HEADER_LINES,
                                     symbology_header_lead=GAP_SYMBOLOGY_HEADER_LINES)
    check_pairing(scenario, [(returned, ()), (returned + 1, ())])
    return scenario


def run_pairing_gap_lead_three():
    scenario, returned = pairing_gap("pairing_gap_lead_three", "symbology 1.9 lines ahead and "
                                     "video frames absent for three containers, whose video "
                                     "headers come 0.45 line before their line 0; lines 0 and 1 "
                                     "of the returning container find free slots", 3,
                                     symbology_lead_lines=1.9, video_header_lead=0.45,
                                     symbology_header_lead=GAP_SYMBOLOGY_HEADER_LINES)
    check_pairing(scenario, [(returned, ()), (returned + 1, ())])
    return scenario


def run_pairing_gap_adjacent():
    scenario, returned = pairing_gap("pairing_gap_adjacent", "symbology 2 lines ahead and video "
                                     "frames absent for one container, with every container "
                                     "header ending where its line 0 starts, so that the sweep "
                                     "at the symbology's SOFi3 must free a slot within one "
                                     "header frame", 1, symbology_lead_lines=2.0,
                                     header_adjacent=True)
    check_pairing(scenario, [(returned, ()), (returned + 1, ())])
    return scenario


# vlink_clk stops 12 cycles into the composition of video line 10 of the third frame and stays
# stopped past the next symbology SOFi3, so the compositor's clock closes with a line in hand
# while the held symbology lines age. The probe places the stop by the model's composition time.
CUT_LINE = 10
CUT_INTO_CYCLES = 12
CUT_FRAME_PERIODS = 1.2

# The same cut with the symbology 1.5 lines ahead, video headers 0.6 line before their line 0 and
# the symbology headers just after the last line before them: the video clock stops in the
# composition of line 20 and runs again six lines before the next container's header, and video
# returns with that container.
# The stop comes 20 cycles after the model's start of that composition, which the RTL reaches
# about a dozen cycles later, so that the RTL too is cut with words of the line still to be issued.
CUT_LEAD_LINE = 20
CUT_LEAD_INTO_CYCLES = 20
CUT_LEAD_RESUME_LINES = 6.0


def cut_layout(stop, name, purpose, cut_line, lead_options=None, raster=PAIRING_RASTER, gap=0,
               cut_faults=None):
    """The cut frame carries cut_faults on its video lines. With video headers ahead of line 0,
    video sends nothing of the gap containers after it and returns with the next one."""
    lead_options = lead_options or {}
    scenario = pairing_run(name, purpose, raster=raster,
                           symbology_lead_lines=lead_options.pop("symbology_lead_lines", 0.0))
    for _ in range(GAP_FIRST_FRAMES):
        pairing_frame(scenario, **lead_options)
    cut_options = dict(lead_options, video_faults=cut_faults) if cut_faults else lead_options
    if stop is None:
        pairing_frame(scenario, **cut_options)
        return scenario.simulate(end_after(scenario)), None
    line_frame = 18 + scenario.raster["h_active"] // 2
    sent = [line for line in range(scenario.raster["v_active"])
            if line_entry(scenario, 0, line, 1.0) + line_frame // 4 < stop]
    if cut_line not in sent:
        raise RuntimeError("%s: the stop at entry %d comes before line %d is sent"
                           % (name, stop, cut_line))
    pairing_frame(scenario, video_lines=sent, **cut_options)
    stream = scenario.video
    if stream.position >= stop:
        raise RuntimeError("%s: the stop at entry %d falls inside a line" % (name, stop))
    stream.idle_until(stop - stop % 2)
    if stop % 2:
        stream.char(D(28, 5), control=True)
        stream.char(D(21, 4))
    if "video_header_lead" in lead_options:
        # run again a few lines before the next container's header, which comes that many lines
        # before its line 0
        header_lines = LINES_BEFORE_ACTIVE - lead_options["video_header_lead"]
        resume = scenario.next_start + gap * scenario.frame_entries \
            + (header_lines - CUT_LEAD_RESUME_LINES) * scenario.line_ns / LINK_PERIOD_NS
        stream.stop_clock(int(resume) - stream.position)
        for _ in range(gap):
            pairing_frame(scenario, video=False, **lead_options)
    else:
        stream.stop_clock(int(CUT_FRAME_PERIODS * scenario.frame_entries))
        pairing_frame(scenario, video=False)
    returned = pairing_frame(scenario, **lead_options)
    pairing_frame(scenario, **lead_options)
    return scenario.simulate(end_after(scenario)), returned


# The cut of a line's blank fills: on the 1024/1100 x 32/54 raster, video lines 18 and 19 of the
# third frame arrive with bad CRCs, so the work for line 20 begins with two blank fills, and the
# video clock stops in the middle of the second. Video sends nothing of the next container and
# returns with the one after it, six lines before its header, at the same skew as
# pairing_gap_cut_lead. The stop comes 136 cycles before the model's start of the composition of
# line 20, half a fill, which leaves the RTL too in its second fill.
FILL_CUT_RASTER = {"h_active": 1024, "h_sync_start": 1040, "h_sync_end": 1072, "h_total": 1100,
                   "v_active": 32, "v_sync_start": 35, "v_sync_end": 38, "v_total": 54}
FILL_CUT_FAULTS = {18: {"crc": True}, 19: {"crc": True}}
FILL_CUT_INTO_CYCLES = -core.BLANK_FILL_CYCLES // 2
# The same cut in the blank fill of line 0 before line 1, on a 256/300 raster, with three containers
# missing, so that the count of the returning container equals the cut frame's. The symbology is
# 2 lines ahead and the video headers 0.3 line before line 0, so that symbology line 1 of the
# returning container is held when the cut line 1 is finished.
FILL_WRAP_RASTER = dict(FILL_CUT_RASTER, h_active=256, h_sync_start=264, h_sync_end=272, h_total=300)
FILL_WRAP_LINE = 1
FILL_WRAP_FAULTS = {0: {"crc": True}}
FILL_WRAP_GAP = 3


def cut_run(name, purpose, cut_line, lead_options=None, into_cycles=CUT_INTO_CYCLES, **layout):
    probe, _ = cut_layout(None, name, purpose, cut_line, dict(lead_options or {}), **layout)
    model = probe.run.models[0]
    found = compositions(model, cut_line, probe.video_frames[GAP_FIRST_FRAMES]["eof"] * LINK_PERIOD_NS)
    if not found:
        raise RuntimeError("%s: line %d of the third frame is not composed" % (name, cut_line))
    stop_ns = found[0]["time"] + (into_cycles - CLOCK_LOSS_CYCLES) * core.CORE_PERIOD_NS
    scenario, returned = cut_layout(int(round(stop_ns / LINK_PERIOD_NS)), name, purpose, cut_line,
                                    dict(lead_options or {}), **layout)
    # The timing variants move the composition by more than its length, so only the nominal one
    # is sure to be cut.
    if not any(note == "video reset during composition" for _, note in scenario.run.models[0].notes):
        raise RuntimeError("%s: the clock loss cuts no composition" % name)
    check_pairing(scenario, [(returned, ()), (returned + 1, ())])
    return scenario


def run_pairing_gap_cut():
    return cut_run("pairing_gap_cut", "vlink_clk stopped in the middle of a composition for more "
                   "than a container while the symbology goes on; the compositor keeps its line in "
                   "hand until video returns, and its sweep edges discard the lines held across "
                   "the gap",
                   CUT_LINE)


def run_pairing_gap_fill_cut():
    return cut_run("pairing_gap_fill_cut", "1024/1100 x 32/54, symbology 1.5 lines ahead, video "
                   "lines 18 and 19 with bad CRCs and vlink_clk stopped in the middle of the "
                   "second blank fill before line 20 until six lines before the header of the "
                   "container after the next, which comes 0.6 line before its line 0; the "
                   "returning container's line 0, held when the cut line is finished, is kept "
                   "and paired with video line 0",
                   CUT_LEAD_LINE,
                   dict(symbology_lead_lines=GAP_LEAD_LINES, video_header_lead=GAP_VIDEO_HEADER_LINES,
                        symbology_header_lead=GAP_SYMBOLOGY_HEADER_LINES),
                   into_cycles=FILL_CUT_INTO_CYCLES, raster=FILL_CUT_RASTER, gap=1,
                   cut_faults=FILL_CUT_FAULTS)


def run_pairing_gap_fill_wrap():
    return cut_run("pairing_gap_fill_wrap", "256/300 x 32/54, symbology 2 lines ahead, video line 0 "
                   "with a bad CRC and vlink_clk stopped in the middle of the blank fill before "
                   "line 1 until six lines before the header of the fourth container after, which "
                   "comes 0.3 line before its line 0 and whose count equals the cut frame's; the "
                   "returning container's lines 0 and 1, held when the cut line 1 is finished, "
                   "are neither paired with it nor discarded",
                   FILL_WRAP_LINE,
                   dict(symbology_lead_lines=2.0, video_header_lead=0.3,
                        symbology_header_lead=GAP_SYMBOLOGY_HEADER_LINES),
                   into_cycles=FILL_CUT_INTO_CYCLES, raster=FILL_WRAP_RASTER, gap=FILL_WRAP_GAP,
                   cut_faults=FILL_WRAP_FAULTS)


def run_pairing_gap_cut_lead():
    return cut_run("pairing_gap_cut_lead", "symbology 1.5 lines ahead and vlink_clk stopped in the "
                   "middle of the composition of line 20 until six lines before the next "
                   "container's header, which comes 0.6 line before its line 0; the sweep edges "
                   "discard the lines held across the gap with the cut line in hand, and the "
                   "returning container's line 0 finds a free slot",
                   CUT_LEAD_LINE,
                   dict(symbology_lead_lines=GAP_LEAD_LINES, video_header_lead=GAP_VIDEO_HEADER_LINES,
                        symbology_header_lead=GAP_SYMBOLOGY_HEADER_LINES),
                   into_cycles=CUT_LEAD_INTO_CYCLES)


def run_relock():
    scenario = small_run("relock", "video frames stop and return at different display lines",
                   symbology_bit_offset=19)
    for gap in (1.37, 1.71, 2.23):
        scenario.frame()
        scenario.frame()
        scenario.skip(gap)
    scenario.frame()
    scenario.frame()
    scenario.frame()
    # Video stops after line 0 and returns at line 2 of the next frame, whose
    # first line is then new for the frame although its number is higher than
    # the last one composed, so lines 0 and 1 are written as 0. The two blank
    # fills back the buffers up at this raster: line 6 finds four lines held
    # when its header is in and is dropped, and the lines after it must start
    # as soon as their delay has run out. The frame that loses its last line
    # keeps line 1 in the first buffer slot.
    lines = scenario.raster["v_active"]
    scenario.frame(video_lines=range(lines - 1), symbology_lines=range(lines - 1))
    scenario.frame(video_lines=range(1), symbology_lines=range(1))
    scenario.frame(video_lines=range(2, lines), symbology_lines=range(2, lines))
    return scenario.simulate(end_after(scenario))


def run_registers():
    scenario = small_run("registers", "record timing, later write wins, bad CRC, 33rd record, "
                   "coordinates at the image edges and on a fetch step, records in video "
                   "ancillary data ignored",
                   maps=fetch_step_map(),
                   video_bit_offset=3, symbology_bit_offset=1)
    scenario.frame()
    scenario.frame()
    scenario.frame(records=[(core.PLANE_LEVEL, 0x9020), (core.COEF_V + 0, pixels_fixed(0.5))])
    # 514 words in all, so a word count that did not stay in the record phase
    # would wrap to 2 and call the frame short.
    scenario.frame(video_ancillary=496)
    scenario.frame(records=[(core.PLANE_LEVEL, 0x7777), (core.COEF_U + 0, pixels_fixed(-0.25)),
                      (core.PLANE_LEVEL, 0x40C0), (core.COEF_U + 0, pixels_fixed(0.375))])
    scenario.frame(records=[(core.PLANE_LEVEL, 0xFF00)], symbology_faults={"header": {"crc": True}})
    scenario.frame(records=[(core.CURVE + k % 17, 1023 - 60 * (k % 17)) for k in range(33)])
    scenario.frame()
    return scenario.simulate(end_after(scenario))


# BORDER LEVEL RUNS (ECO DESIGN)
# TALL keeps both edge lines of the window inside the frame for display lines
# 14 to 48. Video lines of BORDER_WIDTH pixels write columns beyond the active
# width, so the frozen design reads known cells there. They also keep column
# H_ACTIVE written where the last column reads it with weight 0, because a
# four-state simulation carries an unwritten cell through that zero weight.
TALL = dict(SMALL, v_active=64, v_sync_start=67, v_sync_end=70, v_total=82)
BORDER_WIDTH = 96
LSB = 1  # one count of a coordinate, 1/4096 pixel
STEP = 256  # one step of fu or fv, 1/16 pixel


def border_run(name, purpose, raster, maps, level=None, curve=(), **options):
    records = static_records(raster, maps, curve=curve)
    if level is not None:
        records.append((core.BORDER_LEVEL, level))
    scenario = Scenario(name, "ECO design: " + purpose, raster, records, name, eco=True,
                        **options)
    scenario.flags = FLAG_VSYNC_INTERVAL
    scenario.startup()
    scenario.next_start = scenario.first_lock_start()
    return scenario


def run_border_vertical():
    # v runs from 16.5 lines above the display line to 16.5 below it across the line.
    maps = ({}, {(0, 0): pixels_fixed(-16.5), (1, 0): pixels_fixed(33.0 / 63 * 1024)})
    scenario = border_run("border_vertical", "coordinates above and below the window and "
                          "beyond the first and last line of the frame", TALL, maps, level=0xC8,
                          video_width=BORDER_WIDTH)
    for _ in range(4):
        scenario.frame()
    return scenario.simulate(end_after(scenario))


def run_border_horizontal():
    maps = ({(0, 0): pixels_fixed(-4.25), (1, 0): pixels_fixed(72.0 / 63 * 1024)}, {})
    scenario = border_run("border_horizontal", "coordinates left and right of the active width, "
                          "video lines wider than the active width", SMALL, maps, level=0x3C,
                          video_width=BORDER_WIDTH)
    for _ in range(4):
        scenario.frame()
    return scenario.simulate(end_after(scenario))


def edge_records(u_offset, v_offset, v_slope):
    """u = x + u_offset, v = y + v_offset + v_slope * x, all in coordinate counts."""
    return [(core.COEF_U + 0, u_offset & 0xFFFFFF), (core.COEF_V + 0, v_offset & 0xFFFFFF),
            (core.COEF_V + 4, (v_slope * 1024) & 0xFFFFFF)]


def run_border_edges():
    # Each frame sets a boundary one count from where a neighbour's line or
    # weight changes. Frame 0 reads column -1 with fu 15 at x 0, and line y-14
    # with fv 0 up to x 31 and one count less (line y-15, fv 15) from x 32.
    # Frame 1 reads column 64 with fu 1 at x 63, and line y+15 with fv 1 up to
    # x 31 and fv 0 from x 32. Frame 2 has fu 0 at x 63, one count below fu 1,
    # and reads line y+15 with weight 15/16. Frame 3 has v = y - 14 exactly.
    first = ({(0, 0): -LSB}, {(0, 0): -14 * 4096 + 31 * LSB, (1, 0): -LSB * 1024})
    later = [edge_records(STEP, 15 * 4096 + STEP + 31 * LSB, -LSB),
             edge_records(STEP - LSB, 14 * 4096 + 15 * STEP, 0),
             edge_records(0, -14 * 4096, 0)]
    scenario = border_run("border_edges", "the window's edge lines and the first and last "
                          "columns, one count either side of each boundary", TALL, first,
                          level=0x9E, video_width=BORDER_WIDTH)
    scenario.frame()
    for records in later:
        scenario.frame(records=records)
    scenario.frame()
    return scenario.simulate(end_after(scenario))


def run_border_level():
    # The level starts at its reset value. The symbology leads by two lines, so
    # each new level is sealed while the display shows the last active lines,
    # whose outside pixels must keep the old level.
    maps = ({(0, 0): pixels_fixed(2.0)}, {})
    scenario = border_run("border_level", "border level at reset, then written twice while the "
                          "display shows outside pixels, taking effect at line V_ACTIVE",
                          SMALL, maps, curve=gamma_curve(), video_width=BORDER_WIDTH,
                          symbology_lead_lines=2.0)
    scenario.frame()
    scenario.frame()
    scenario.frame(records=[(core.BORDER_LEVEL, 0xABCD5A)])
    scenario.frame()
    scenario.frame(records=[(core.BORDER_LEVEL, 0x11), (core.BORDER_LEVEL, 0xE7)])
    scenario.frame()
    return scenario.simulate(end_after(scenario))


def run_border_alarm():
    # COEF_U[1][1] of 34 pixels moves only pixel 63 of line 31 past u = 63 + 1/16.
    single = [(core.COEF_U + 5, pixels_fixed(34.0))]
    scenario = border_run("border_alarm", "stat_alarm after a frame with one outside pixel and "
                          "after one with many, clear in the frames that follow", SMALL, ({}, {}),
                          level=0x5A, video_width=BORDER_WIDTH)
    scenario.frame()
    scenario.frame()
    scenario.frame(records=single)
    scenario.frame(records=[(core.COEF_U + 5, 0)])
    scenario.frame()
    scenario.frame(records=[(core.COEF_U + 0, pixels_fixed(3.0))])
    scenario.frame(records=[(core.COEF_U + 0, 0)])
    scenario.frame()
    # v one step above y reads line -1 on line 0 only, from the frame's first pixel on
    scenario.frame(records=[(core.COEF_V + 0, -STEP & 0xFFFFFF)])
    scenario.frame(records=[(core.COEF_V + 0, 0)])
    scenario.frame()
    return scenario.simulate(end_after(scenario))


# The two blank fills of a gap of three delay the next line by 512 core cycles.
# With the 320-cycle line of SOURCE the lines after it are less than a line late
# and the video buffer does not overflow. At SMALL they would back up for longer.
SOURCE = dict(SMALL, h_total=160)
SHORT_LINES = range(20, 24)
SHORT_LENGTH = 48
EARLY_END = 24
GAP_LINES = (20, 21, 22)
# Frame: (cause, display lines and columns that show an older frame's line, frozen alarm after)
SOURCE_FAULTS = {2: ("short lines", SHORT_LINES, range(SHORT_LENGTH, 64), 0),
                 4: ("early end", range(EARLY_END, 32), range(64), 0),
                 6: ("gap of three", GAP_LINES[:1], range(64), 1)}


def run_border_source():
    scenario = border_run("border_source", "video lines shorter than the active width, a frame "
                          "that ends early and a gap of three lines, shown without border",
                          SOURCE, ({}, {}), level=0x5A, video_width=BORDER_WIDTH)
    gap = [line for line in range(SOURCE["v_active"]) if line not in GAP_LINES]
    scenario.frame()
    scenario.frame()
    scenario.frame(video_lengths={line: SHORT_LENGTH for line in SHORT_LINES})
    scenario.frame()
    scenario.frame(video_lines=range(EARLY_END), symbology_lines=range(EARLY_END))
    scenario.frame()
    scenario.frame(video_lines=gap, symbology_lines=gap)
    scenario.frame()
    scenario.frame()
    return scenario.simulate(end_after(scenario))


# A list still pending at S waits for line V_ACTIVE, and the next container's
# SOFi3 comes about V_TOTAL - 20 lines after S. Six more blank lines than SMALL
# keep that SOFi3 from emptying the list first.
RELOCK_RASTER = dict(SMALL, v_total=56)
RELOCK_GAP = 2.0
RELOCK_LEVEL = 0xD2
RELOCK_RECORDS = [(core.BORDER_LEVEL, RELOCK_LEVEL), (core.COEF_U + 0, pixels_fixed(3.0))]
RECORD_LATENCY_NS = 60.0
FRAME_WORDS = 9  # SOF, FC header, CRC and EOF around the payload


def relock_layout(seal_ns=None):
    maps = ({(0, 0): pixels_fixed(2.0)}, {})
    scenario = border_run("border_relock", "level and map sealed after the display began its "
                          "last wait for lock, replayed at line V_ACTIVE of the first locked "
                          "frame", RELOCK_RASTER, maps, level=0x5A, video_width=BORDER_WIDTH)
    scenario.frame()
    scenario.frame()
    scenario.skip(RELOCK_GAP)
    scenario.frame(symbology=False)
    if seal_ns is not None:
        words = record_words(RELOCK_RECORDS)
        length = 2 * (len(words) + FRAME_WORDS)
        stream = scenario.symbology
        stream.idle_until(scenario.to_entry(seal_ns - RECORD_LATENCY_NS, "symbology") - length)
        stream.frame("sofi3", fc_header(), words)
    for _ in range(3):
        scenario.frame()
    return scenario.simulate(end_after(scenario))


def relock_start(model):
    """Start of the first locked frame after lock was regained, and the display line start
    before it."""
    gains = [record["start"] for previous, record in zip(model.frames, model.frames[1:])
             if previous.get("start") is not None and not previous["locked"]
             and record["start"] is not None and record["locked"]]
    if len(gains) < 2:
        raise RuntimeError("border_relock: lock is not regained after the gap")
    start = gains[1]
    return start, max(time for time in model.line_starts if time < start)


def run_border_relock():
    # The records are sealed between the last line start before S and S itself.
    # The timing variants move the seal against the display by up to a quarter of
    # a line early and three sixteenths late, hence a 32nd of a line past the centre.
    trial = relock_layout()
    start, last = relock_start(trial.run.models[0])
    seal = (start + last) / 2 + trial.line_ns / 32
    return relock_layout(seal)


def run_border_far():
    scenario = border_run("border_far", "coordinates near plus and minus 2048 pixels and "
                          "across the wrap at +2048", SMALL, ({}, {}), level=0xA5,
                          video_width=BORDER_WIDTH)
    scenario.frame()
    scenario.frame()
    scenario.frame(records=[(core.COEF_U + 0, pixels_fixed(2040.0))])
    scenario.frame(records=[(core.COEF_U + 0, 0),
                            (core.COEF_V + 0, pixels_fixed(-2040.0) & 0xFFFFFF)])
    scenario.frame(records=[(core.COEF_V + 0, 0)])
    scenario.frame()
    return scenario.simulate(end_after(scenario))


# SYMBOLOGY ABSENCE UNDER THE BORDER
# absence_lead reads lines outside the held window in every frame, so on the
# ECO design the outside cause keeps stat_alarm high and hides the alarm of
# the frame in which the symbology goes absent. This run plays the same
# absence with a map that stays inside. The frozen design would pass it as
# well, so once the links are back one frame moves the map's last columns past
# the active width, which raises the outside alarm in the frame after it only.
def inside_limits(raster):
    """Map that reads 14 to 14.75 lines below the display line at the top of the frame and
    13 to 13.75 above it at the bottom, and stays inside the held lines and the active width."""
    width = raster["h_active"]
    height = raster["v_active"]
    u = {(0, 0): pixels_fixed(2.0), (1, 0): pixels_fixed((width - 5) / (width - 1) * 1024),
         (0, 1): pixels_fixed(0.4 / (height - 1) * 1024)}
    v = {(0, 0): pixels_fixed(14.0), (1, 0): pixels_fixed(0.75 / (width - 1) * 1024),
         (0, 1): pixels_fixed(3.25 / (height - 1) * 1024)}
    return u, v


def run_border_absence():
    scenario = border_run("border_absence", "symbology two lines ahead, then symbology lines "
                          "without a container start, with a map inside the held lines; "
                          "one later frame reads past the active width",
                          SMALL, inside_limits(SMALL), level=0x69, video_width=BORDER_WIDTH,
                          symbology_lead_lines=2.0)
    scenario.frame()
    scenario.frame()
    scenario.frame()
    scenario.frame(symbology_header=False, coverage=blank_coverage(scenario))
    scenario.frame()
    scenario.frame()

    # u reaches 64.4, so the last two pixels of each line read column 64
    scenario.frame(records=[(core.COEF_U + 0, pixels_fixed(5.0))])
    scenario.frame(records=[(core.COEF_U + 0, pixels_fixed(2.0))])
    scenario.frame()
    return scenario.simulate(end_after(scenario))


ABSENCE_OUTSIDE_FRAME = 6


BORDER_RUNS = {
    "border_vertical": run_border_vertical,
    "border_horizontal": run_border_horizontal,
    "border_edges": run_border_edges,
    "border_level": run_border_level,
    "border_alarm": run_border_alarm,
    "border_source": run_border_source,
    "border_relock": run_border_relock,
    "border_far": run_border_far,
    "border_absence": run_border_absence,
}

# Kinds of pixel (model.pixels.border_kinds) that each run must show in its
# compared frames.
BORDER_KINDS = {
    "border_vertical": ("window_above", "window_below", "frame_top", "frame_bottom",
                        "top_edge_line", "bottom_edge_line", "mixed"),
    "border_horizontal": ("left", "right", "first_column_mixed", "last_column_mixed"),
    "border_edges": ("first_column_mixed", "last_column_mixed", "last_column_unweighted",
                     "top_edge_line", "bottom_edge_line", "mixed"),
    "border_level": ("right",),
    "border_alarm": ("right", "first_line", "last_column_unweighted"),
    "border_source": (),
    "border_relock": ("right",),
    "border_far": ("far_left", "far_right", "far_lines"),
    "border_absence": ("right",),
}
# Runs that show no outside pixel, so both models give the same picture.
BORDER_SAME_PICTURE = ("border_source",)


# LIST SEALED AT LOCK
# Out of lock every display line start is an update point, but the line 0 that
# the display starts at S is none. A list sealed between the last line start
# before S and S itself therefore waits for line V_ACTIVE of the first locked
# frame. With the 18 blank lines of SMALL the next container's SOFi3 comes
# about two lines before that line, in lock, and the list must survive it.
# The identity map reads no outside neighbour, so the ECO design gives the same
# pixels and alarms, and video lines of BORDER_WIDTH keep column 64 written.
# The records move u half a pixel right and lower the end of the curve.
SEALED_NAME = "list_sealed_at_lock"
SEALED_RECORDS = [(core.COEF_U + 0, pixels_fixed(0.5)), (core.CURVE + 16, 900)]
# The record frame follows symbology line 16, the last line sent in that
# frame, since its SOFi3 starts a container and lines after it would belong to
# the next one. The symbology lags by a quarter line and line 16 is cut to 16
# pixels to make room for it.
SEALED_LAG_LINES = 0.25
SEALED_SHORT_LINE = 16
SEALED_SHORT_LENGTH = 16


def sealed_layout(seal_ns=None):
    scenario = small_run(SEALED_NAME, "a record list sealed just before the display gains lock "
                         "outlasts the next SOFi3 and is replayed at line V_ACTIVE of the first "
                         "locked frame, without an alarm",
                         maps=({}, {}), video_width=BORDER_WIDTH,
                         symbology_lead_lines=-SEALED_LAG_LINES)

    def coverage(frame, line):
        length = SEALED_SHORT_LENGTH if (frame, line) == (0, SEALED_SHORT_LINE) else None
        return scenario.coverage_line(frame, line, length)

    records_frame = None
    if seal_ns is not None:
        end = scenario.to_entry(seal_ns - RECORD_LATENCY_NS, "symbology")
        records_frame = (end, SEALED_RECORDS)
    scenario.frame(coverage=coverage, records_frame=records_frame,
                   symbology_lines=range(SEALED_SHORT_LINE + 1))
    for _ in range(3):
        scenario.frame()
    return scenario.simulate(end_after(scenario))


def first_lock(model):
    """Start of the first locked frame and the display line start before it."""
    start = next(record["start"] for record in model.frames
                 if record.get("start") is not None and record["locked"])
    return start, max(time for time in model.line_starts if time < start)


def emptied_image(scenario, index):
    """A compared frame as the nominal model would show it had the list been emptied."""
    model = scenario.run.models[0]
    start = scenario.frame_starts[index]
    regs = dict(model.registers_during(start, start)[0])
    reset = core.reset_registers()
    for address, _ in SEALED_RECORDS:
        regs[address] = reset[address]
    return scenario.run._render_with(model, start, regs, scenario.line_ns)


def run_list_sealed_at_lock():
    # The seal is placed in the middle of the span that every timing variant
    # leaves between the last line start and S, each moved by its own record
    # latency.
    trial = sealed_layout()
    low, high = [], []
    for model in trial.run.models:
        start, last = first_lock(model)
        moved = model.timing["records"] - RECORD_LATENCY_NS
        low.append(last - moved)
        high.append(start - moved)
    scenario = sealed_layout((max(low) + min(high)) / 2)

    v_active = scenario.raster["v_active"]
    for variant, model in zip(("nominal", "early", "late"), scenario.run.models):
        start, last = first_lock(model)
        seal = [time for time, records in model.seals if records == SEALED_RECORDS]
        if not seal or not any(records == SEALED_RECORDS for _, records in model.lock_pending):
            raise RuntimeError("%s: the list is not pending at S (%s)" % (SEALED_NAME, variant))
        update = min(time for time in model.line_starts
                     if time > start + (v_active - 0.5) * scenario.line_ns)
        replays = [time for time, lists in model.replays if SEALED_RECORDS in lists]
        if replays != [update]:
            raise RuntimeError("%s: the list is not replayed at line V_ACTIVE of the first "
                               "locked frame (%s)" % (SEALED_NAME, variant))
        sofi3 = [entry * LINK_PERIOD_NS + scenario.offset_ns + model.timing["events"]
                 for entry in model.symbology_events.sofi3]
        reached = [time for time in sofi3 if start < time < update]
        if len(reached) != 1:
            raise RuntimeError("%s: %d SOFi3 reach the waiting list (%s)"
                               % (SEALED_NAME, len(reached), variant))
        if any("emptied" in reason for _, reason, _ in model.alarm_events):
            raise RuntimeError("%s: a list is emptied (%s)" % (SEALED_NAME, variant))
        scenario.details.append(
            "%s: sealed %.2f and S %.2f line times after the last line start, SOFi3 at "
            "display line %.2f of the first locked frame" % (
                variant, (seal[0] - last) / scenario.line_ns, (start - last) / scenario.line_ns,
                (reached[0] - start) / scenario.line_ns))
    # Symbology lines 17 to 31 of the first frame are not sent, so the alarm of
    # the first locked frame comes from their video lines alone.
    for model in scenario.run.models:
        start, _ = first_lock(model)
        reasons = {reason for time, reason, _ in model.alarm_events if time > start}
        if reasons - {"video line composed without its symbology line"}:
            raise RuntimeError("%s: alarm causes %s" % (SEALED_NAME, sorted(reasons)))
    if scenario.alarms[2:] != [0] * (len(scenario.alarms) - 2):
        raise RuntimeError("%s: alarms %s" % (SEALED_NAME, scenario.alarms))
    for index in range(len(scenario.images)):
        image = scenario.images[index]
        emptied = emptied_image(scenario, index)
        known = (image >= 0) & (emptied >= 0)
        differ = int((known & (image != emptied)).sum())
        scenario.details.append("frame %d: alarm %d, %d of %d compared pixels would differ "
                                "had the list been emptied" % (
                                    index, scenario.alarms[index], differ,
                                    int((image >= 0).sum())))
        if (differ > 0) != (index > 0):
            raise RuntimeError("%s: frame %d shows the records %s" % (
                SEALED_NAME, index, "too early" if index == 0 else "not at all"))
    return scenario

# LISTS KEPT IN LOCK
# With 24 blank lines the container header is sent 3.9 line times early, so
# that its SOFi3 comes a line before the update point at display line V_ACTIVE
# and its EOF half a line after it. Each list then waits a whole frame, and the
# next container's SOFi3 reaches it first. Two containers also carry a second
# header frame after their lines: after the first, the next header is sent at
# the container start, after the update point, so both sealed lists replay
# there in order; after the second, the next header comes early again and
# finds both lists sealed.
KEPT_NAME = "list_kept_in_lock"
KEPT_RASTER = dict(SMALL, h_total=100, v_total=56)
KEPT_HEADER_LEAD = 4.6
KEPT_SECOND_LINES = 40
KEPT_SECOND_FRAMES = (2, 5)


def kept_records(frame):
    """24 records: the raster, a level, u moved by a 16th of a pixel a frame and ten
    curve points."""
    u, v = identity_like(KEPT_RASTER)
    u = dict(u)
    u[(0, 0)] = pixels_fixed(0.25 + frame / 16)
    curve = [(core.CURVE + k, min(1023, 64 * k + 5 * frame + 3)) for k in range(3, 13)]
    return static_records(KEPT_RASTER, (u, v), levels=0x2090 + 0x0B0B * frame, curve=curve)


def kept_second_level(frame):
    return 0xC028 + 0x0313 * frame


def run_list_kept_in_lock():
    scenario = small_run(KEPT_NAME, "in lock every container header frame straddles the update "
                         "point, and its list waits a frame past the next SOFi3 without an "
                         "alarm; two sealed lists replay in order, and an SOFi3 that finds both "
                         "sealed empties the older one with an alarm",
                         raster=KEPT_RASTER)
    frames = 8
    if len(kept_records(0)) != 24:
        raise RuntimeError("%s: %d records a header" % (KEPT_NAME, len(kept_records(0))))
    for frame in range(frames):
        lead = 0.0 if frame - 1 == KEPT_SECOND_FRAMES[0] else KEPT_HEADER_LEAD
        second = None
        if frame in KEPT_SECOND_FRAMES:
            start_ns = scenario.next_start * LINK_PERIOD_NS - scenario.lead_ns
            end = scenario.to_entry(start_ns + KEPT_SECOND_LINES * scenario.line_ns,
                                    "symbology")
            second = (end, [(core.PLANE_LEVEL, kept_second_level(frame))])
        scenario.frame(records=kept_records(frame), symbology_header_lead=lead,
                       records_frame=second)
    scenario.simulate(end_after(scenario))

    line_ns = scenario.line_ns
    v_active = scenario.raster["v_active"]
    dropped = KEPT_SECOND_FRAMES[1]
    for variant, model in zip(("nominal", "early", "late"), scenario.run.models):
        start, _ = first_lock(model)
        updates = [time for time in model.line_starts
                   if time >= start and any(abs(time - frame["start"] - v_active * line_ns)
                                            < line_ns / 2 for frame in model.frames
                                            if frame.get("start") is not None)]
        sofi3 = [entry * LINK_PERIOD_NS + scenario.offset_ns + model.timing["events"]
                 for entry in model.symbology_events.sofi3]
        headers = [(time, records) for time, records in model.seals if len(records) == 24]
        straddled = 0
        for time, records in headers:
            frame = next(index for index in range(frames) if records == kept_records(index))
            if time < start:
                continue
            before = [update for update in updates if update < time]
            after = [update for update in updates if update > time]
            if not before or not after:
                continue
            replayed = [replay for replay, lists in model.replays if records in lists]
            waited = [entry for entry in sofi3 if time < entry < after[0]]
            if frame == dropped:
                if replayed:
                    raise RuntimeError("%s: header %d replayed (%s)" % (KEPT_NAME, frame, variant))
                continue
            if replayed != [after[0]]:
                raise RuntimeError("%s: header %d not replayed at the next update point (%s)"
                                   % (KEPT_NAME, frame, variant))
            if time - before[-1] < 1.5 * line_ns and frame + 1 < frames:
                straddled += 1
                if not waited:
                    raise RuntimeError("%s: no SOFi3 reaches the list of header %d (%s)"
                                       % (KEPT_NAME, frame, variant))
        if straddled < 4:
            raise RuntimeError("%s: %d header frames straddle the update point (%s)"
                               % (KEPT_NAME, straddled, variant))
        pairs = [lists for _, lists in model.replays if len(lists) == 2]
        first = KEPT_SECOND_FRAMES[0]
        if pairs != [[kept_records(first), [(core.PLANE_LEVEL, kept_second_level(first))]]]:
            raise RuntimeError("%s: two lists replayed %s (%s)" % (KEPT_NAME, pairs, variant))
        emptied = [reason for _, reason, _ in model.alarm_events if "emptied" in reason]
        if emptied != ["older sealed list emptied by SOFi3"]:
            raise RuntimeError("%s: lists emptied %s (%s)" % (KEPT_NAME, emptied, variant))

    # Level shown in each frame: the level of the last list replayed before its start
    model = scenario.run.models[0]
    shown = []
    for index, start in enumerate(scenario.frame_starts):
        level = model.registers_during(start, start)[0][core.PLANE_LEVEL] \
            if start is not None else None
        shown.append(level)
        scenario.details.append("frame %d: level %s, alarm %d" % (
            index, "%04x" % level if level is not None else "-", scenario.alarms[index]))
    wanted = {2: kept_records(1), 3: [(core.PLANE_LEVEL, kept_second_level(first))],
              4: kept_records(3), 5: kept_records(4),
              6: [(core.PLANE_LEVEL, kept_second_level(dropped))], 7: kept_records(6)}
    for index, records in wanted.items():
        if shown[index] != dict(records)[core.PLANE_LEVEL]:
            raise RuntimeError("%s: frame %d shows level %s" % (KEPT_NAME, index, shown[index]))
    alarm_frames = [index for index, alarm in enumerate(scenario.alarms) if alarm and index]
    if len(alarm_frames) != 1 or 2 in scenario.alarms[1:]:
        raise RuntimeError("%s: alarms %s" % (KEPT_NAME, scenario.alarms))
    return scenario


# BAD HEADER FRAME BEHIND A WAITING LIST
# The headers straddle the update point as in list_kept_in_lock, so each sealed
# list waits for the next one. In two frames in a row a one-record header frame
# with a bad CRC ends while the list waits, so that each of the two lists meets
# one. The first three headers carry four more level records, which stay in
# entries 24 to 27 of both lists, where the 24-record lists after them end. A
# waiting list that took a record slot from the bad frame would replay them.
BAD_NAME = "list_bad_frame_in_lock"
BAD_STALE_FRAMES = 3
BAD_FRAMES = (4, 5)
BAD_STALE_LEVELS = (0x5C31, 0x6642, 0x7053, 0x7A64)


def bad_frame_records(frame):
    records = kept_records(frame)
    if frame < BAD_STALE_FRAMES:
        records = records + [(core.PLANE_LEVEL, level) for level in BAD_STALE_LEVELS]
    return records


def run_list_bad_frame_in_lock():
    scenario = small_run(BAD_NAME, "in lock a header frame with a bad CRC ends while the list "
                         "sealed before it waits for the update point; it raises the alarm, and "
                         "the waiting list replays as sealed, with none of the records that "
                         "longer lists left in its storage", raster=KEPT_RASTER)
    frames = 9
    for frame in range(frames):
        bad = None
        if frame in BAD_FRAMES:
            start_ns = scenario.next_start * LINK_PERIOD_NS - scenario.lead_ns
            end = scenario.to_entry(start_ns + KEPT_SECOND_LINES * scenario.line_ns, "symbology")
            bad = (end, [(core.PLANE_LEVEL, kept_second_level(frame))], {"crc": True})
        scenario.frame(records=bad_frame_records(frame), symbology_header_lead=KEPT_HEADER_LEAD,
                       records_frame=bad)
    scenario.simulate(end_after(scenario))

    line_ns = scenario.line_ns
    for variant, model in zip(("nominal", "early", "late"), scenario.run.models):
        start, _ = first_lock(model)
        bad_times = [time for time, reason, _ in model.alarm_events
                     if reason == "bad container-header frame" and time >= start]
        if len(bad_times) != len(BAD_FRAMES):
            raise RuntimeError("%s: %d bad header frames in lock (%s)"
                               % (BAD_NAME, len(bad_times), variant))
        if any(len(records) == 1 for _, records in model.seals):
            raise RuntimeError("%s: a bad header frame was sealed (%s)" % (BAD_NAME, variant))
        for time in bad_times:
            # A list sealed before the bad frame, and replayed after it, alone
            waiting = [(sealed, records) for sealed, records in model.seals
                       if sealed < time and len(records) == 24]
            if not waiting:
                raise RuntimeError("%s: no list sealed before a bad frame (%s)" % (BAD_NAME, variant))
            sealed, records = waiting[-1]
            replayed = [(replay, lists) for replay, lists in model.replays
                        if sealed < replay and records in lists]
            if not replayed or replayed[0][0] < time or replayed[0][1] != [records]:
                raise RuntimeError("%s: the list sealed at %.0f ns does not wait past the bad "
                                   "frame at %.0f ns (%s)" % (BAD_NAME, sealed, time, variant))
            if replayed[0][0] - time > line_ns * scenario.raster["v_total"]:
                raise RuntimeError("%s: replay too late (%s)" % (BAD_NAME, variant))
        emptied = [reason for _, reason, _ in model.alarm_events if "emptied" in reason]
        if emptied:
            raise RuntimeError("%s: lists emptied %s (%s)" % (BAD_NAME, emptied, variant))

    # Level shown in each frame: the level of the list of the header before it
    model = scenario.run.models[0]
    shown = []
    for index, start in enumerate(scenario.frame_starts):
        level = model.registers_during(start, start)[0][core.PLANE_LEVEL] \
            if start is not None else None
        shown.append(level)
        scenario.details.append("frame %d: level %s, alarm %d" % (
            index, "%04x" % level if level is not None else "-", scenario.alarms[index]))
    for index in range(BAD_STALE_FRAMES + 1, frames):
        if shown[index] != dict(kept_records(index - 1))[core.PLANE_LEVEL]:
            raise RuntimeError("%s: frame %d shows level %s" % (BAD_NAME, index, shown[index]))
    if shown[BAD_STALE_FRAMES] != BAD_STALE_LEVELS[-1]:
        raise RuntimeError("%s: frame %d shows level %s, not the last stale level"
                           % (BAD_NAME, BAD_STALE_FRAMES, shown[BAD_STALE_FRAMES]))
    alarm_frames = [index for index, alarm in enumerate(scenario.alarms) if alarm and index]
    if alarm_frames != [frame + 1 for frame in BAD_FRAMES]:
        raise RuntimeError("%s: alarms %s" % (BAD_NAME, scenario.alarms))
    return scenario


# RESTART INSIDE A REPLAY
# CONTROL bit 1 is the second of ten records. The symbology link's reset, which
# it raises a few cycles later, must leave the replay running, so the eight
# curve points after it take effect with the plane level before it.
RESTART_NAME = "list_restart_replay"
RESTART_RECORDS = ([(core.PLANE_LEVEL, 0x5AB0), (core.CONTROL, 2)]
                   + [(core.CURVE + 2 * k, 128 * k + 40 + 9 * k) for k in range(8)])


def run_list_restart_replay():
    scenario = small_run(RESTART_NAME, "CONTROL bit 1 early in a list of ten records restarts the "
                         "symbology link, and the records after it still take effect")
    scenario.frame()
    scenario.frame()
    scenario.frame(records=RESTART_RECORDS)
    scenario.frame()
    scenario.frame()
    scenario.simulate(end_after(scenario))

    curve = {address: data for address, data in RESTART_RECORDS if address >= core.CURVE}
    for variant, model in zip(("nominal", "early", "late"), scenario.run.models):
        replays = [time for time, lists in model.replays if RESTART_RECORDS in lists]
        restarts = [time for link, time in model.restarts if link == "symbology"]
        if len(replays) != 1 or restarts != replays:
            raise RuntimeError("%s: replays %s, symbology restarts %s (%s)"
                               % (RESTART_NAME, replays, restarts, variant))
        regs = model.registers_during(replays[0], replays[0])[-1]
        if any(regs[address] != data for address, data in curve.items()):
            raise RuntimeError("%s: curve points after the restart missing (%s)"
                               % (RESTART_NAME, variant))

    # The frames after the replay as they would look had it stopped three records
    # after CONTROL, where the restart's hold begins.
    model = scenario.run.models[0]
    reset = core.reset_registers()
    cut = {address for address, _ in RESTART_RECORDS[5:]}
    shown = 0
    for index, start in enumerate(scenario.frame_starts):
        image = scenario.images[index]
        if start is None or image is None or start < replays[0]:
            continue
        regs = dict(model.registers_during(start, start)[0])
        for address in cut:
            regs[address] = reset[address]
        short = scenario.run._render_with(model, start, regs, scenario.line_ns)
        known = (image >= 0) & (short >= 0)
        differ = int((known & (image != short)).sum())
        scenario.details.append("frame %d: alarm %d, %d of %d compared pixels differ from a "
                                "replay cut after CURVE[4]" % (index, scenario.alarms[index],
                                                               differ, int((image >= 0).sum())))
        if differ:
            shown += 1
    if shown < 2:
        raise RuntimeError("%s: the cut curve points show in %d frames" % (RESTART_NAME, shown))
    return scenario


def run_gate_start():
    """Frame starts that leave the frame gates no spare groups."""
    scenario = small_run_after(
        "gate_start", "each link's first SOFi3 completes sync acquisition; container "
        "headers directly followed by line 0; line frames back to back and one Idle "
        "word apart", video_bit_offset=0, symbology_bit_offset=11,
        video=False, symbology_lead_in=("silence",))
    pairs = {3: 0, 9: 1, 15: 0, 22: 1, 27: 0}
    scenario.frame(header_adjacent=True, adjacent_lines=pairs, video_lead_in=("silence",))
    for _ in range(5):
        scenario.frame(header_adjacent=True, adjacent_lines=pairs)
    return scenario.simulate(end_after(scenario))


# The two lists hold every bit offset once between them.
GATE_VIDEO_OFFSETS = (0, 3, 6, 9, 12, 15, 18, 1, 10, 19)
GATE_SYMBOLOGY_OFFSETS = (2, 5, 8, 11, 14, 17, 4, 7, 13, 16)


def run_gate_phases():
    """Each container starts at a new alignment offset, right after acquisition."""
    scenario = small_run("gate_phases", "a burst of zero groups ends sync before each "
                         "container, and the link resumes at a new bit offset with the "
                         "header's K28.5 completing acquisition; every offset occurs",
                         video_bit_offset=7, symbology_bit_offset=9)
    for video_offset, symbology_offset in zip(GATE_VIDEO_OFFSETS, GATE_SYMBOLOGY_OFFSETS):
        scenario.frame(header_adjacent=True, video_lead_in=("resync", video_offset),
                       symbology_lead_in=("resync", symbology_offset))
    return scenario.simulate(end_after(scenario))


def gate_reset(name, purpose, inside):
    """Link resets, by a stopped clock, with the frame gate closed and open."""
    scenario = small_run(name, purpose, video_bit_offset=4, symbology_bit_offset=15)
    stop = 40
    scenario.frame()
    scenario.frame()
    scenario.frame(video_line_stop=("gap", 10, stop))
    scenario.frame()
    scenario.frame()
    scenario.frame(video_line_stop=(inside, 12, stop))
    scenario.frame()
    scenario.frame()
    scenario.frame(symbology_line_stop=("gap", 10, stop))
    scenario.frame()
    scenario.frame(symbology_line_stop=(inside, 12, stop))
    scenario.frame()
    scenario.frame()
    return scenario.simulate(end_after(scenario))


# SYMBOLOGY RESET DURING A COMPOSITION
# Core cycles from the nominal start of the composition of video line 12 to the
# loss of slink_clk, one value a frame. The model pairs line 12 in every timing
# variant only from about 24 cycles on, and a 16-word line is read in about 24
# cycles, so the steps of one link entry cover both sides of that point.
SLINK_RESET_OFFSETS = (18, 20, 22, 24, 26, 28, 30, 32)
SLINK_RESET_LINE = 12


def slink_reset_frames(stops):
    scenario = small_run("slink_reset_compose", "slink_clk lost while video line 12 is composed "
                         "with its symbology line; the line keeps it, later lines get coverage "
                         "0 until the next container")
    scenario.frame()
    scenario.frame()
    for index, stop in enumerate(stops):
        scenario.frame(symbology_lines=range(SLINK_RESET_LINE + 1))
        if stop is None:
            continue
        entry, periods = stop
        stream = scenario.symbology
        stream.idle_until(entry - entry % 2)
        # Half an Idle word gives the odd entries, and the link is reset anyway.
        if entry % 2:
            stream.char(D(28, 5), control=True)
            stream.char(D(21, 4))
        stream.stop_clock(periods)
    scenario.frame()
    scenario.frame()
    return scenario


def run_slink_reset_compose():
    # A first pass without stops places the compositions of line 12.
    probe = slink_reset_frames([None] * len(SLINK_RESET_OFFSETS))
    probe.simulate(end_after(probe))
    starts = [start for start, _, slot, _ in probe.run.models[0].writes
              if slot == SLINK_RESET_LINE]
    stops = []
    for index, offset in enumerate(SLINK_RESET_OFFSETS):
        loss = starts[2 + index] + (offset - CLOCK_LOSS_CYCLES) * core.CORE_PERIOD_NS
        entry = int(round((loss - probe.offset_ns) / LINK_PERIOD_NS))
        stops.append((entry, 16 if index % 2 == 0 else 48))
    scenario = slink_reset_frames(stops)
    return scenario.simulate(end_after(scenario))


# VIDEO RESET DURING THE WORK FOR A LINE
# Video line 10 is not sent, so line 11 starts with a 272-cycle blank fill,
# and vlink_clk is lost half-way through it. That is far longer than the
# spread of the timing variants, which a 32-cycle composition alone is not.
VLINK_RESET_LINE = 11


def vlink_reset_frames(stop):
    scenario = small_run("vlink_reset_compose", "vlink_clk lost during the blank fill ahead of "
                         "video line 11; symbology line 11 keeps its slot until video returns, "
                         "so symbology line 0 of the next container is blended")
    scenario.frame()
    scenario.frame()
    sent = [line for line in range(VLINK_RESET_LINE + 1) if line != VLINK_RESET_LINE - 1]
    scenario.frame(video_lines=sent)
    if stop is not None:
        stream = scenario.video
        stream.idle_until(stop - stop % 2)
        if stop % 2:
            stream.char(D(28, 5), control=True)
            stream.char(D(21, 4))
        stream.stop_clock(200)
    for _ in range(3):
        scenario.frame()
    return scenario


def run_vlink_reset_compose():
    # A first pass without the stop places the blank fill.
    probe = vlink_reset_frames(None)
    probe.simulate(end_after(probe))
    starts = [start for start, _, slot, _ in probe.run.models[0].writes
              if slot == VLINK_RESET_LINE - 1]
    loss = starts[2] + (core.BLANK_FILL_CYCLES // 2 - CLOCK_LOSS_CYCLES) * core.CORE_PERIOD_NS
    scenario = vlink_reset_frames(int(round(loss / LINK_PERIOD_NS)))
    return scenario.simulate(end_after(scenario))


# VIDEO LOST AT A COMPOSITOR EVENT
# Each drop stops vlink_clk a number of link entries after the end of the last
# video line sent in its frame, so that on the RTL the video clock counts as lost
# in the very cycle of one compositor event. The counts were found by tracing
# the RTL and hold for this layout only. Event, shift of the frame in link
# entries, entries from the last line to the stop, video and symbology lines
# sent in the frame.
VIDEO_DROPS = (
    ("lock event", 2, 58, range(1), range(1)),
    ("composition start", 2, 58, range(6), range(6)),
    ("slot release", 2, 69, range(6), range(6)),
    ("blank fill", 2, 57, (0, 1, 2, 3, 4, 6), (0, 1, 2, 3, 4, 6)),
    ("line without symbology", 2, 57, range(6), range(5)),
)


def run_video_drop():
    scenario = small_run("video_drop", "vlink_clk lost in the cycle of each compositor event; "
                         "no event acts again when video returns")
    lines = scenario.raster["v_active"]
    scenario.frame()
    scenario.frame()
    for event, shift, entries, video_lines, symbology_lines in VIDEO_DROPS:
        scenario.frame(shift=shift, video_lines=video_lines, symbology_lines=symbology_lines)
        stream = scenario.video
        stop = stream.position + entries
        stream.idle_until(stop - stop % 2)
        if stop % 2:
            stream.char(D(28, 5), control=True)
            stream.char(D(21, 4))
        stream.stop_clock(200)
        if event == "lock event":
            # Video returns without line 0 while the display waits at the end of
            # a free-running frame, so only a start time carried over from the
            # lost lock event could lock it before the next frame.
            scenario.skip(0.2)
            scenario.frame(video_lines=range(1, lines), symbology_lines=range(1, lines))
        scenario.frame()
        scenario.frame()
    return scenario.simulate(end_after(scenario))


# LOCK EVENT LOST IN LOCK
def run_lock_line0_lost():
    """Video line 0 lost twice while locked. The display waits its 64 pixels
    for each missing start time and keeps lock. After the second loss the next
    start time comes 60 pixels early as well, 76 pixels before the end of the
    last line, and the frames after it return by 20 pixels a frame."""
    scenario = small_run("lock_line0_lost", "video line 0 lost while locked; lock holds through "
                         "the stretched frame and an early start time after it",
                         video_bit_offset=11)
    lines = scenario.raster["v_active"]
    corrupt_sof = (D(21, 5), D(22, 3), D(22, 1))
    pixel_entries = 2 * core.CORE_PERIOD_NS / LINK_PERIOD_NS

    def entries(pixels):
        return 2 * round(pixels * pixel_entries / 2)

    scenario.frame()
    scenario.frame()
    scenario.frame(video_faults={0: {"sof_chars": corrupt_sof}})
    scenario.frame()
    scenario.frame(video_lines=range(1, lines), symbology_lines=range(1, lines))
    for pixels in (-60, -40, -20, 0):
        scenario.frame(shift=entries(pixels))
    return scenario.simulate(end_after(scenario))


# LOCK LOST DURING ACTIVE VIDEO
# One frame period is stretched by about a quarter, so the display waits its
# 64 pixels for the missing start time, starts the next frame in lock, and
# then meets S near pixel 20 of display line 12, where lock is lost. The
# SOFi3 gap stays within V_TOTAL + 16 lines, so video stays present.
def run_lock_lost_active():
    scenario = small_run("lock_lost_active", "a start time late by a quarter frame breaks lock "
                         "during active video; disp_video is blanked from the fifth pixel after "
                         "stat_frame_lock falls")
    raster = scenario.raster
    line_pixels = raster["h_total"]
    period_pixels = raster["v_total"] * line_pixels + STRETCH_PIXELS
    late_pixels = 12 * line_pixels + 20 + core.STRETCH_PIXELS - STRETCH_PIXELS
    scenario.frame()
    scenario.frame()
    scenario.skip(late_pixels / period_pixels)
    for _ in range(4):
        scenario.frame()
    scenario.simulate(end_after(scenario))
    for variant, model in zip(("nominal", "early", "late"), scenario.run.models):
        for time, reason, v, pixel in model.lock_losses:
            scenario.details.append("%s: %s at display line %d, pixel %.0f"
                                    % (variant, reason, v, pixel))
    return scenario


# PIXELS IN FLIGHT AT A LOSS OF VIDEO
# vlink_clk stops in lock so that the display reaches a chosen pixel first out
# of lock: pixel 49 of line 11, then pixel 97 of line 20, which puts two of the
# four pixels in flight past the active width. A first pass without the stops
# gives the start of each display frame, and each stop is placed half a pixel
# before its pixel by the model's traced boundary.
FLIGHT_RASTER = {"h_active": 96, "h_sync_start": 108, "h_sync_end": 116, "h_total": 140,
                 "v_active": 32, "v_sync_start": 36, "v_sync_end": 39, "v_total": 54}
FLIGHT_STOPS = {2: (11, 49), 4: (20, 97)}  # video frame: display line, first pixel out of lock
FLIGHT_FRAMES = 7
FLIGHT_STOP_PERIODS = 40


def flight_layout(stops):
    scenario = small_run("video_loss_in_flight", "vlink_clk lost in lock during an active display "
                         "line and at its last pixels; the pixels already issued leave with "
                         "their own video", raster=FLIGHT_RASTER)
    line_frame = 18 + FLIGHT_RASTER["h_active"] // 2
    for index in range(FLIGHT_FRAMES):
        if index not in stops:
            scenario.frame()
            continue
        stop = stops[index]
        sent = [line for line in range(FLIGHT_RASTER["v_active"])
                if line_entry(scenario, 0, line, 1.0) + line_frame // 4 < stop]
        scenario.frame(video_lines=sent, symbology_lines=sent)
        stream = scenario.video
        if stream.position >= stop:
            raise RuntimeError("video_loss_in_flight: the stop at entry %d falls inside a line" % stop)
        stream.idle_until(stop - stop % 2)
        if stop % 2:
            stream.char(D(28, 5), control=True)
            stream.char(D(21, 4))
        stream.stop_clock(FLIGHT_STOP_PERIODS)
    return scenario.simulate(end_after(scenario))


def run_video_loss_in_flight():
    probe = flight_layout({})
    starts = probe.frame_starts
    stops = {}
    for index, (line, pixel) in FLIGHT_STOPS.items():
        if starts[index] is None:
            raise RuntimeError("video_loss_in_flight: video frame %d is not shown in lock" % index)
        loss = starts[index] + LOCK_LOSS_LEAD_NS + (2 * (line * FLIGHT_RASTER["h_total"] + pixel)
                                                    - 1 - CLOCK_LOSS_CYCLES) * core.CORE_PERIOD_NS
        stops[index] = int(round(loss / LINK_PERIOD_NS))
    scenario = flight_layout(stops)
    width = FLIGHT_RASTER["h_active"]
    total = FLIGHT_RASTER["h_total"]
    frames = [frame for frame in ChipRun.frame_list(scenario.run.models[0])
              if frame["lock_cause"] == "video clock lost"]
    if len(frames) != len(FLIGHT_STOPS):
        raise RuntimeError("video_loss_in_flight: %d frames lose lock by the clock stops, not %d"
                           % (len(frames), len(FLIGHT_STOPS)))
    for frame, (index, (line, pixel)) in zip(frames, sorted(FLIGHT_STOPS.items())):
        boundary = ChipRun.lock_loss_boundary(frame)
        first = line * total + pixel
        if not first - 1 < boundary < first:
            raise RuntimeError("video_loss_in_flight: frame %d reaches pixel %.1f out of lock, "
                               "not %d" % (index, boundary - line * total, pixel))
        image = scenario.images[index]
        if image is None:
            raise RuntimeError("video_loss_in_flight: frame %d is not compared" % index)
        flight = [x for x in range(pixel - 4, pixel) if x < width and image[line, x] >= 0]
        if len(flight) < 2:
            raise RuntimeError("video_loss_in_flight: frame %d leaves its pixels in flight "
                               "uncompared" % index)
        if (image[line, pixel + 1:] != 0).any() or (image[line + 1:] != 0).any():
            raise RuntimeError("video_loss_in_flight: frame %d shows video after lock falls" % index)
        scenario.details.append("frame %d: lock boundary at line %d, pixel %.1f; pixels "
                                "%s compared" % (index, line, boundary - line * total,
                                                 ", ".join(str(x) for x in flight)))
    return scenario


# DISTANCE CHECK AT THE FILL MARGIN
# Video line 10 of one frame is sent late, and line 11 follows it at once. At
# this raster the check fires from pixel 600 - 64 - 3 = 533 of display line
# n - 16, 1,066 core cycles (0.89 line) into it. Lines 0 to 15 normally start
# about 24 pixels into that line.
DISTANCE_RASTER = {"h_active": 512, "h_sync_start": 540, "h_sync_end": 560, "h_total": 600,
                   "v_active": 32, "v_sync_start": 35, "v_sync_end": 38, "v_total": 50}
DISTANCE_LINE = 10
DISTANCE_FRAME = 2


def distance_run(name, purpose, late_lines, past):
    scenario = small_run(name, purpose, raster=DISTANCE_RASTER)
    scenario.frame()
    scenario.frame()
    scenario.frame(video_delays={DISTANCE_LINE: late_lines,
                                 DISTANCE_LINE + 1: max(0.0, late_lines - 0.45)})
    scenario.frame()
    scenario.frame()
    scenario.simulate(end_after(scenario))

    # composition start of the late line in each timing variant
    first = scenario.video_frames[DISTANCE_FRAME]["eof"] * LINK_PERIOD_NS
    last = first + (DISTANCE_LINE + 2) * scenario.line_ns
    total = scenario.raster["v_total"]
    for variant, model in zip(("nominal", "early", "late"), scenario.run.models):
        for time, number, v, offset, latest in model.distance_starts:
            if number == DISTANCE_LINE and first <= time <= last:
                y = v if v < scenario.raster["v_active"] else v - total
                cycles = offset / core.CORE_PERIOD_NS
                # clear of the model's 16-pixel band of doubt on the intended side
                slack = core.START_TIME_MARGIN_CYCLES
                if cycles < 2 * latest + slack if past else cycles > 2 * latest - slack:
                    raise RuntimeError("%s: line %d starts at cycle %.0f against a limit of %d"
                                       % (name, number, cycles, 2 * latest))
                scenario.details.append(
                    "%s: line %d starts %.0f core cycles (pixel %.0f) into display line %d, "
                    "distance %d, limit pixel %d (%d cycles)" % (
                        variant, number, cycles, cycles / 2, y, number - y, latest, 2 * latest))
    return scenario


def run_gate_reset():
    # The video reset inside line 12 falls in the composition of line 11.
    return gate_reset("gate_reset", "each link clock stopped once in the Idle gap after a "
                      "line and once early inside a line frame", "inside")


def run_gate_reset_late():
    return gate_reset("gate_reset_late", "each link clock stopped once in the Idle gap "
                      "after a line and once late inside a line frame, after the "
                      "composition of the line before", "late")


def run_distance_trip():
    return distance_run("distance_trip", "video line 10 composed 0.94 line late, past the fill "
                        "margin of 0.89 line; the distance check raises the alarm", 0.90, True)


def run_distance_inside():
    return distance_run("distance_inside", "video line 10 composed 0.84 line late, inside the "
                        "fill margin of 0.89 line; no alarm", 0.80, False)


# VIDEO BUFFER FULL WHILE ITS HEAD WAITS
# Video lines 5 to 7 of one frame carry one word each and follow line 4 with no
# Idle between, on both links, so the video buffer holds four lines before the
# delay of line 4 has run out. Line 4 is the first of them because after whole
# frames lines 0, 4, 8 and so on take the first buffer slot, and the line count
# of the full buffer is then back where it was when line 4 arrived. No line is
# dropped, since line 8 comes at its usual time.
BACKLOG_LINES = (4, 5, 6, 7)
BACKLOG_PIXELS = 4
BACKLOG_FRAME = 2
BACKLOG_MARGIN_CYCLES = 8


def run_video_backlog():
    scenario = small_run("video_backlog", "video lines 5 to 7 of one word each follow line 4 at "
                         "once, so the video buffer holds four lines while line 4 waits out its "
                         "delay")
    short = {line: BACKLOG_PIXELS for line in BACKLOG_LINES[1:]}

    def coverage(frame, line):
        return scenario.coverage_line(frame, line, short.get(line))

    scenario.frame()
    scenario.frame()
    scenario.frame(adjacent_lines={line: 0 for line in BACKLOG_LINES[:-1]}, video_lengths=short,
                   coverage=coverage)
    scenario.frame()
    scenario.frame()
    scenario.simulate(end_after(scenario))

    # the last line of the four must be complete well before the first starts
    first_entry = scenario.video_frames[BACKLOG_FRAME]["eof"]
    for variant, model in zip(("nominal", "early", "late"), scenario.run.models):
        ends = {}
        for info in model.video_events.lines:
            if info["number"] in BACKLOG_LINES and info["begin"] > first_entry:
                ends.setdefault(info["number"], info["end"])
        complete = ends[BACKLOG_LINES[0]] * LINK_PERIOD_NS + model.timing["video"]
        start = min(start for start, _, slot, _ in model.writes
                    if slot == BACKLOG_LINES[0] and start > complete)
        filled = (ends[BACKLOG_LINES[-1]] - ends[BACKLOG_LINES[0]]) * LINK_PERIOD_NS
        cycles = (start - complete) / core.CORE_PERIOD_NS
        held = cycles - filled / core.CORE_PERIOD_NS
        if held < BACKLOG_MARGIN_CYCLES:
            raise RuntimeError("video_backlog: line %d is complete only %.0f core cycles before "
                               "line %d starts" % (BACKLOG_LINES[-1], held, BACKLOG_LINES[0]))
        scenario.details.append("%s: line %d complete %.0f core cycles after line %d, which "
                                "starts %.0f cycles after it is complete" % (
                                    variant, BACKLOG_LINES[-1], filled / core.CORE_PERIOD_NS,
                                    BACKLOG_LINES[0], cycles))
    return scenario


# CUBIC TERM IN U
# No other run writes COEF_U[3][*], so the u cubic's stepping registers would
# stay at 0. Bit 20 of 6 c[3] for u is the last flop of scan chain 0 in the
# present layouts, and the bench sees a fault at the scan output gate only
# while that flop holds 1. c[3] runs from -16 pixels on line 0 to -47 on line
# 31, so the bit is set up to line 26 and clear after it. The u offset of 20
# counts puts the columns just above a fetch step, and a pixel moves to ui - 1
# with fu 15 wherever the cubic term is below -20 counts, from column 63 on
# line 5 to column 49 on line 31. No neighbour of weight above zero is outside,
# so the ECO design gives the same picture.
CUBIC_NAME = "cubic_u"
CUBIC_U = {(0, 0): 20 * LSB, (1, 0): 1 << 22, (3, 0): pixels_fixed(-16.0),
           (3, 1): pixels_fixed(-1024.0)}
CUBIC_V = {(0, 1): 1 << 22}


def coefficients(terms):
    return [[terms.get((i, j), 0) for j in range(4)] for i in range(4)]


def cubic_moves(raster, maps):
    """Pixels of the active lines whose column or fu the cubic term of u changes."""
    u, _ = maps
    flat = {key: value for key, value in u.items() if key[0] != 3}
    moved = 0
    for line in range(raster["v_active"]):
        with_cubic, without = (
            pixels.forward_differences(pixels.line_coefficients(coefficients(terms), line),
                                       raster["h_active"])
            for terms in (u, flat))
        moved += sum(1 for new, old in zip(with_cubic, without) if (new >> 8) != (old >> 8))
    return moved


def run_cubic_u():
    maps = (CUBIC_U, CUBIC_V)
    scenario = small_run(CUBIC_NAME, "identity map with a cubic term in u that grows with the "
                         "line, moving the last columns across a fetch step", maps=maps)
    for _ in range(4):
        scenario.frame()
    scenario.simulate(end_after(scenario))

    moved = cubic_moves(scenario.raster, maps)
    if moved == 0:
        raise RuntimeError("%s: the cubic term moves no pixel" % CUBIC_NAME)
    steps = [(6 * c[3]) & ((1 << 29) - 1) for c in (
        pixels.line_coefficients(coefficients(CUBIC_U), line)
        for line in range(scenario.raster["v_active"]))]
    scenario.details.append("%d pixels a frame moved by the cubic term; bit 20 of 6 c[3] set on "
                            "%d of %d lines" % (moved, sum(step >> 20 & 1 for step in steps),
                                                len(steps)))
    return scenario


# The full-load links send lines 0 to 71 only. That keeps the streams inside the bench's link depth and both
# links busy up to display line 54 of the locked frame, since display line y shows while line y + 17 arrives.
FULL_LOAD_LINES = 72


def run_fullload():
    """Production raster and line rate on both links up to the first locked
    frame. Its streams hold about 950,000 entries a link, so it is written at
    build time and is not among the committed runs."""
    maps = workload_map()
    scenario = Scenario("fullload", "production raster and line rate on both links, varied video "
                        "and coverage, bicubic map, up to the first locked frame",
                        RESET_RASTER, static_records(RESET_RASTER, maps, curve=gamma_curve()),
                        "fullload", video_bit_offset=11, symbology_bit_offset=6)
    scenario.flags = FLAG_VSYNC_INTERVAL
    scenario.startup()
    scenario.next_start = scenario.first_lock_start()
    lines = range(FULL_LOAD_LINES)
    scenario.frame(video_lines=lines, symbology_lines=lines)
    return scenario.simulate(end_after(scenario, 0.2))


# Runs written only when named, into a build folder.
BUILD_RUNS = {"fullload": run_fullload}


# Compared frames each run needs to serve its purpose (3 where not listed).
MIN_COMPARED = {"workload": 4, "idle": 0, "fullload": 1}

RUNS = {
    "workload": run_workload,
    "idle": run_idle,
    "reset": run_reset,
    "vlink_restart": run_vlink_restart,
    "slink_restart": run_slink_restart,
    "slink_clock_stop": run_slink_clock_stop,
    "link_absence": run_link_absence,
    "link_errors": run_link_errors,
    "skew_lead": run_skew_lead,
    "skew_lag": run_skew_lag,
    "relock": run_relock,
    "registers": run_registers,
    "gate_start": run_gate_start,
    "gate_phases": run_gate_phases,
    "gate_reset": run_gate_reset,
    "gate_reset_late": run_gate_reset_late,
    "slink_reset_compose": run_slink_reset_compose,
    "video_drop": run_video_drop,
    "vlink_reset_compose": run_vlink_reset_compose,
    "lock_line0_lost": run_lock_line0_lost,
    "lock_lost_active": run_lock_lost_active,
    "video_loss_in_flight": run_video_loss_in_flight,
    "distance_trip": run_distance_trip,
    "distance_inside": run_distance_inside,
    "absence_lead": run_absence_lead,
    "pairing_leftover": run_pairing_leftover,
    "pairing_reorder": run_pairing_reorder,
    "pairing_lost_lag": run_pairing_lost_lag,
    "pairing_lost_pair": run_pairing_lost_pair,
    "pairing_gap_three": run_pairing_gap_three,
    "pairing_gap_one": run_pairing_gap_one,
    "pairing_gap_lead": run_pairing_gap_lead,
    "pairing_gap_lead_three": run_pairing_gap_lead_three,
    "pairing_gap_cut": run_pairing_gap_cut,
    "pairing_gap_cut_lead": run_pairing_gap_cut_lead,
    "pairing_gap_fill_cut": run_pairing_gap_fill_cut,
    "pairing_gap_fill_wrap": run_pairing_gap_fill_wrap,
    "pairing_gap_adjacent": run_pairing_gap_adjacent,
    SEALED_NAME: run_list_sealed_at_lock,
    KEPT_NAME: run_list_kept_in_lock,
    BAD_NAME: run_list_bad_frame_in_lock,
    RESTART_NAME: run_list_restart_replay,
    "video_backlog": run_video_backlog,
    CUBIC_NAME: run_cubic_u,
}


# ECO REPORT
def compare_models(eco, frozen):
    """Per video frame, pixels where the two models decide differently, and both alarms."""
    rows = []
    for index, new in enumerate(eco.images):
        old = frozen.images[index]
        differ = decided = 0
        if new is not None:
            old_known = (old >= 0) if old is not None else np.zeros(new.shape, dtype=bool)
            differ = int(((new >= 0) & old_known & (new != old)).sum())
            decided = int(((new >= 0) & ~old_known).sum())
        rows.append({"compared": new is not None, "differ": differ, "decided": decided,
                     "alarm": eco.alarms[index], "frozen_alarm": frozen.alarms[index]})
    return rows


def same_expectations(eco, frozen):
    if eco.alarms != frozen.alarms:
        return False
    for new, old in zip(eco.images, frozen.images):
        if (new is None) != (old is None) or (new is not None and not np.array_equal(new, old)):
            return False
    return True


def level_changes(scenario):
    """Failures of the level run: each new level is sealed inside the active lines of a
    frame that keeps the old level, and shows from the next frame."""
    failures = []
    model = scenario.run.models[0]
    v_active = scenario.raster["v_active"]
    for time, records in model.seals:
        levels = [data & 0xFF for address, data in records if address == core.BORDER_LEVEL]
        if not levels:
            continue
        shown = [index for index, start in enumerate(scenario.frame_starts)
                 if start is not None and start <= time]
        if not shown or shown[-1] + 1 >= len(scenario.levels):
            failures.append("level %02x sealed outside the compared frames" % levels[-1])
            continue
        index = shown[-1]
        line = int((time - scenario.frame_starts[index]) // scenario.line_ns)
        before, after = scenario.levels[index], scenario.levels[index + 1]
        print("  level %02x sealed at display line %d of frame %d, frame %d shows %s, "
              "frame %d shows %s" % (levels[-1], line, index, index, fmt(before), index + 1,
                                      fmt(after)))
        if line > v_active - 2:
            failures.append("level %02x sealed after the last active line but one" % levels[-1])
        if before == levels[-1] or after != levels[-1]:
            failures.append("level %02x does not change at the next frame" % levels[-1])
    if len({level for level in scenario.levels if level is not None}) < 3:
        failures.append("fewer than three border levels shown")
    return failures


def alarm_follows_outside(scenario, rows):
    """Failures of the alarm run: stat_alarm is 1 exactly after the frames with an outside
    pixel, one frame holds a single one, and the alarm clears twice after the first frame."""
    failures = []
    counts = [survey["outside"] if survey else None for survey in scenario.surveys]
    for index in range(1, len(rows)):
        alarm = rows[index]["alarm"]
        if alarm == 2 or counts[index - 1] is None:
            failures.append("frame %d: alarm or outside count undecided" % index)
            continue
        if alarm != (counts[index - 1] > 0):
            failures.append("frame %d: alarm %d after %d outside pixels"
                            % (index, alarm, counts[index - 1]))
        if alarm and rows[index]["frozen_alarm"] != 0:
            failures.append("frame %d: the frozen design raises the alarm too" % index)
    if 1 not in counts:
        failures.append("no frame with exactly one outside pixel")
    if not any(survey and survey["outside"] and survey["outside"] == survey["first_line"]
               for survey in scenario.surveys):
        failures.append("no frame whose outside pixels all lie on line 0")
    clears = [index for index in range(2, len(rows))
              if rows[index - 1]["alarm"] == 1 and rows[index]["alarm"] == 0]
    if len(clears) < 2:
        failures.append("the alarm clears after fewer than two alarms")
    return failures


def displayed_line(scenario, frame, line):
    """What the identity map and the reset curve show of a composed video line."""
    width = scenario.raster["h_active"]
    video = np.frombuffer(scenario.video_line(frame, line)[:width], dtype=np.uint8)
    coverage = np.frombuffer(scenario.coverage_line(frame, line), dtype=np.uint8)
    window = pixels.blend(video, coverage, LEVELS & 0xFF, LEVELS >> 8)
    points = [core.reset_registers()[core.CURVE + k] for k in range(17)]
    return pixels.curve(4 * window, points)


def source_faults(scenario, rows):
    """Failures of the source run: each fault frame shows the older frame's lines where
    its own are missing, and stat_alarm is 1 exactly in the frame after each fault."""
    failures = []
    for index in range(1, len(rows)):
        fault = SOURCE_FAULTS.get(index - 1)
        expected = 1 if fault else 0
        frozen_expected = fault[3] if fault else 0
        if rows[index]["alarm"] != expected:
            failures.append("frame %d: alarm %d, expected %d" % (index, rows[index]["alarm"],
                                                                   expected))
        if rows[index]["frozen_alarm"] != frozen_expected:
            failures.append("frame %d: frozen alarm %d, expected %d"
                            % (index, rows[index]["frozen_alarm"], frozen_expected))
    for index, (cause, lines, columns, _) in SOURCE_FAULTS.items():
        image = scenario.images[index]
        if image is None:
            failures.append("%s: frame %d not compared" % (cause, index))
            continue
        older = own = 0
        for line in lines:
            shown = image[line, list(columns)]
            older += int((shown == displayed_line(scenario, index - 1, line)[list(columns)]).sum())
            own += int((shown == displayed_line(scenario, index, line)[list(columns)]).sum())
        total = len(lines) * len(columns)
        print("  %s: frame %d shows %d of %d stale pixels from frame %d" % (
            cause, index, older, total, index - 1))
        if older != total or own == total:
            failures.append("%s: frame %d does not show frame %d there" % (cause, index,
                                                                           index - 1))
    return failures


def relock_follows(scenario):
    """Failures of the relock run: the records are still pending when lock is regained in
    every timing variant, and level and map change together one frame later."""
    failures = []
    for model in scenario.run.models:
        if not any(core.BORDER_LEVEL in dict(records) for _, records in model.lock_pending):
            failures.append("the level is not pending when lock is regained")
    start, last = relock_start(scenario.run.models[0])
    print("  lock regained %.2f line times after the last line start" % (
        (start - last) / scenario.line_ns))
    first = [index for index, time in enumerate(scenario.frame_starts) if time == start]
    if not first or first[0] + 1 >= len(scenario.surveys):
        return failures + ["no compared frame after lock is regained"]
    index = first[0]
    shown = [(scenario.levels[frame], (scenario.surveys[frame] or {}).get("outside"))
             for frame in (index, index + 1)]
    print("  frames %d and %d show level and outside pixels %s" % (index, index + 1, shown))
    if shown != [(0x5A, 64), (RELOCK_LEVEL, 96)]:
        failures.append("level and map do not change together after the first locked frame")
    return failures


def far_bordered(scenario):
    """Failures of the far run: a frame with far coordinates shows the border everywhere."""
    failures = []
    raster = scenario.raster
    level = scenario.levels
    far = 0
    for index, survey in enumerate(scenario.surveys):
        if not survey or not (survey["far_left"] or survey["far_right"] or survey["far_lines"]):
            continue
        far += 1
        image = scenario.images[index]
        expected = pixels.curve(np.array([4 * level[index]]),
                                [core.reset_registers()[core.CURVE + k] for k in range(17)])[0]
        if survey["outside"] != raster["h_active"] * raster["v_active"] or image is None \
                or not (image == expected).all():
            failures.append("frame %d: far coordinates not bordered everywhere" % index)
    if far < 2:
        failures.append("fewer than two frames with far coordinates")
    return failures


def absence_seen(scenario, rows):
    """Failures of the absence run: only the frame with the wider map shows outside pixels,
    and stat_alarm follows the frozen model in every other frame, absence alarms included."""
    failures = []
    for index, survey in enumerate(scenario.surveys):
        if index == ABSENCE_OUTSIDE_FRAME:
            continue
        if survey is None or survey["outside"]:
            failures.append("frame %d: outside pixels or an undecided count" % index)
    for index, row in enumerate(rows):
        if index == ABSENCE_OUTSIDE_FRAME + 1:
            continue
        if row["alarm"] == 2 or row["alarm"] != row["frozen_alarm"]:
            failures.append("frame %d: alarm %d, frozen %d" % (index, row["alarm"],
                                                               row["frozen_alarm"]))
    if not any(row["alarm"] == 1 for row in rows[1:ABSENCE_OUTSIDE_FRAME + 1]):
        failures.append("no alarm while the symbology is absent")
    return failures


def fmt(level):
    return "undecided" if level is None else "%02x" % level


def report_border(name, scenario, frozen):
    """Print what each frame holds under the ECO model against the frozen model. Returns the
    failures of a border run."""
    rows = compare_models(scenario, frozen)
    for index, row in enumerate(rows):
        survey = scenario.surveys[index]
        if survey is None:
            kinds = "undecided"
        else:
            kinds = "outside %d" % survey["outside"]
            named = ["%s %d" % (kind, count) for kind, count in survey.items()
                     if count and kind != "outside"]
            if named:
                kinds += " (%s)" % ", ".join(named)
        print("  frame %d%s: %s; alarm %d, frozen %d; pixels differing %d, decided only "
              "here %d" % (index, "" if row["compared"] else " (not compared)", kinds,
                           row["alarm"], row["frozen_alarm"], row["differ"], row["decided"]))
    if name not in BORDER_RUNS:
        print("  %s under the ECO model" % ("unchanged" if same_expectations(scenario, frozen)
                                            else "CHANGED"))
        return []
    failures = []
    compared = [index for index, row in enumerate(rows) if row["compared"]]
    for kind in BORDER_KINDS[name]:
        if any(scenario.surveys[index] is None for index in compared):
            failures.append("outside count undecided in a compared frame")
            break
        if sum(scenario.surveys[index][kind] for index in compared) == 0:
            failures.append("no %s pixel in a compared frame" % kind)
    differ = sum(row["differ"] + row["decided"] for row in rows)
    if name in BORDER_SAME_PICTURE:
        if differ:
            failures.append("%d pixels differ from the frozen design" % differ)
        if any(survey is None or survey["outside"] for survey in scenario.surveys):
            failures.append("an outside pixel or an undecided count")
    elif sum(row["differ"] for row in rows) == 0:
        failures.append("no pixel differs from the frozen design where both are decided")
    if not any(row["alarm"] in (0, 1) and row["frozen_alarm"] in (0, 1)
               and row["alarm"] != row["frozen_alarm"] for row in rows):
        failures.append("stat_alarm never differs from the frozen design")
    if name == "border_level":
        failures += level_changes(scenario)
    if name == "border_alarm":
        failures += alarm_follows_outside(scenario, rows)
    if name == "border_source":
        failures += source_faults(scenario, rows)
    if name == "border_relock":
        failures += relock_follows(scenario)
    if name == "border_far":
        failures += far_bordered(scenario)
    if name == "border_absence":
        failures += absence_seen(scenario, rows)
    return failures


def read_rows(path):
    """Rows of a case file after its two comment lines."""
    with open(path) as handle:
        return handle.read().splitlines()[2:]


def stimulus_failures(scenario, folder):
    """The frozen case that the ECO expectations link to must hold the same streams."""
    failures = []
    for link, entries in (("vlink.hex", scenario.vlink), ("slink.hex", scenario.slink)):
        path = folder / link
        if not path.is_file():
            failures.append("%s missing, so there is no stimulus to link to" % path)
        elif read_rows(path) != ["%06x" % value for value in entries]:
            failures.append("%s differs from the run's streams" % path)
    return failures


def main():
    parser = argparse.ArgumentParser(
        description="Write the test case folders from the reference model.")
    default_out = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser.add_argument("--out", default=str(default_out))
    parser.add_argument("--eco", action="store_true",
                        help="model the ECO design: write the border runs, and the expected "
                        "outputs of the frozen runs under eco/")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    names = args.runs or (list(BORDER_RUNS) + list(RUNS) if args.eco else list(RUNS))
    out = pathlib.Path(args.out)
    status = 0
    for name in names:
        frozen = None
        stimulus = None
        failures = []
        if name in BORDER_RUNS:
            if not args.eco:
                print("%s: a border run needs --eco" % name)
                return 1
            scenario = BORDER_RUNS[name]()
            frozen = scenario.remodel(False)
            folder = out / name
        elif args.eco:
            # The streams stay in the frozen run's folder, which the links point to. A build run's
            # frozen folder must be written first into the same output folder.
            frozen = dict(RUNS, **BUILD_RUNS)[name]()
            scenario = frozen.remodel(True)
            scenario.purpose += " (ECO model)"
            folder = out / "eco" / name
            stimulus = "../../" + name
            failures += stimulus_failures(scenario, out / name)
        else:
            scenario = dict(RUNS, **BUILD_RUNS)[name]()
            folder = out / name
        summary = scenario.write(folder, stimulus)
        print("%s: vlink %d  slink %d  frames %d  compared %d  run_cycles %d  "
              "flags %x  alarms %s  dont_care %d" % (
                  folder, summary["vlink"], summary["slink"], summary["frames"],
                  summary["compared"], summary["cycles"], summary["flags"],
                  "".join(str(value) for value in summary["alarms"]), summary["dont_care"]))
        if summary["notes"]:
            print("  " + ", ".join(summary["notes"]))
        for line in scenario.details:
            print("  " + line)
        if summary["compared"] < MIN_COMPARED.get(name, 3):
            print("  too few compared frames for this run")
            status = 1
        if frozen is not None:
            failures += report_border(name, scenario, frozen)
        for failure in failures:
            print("  FAIL " + failure)
        if failures:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
