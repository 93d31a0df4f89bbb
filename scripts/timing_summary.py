import argparse
import pathlib
import re
import sys

SECTIONS = ("annotation", "wns", "classes", "display", "macro_hold", "hold_cells")
KINDS = ("slack", "total", "value", "check", "missing")
MODES = ("func", "shift")
REPORTS = ("annotation.rpt", "setup_func.rpt", "hold_func.rpt", "setup_shift.rpt", "hold_shift.rpt",
           "classes_setup.rpt", "classes_hold.rpt", "display.rpt", "macro_hold.rpt",
           "constraints_func.sdc", "constraints_shift.sdc")

# Every class is expected in both modes, setup and hold, except the bounds.
# In func the crossings and rst_n have only their set_max_delay bound; in
# shift the clocks are in phase, and only rst_n keeps a bound.
CLASSES = ("window_read", "vbuf_read", "sbuf_read", "display_out", "vlink_in", "slink_in",
           "reg_core_clk", "reg_vlink_clk", "reg_slink_clk")
CROSSINGS = ("crossing_vlink_core", "crossing_slink_core", "crossing_core_vlink", "crossing_core_slink")


def expected_slacks(corner):
    names = []
    for mode in MODES:
        for check in ("setup", "hold"):
            names.append(f"{check}_wns_{mode}_{corner}_ns")
            names += [f"{name}_{check}_{mode}_{corner}_ns" for name in CLASSES]
        names.append(f"reset_in_setup_{mode}_{corner}_ns")
    names += [f"{name}_setup_func_{corner}_ns" for name in CROSSINGS]
    names += [f"{name}_{check}_shift_{corner}_ns" for name in CROSSINGS for check in ("setup", "hold")]
    names.append(f"macro_hold_{corner}_ns")
    return names


def read_corner(folder, corner, problems):
    path = folder / corner / "figures.txt"
    if not path.is_file():
        problems.append(f"{corner}: no figures file {path}")
        return []
    figures = []
    ended = {}
    section = None
    count = 0
    complete = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words:
            continue
        if words[0] == "section" and len(words) == 2 and section is None:
            section = words[1]
            count = 0
        elif words[0] == "end" and len(words) == 3 and words[1] == section:
            if int(words[2]) != count:
                problems.append(f"{where}: section {section} ends after {words[2]} lines, {count} read")
            ended[section] = count
            section = None
        elif words[0] == "complete" and words[1:] == [corner] and section is None:
            complete = True
        elif words[0] in KINDS and len(words) >= 3 and section is not None:
            kind, name, value = words[:3]
            detail = " ".join(words[3:])
            if kind in ("slack", "total", "value"):
                try:
                    value = float(value)
                except ValueError:
                    problems.append(f"{where}: no number in: {line}")
                    continue
            elif kind == "check" and value not in ("met", "missed"):
                problems.append(f"{where}: a check is met or missed: {line}")
                continue
            figures.append((kind, name, value, detail))
            count += 1
        else:
            problems.append(f"{where}: cannot parse: {line}")
    for name in SECTIONS:
        if name not in ended:
            problems.append(f"{corner}: section {name} is missing or unfinished")
    if not complete:
        problems.append(f"{corner}: the report did not run to its end")
    return figures


def report_slacks(path, problems):
    values = [float(value) for value in re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", path.read_text(), re.M)]
    if not values:
        problems.append(f"{path}: no slack line")
    return values


def main():
    parser = argparse.ArgumentParser(description="Collect the routed timing figures of every corner into one summary.")
    parser.add_argument("--dir", type=pathlib.Path, required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--macros", type=int, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    problems = []
    lines = []
    slacks = []
    hold_cells = {}
    for corner in args.corner:
        for name in REPORTS:
            path = args.dir / corner / name
            if not path.is_file() or path.stat().st_size == 0:
                problems.append(f"{corner}: report {path} is missing or empty")
        figures = read_corner(args.dir, corner, problems)
        found = {name: (kind, value, detail) for kind, name, value, detail in figures}

        for name in expected_slacks(corner):
            if name not in found:
                problems.append(f"{corner}: no figure {name}")
        macro_figures = [name for name in found if re.fullmatch(rf"macro_hold_u_\w+\.u_\w+_{corner}_ns", name)]
        if len(macro_figures) != args.macros:
            problems.append(f"{corner}: hold figures for {len(macro_figures)} macros, {args.macros} expected")

        # The worst slack in each full report must be the figure of its mode.
        for mode in MODES:
            for check in ("setup", "hold"):
                path = args.dir / corner / f"{check}_{mode}.rpt"
                name = f"{check}_wns_{mode}_{corner}_ns"
                if path.is_file() and name in found and found[name][0] == "slack":
                    values = report_slacks(path, problems)
                    if values and abs(min(values) - found[name][1]) > 0.0015:
                        problems.append(f"{corner}: {path.name} reads {min(values):.3f} ns, the figure {found[name][1]:.3f} ns")

        for kind, name, value, detail in figures:
            if kind == "slack":
                slacks.append((value, name))
                if value < 0:
                    problems.append(f"{corner}: {name} is {value:.3f} ns")
            elif kind == "total" and value < 0:
                problems.append(f"{corner}: {name} is {value:.3f} ns")
            elif kind == "check" and value != "met":
                problems.append(f"{corner}: {name} missed: {detail}")
            elif kind == "missing":
                problems.append(f"{corner}: {name}: {detail}")
            elif name in ("delay_cells", "hold_repair_cells"):
                hold_cells.setdefault(name, set()).add(value)
                if corner != args.corner[0]:
                    continue
            if kind in ("slack", "total", "value"):
                value = f"{value:.3f}" if name.endswith("_ns") else f"{value:g}"
            lines.append(" ".join(part for part in (name, str(value), detail) if part))

    for name in ("delay_cells", "hold_repair_cells"):
        if len(hold_cells.get(name, ())) != 1:
            problems.append(f"{name}: corners disagree or no count: {sorted(hold_cells.get(name, ()))}")

    if problems:
        lines.append(f"result: FAILED, {len(problems)} problems")
        lines += [f"problem: {problem}" for problem in problems]
    else:
        worst, name = min(slacks)
        lines.append(f"result: {len(slacks)} slacks over {len(args.corner)} corners, none negative, "
                     f"worst {worst:.3f} ns ({name})")
    args.out.write_text("\n".join(lines) + "\n")
    print(lines[-1 - len(problems)] if problems else lines[-1])
    for problem in problems:
        print(f"timing-report: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
