import argparse
import pathlib
import sys

if __package__ in (None, ""):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
    __package__ = "model"

from model import core  # noqa: E402
from model.link import fc_header  # noqa: E402
from model.scenario import (Scenario, raster_records, map_records, pixels_fixed,  # noqa: E402
                            record_words,
                            FLAG_WORKLOAD, FLAG_VSYNC_INTERVAL, FLAG_NEVER_LOCK,
                            LINES_BEFORE_ACTIVE)
from model.link import LINK_PERIOD_NS, D  # noqa: E402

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


def run_vlink_restart():
    scenario = small_run("vlink_restart", "CONTROL bit 0 replayed while a video line is received")
    scenario.frame()
    scenario.frame()
    scenario.frame(records=[(core.CONTROL, 1)])
    for _ in range(4):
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
    # Video stops after line 0 and returns at line 1 of the next frame, whose
    # first line is then new for the frame although its number is higher than
    # the last one composed, so line 0 is written as 0 again. The frame that
    # loses its last line keeps line 1 in the first buffer slot. Only one blank
    # fill, because two back the video buffer up at this raster and which line
    # is then dropped depends on when a slot is taken.
    lines = scenario.raster["v_active"]
    scenario.frame(video_lines=range(lines - 1), symbology_lines=range(lines - 1))
    scenario.frame(video_lines=range(1), symbology_lines=range(1))
    scenario.frame(video_lines=range(1, lines), symbology_lines=range(1, lines))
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
}


def main():
    parser = argparse.ArgumentParser(
        description="Write the test case folders from the reference model.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent
                                             / "tests" / "cases"))
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    names = args.runs or list(RUNS)
    status = 0
    for name in names:
        scenario = dict(RUNS, **BUILD_RUNS)[name]()
        folder = pathlib.Path(args.out) / name
        summary = scenario.write(folder)
        print("%s: vlink %d  slink %d  frames %d  compared %d  run_cycles %d  "
              "flags %x  alarms %s  dont_care %d" % (
                  folder, summary["vlink"], summary["slink"], summary["frames"],
                  summary["compared"], summary["cycles"], summary["flags"],
                  "".join(str(value) for value in summary["alarms"]), summary["dont_care"]))
        if summary["notes"]:
            print("  " + ", ".join(summary["notes"]))
        if summary["compared"] < MIN_COMPARED.get(name, 3):
            print("  too few compared frames for this run")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
