#!/usr/bin/env python3
"""Compare the flat timing report of a layout with the sign-off run's timing of the same layout."""

import argparse
import csv
import fnmatch
import os
import sys


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0] == "slack":
                figures[words[1]] = float(words[2])
    return figures


def read_endpoints(path):
    ends = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3:
                raise ValueError(f"{path}:{number}: not 'slack pin startpoint'")
            ends.append((float(words[0]), words[1], words[2]))
    return ends


def read_roles(path):
    roles = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3:
                raise ValueError(f"{path}:{number}: not 'role slack pin'")
            roles[words[0]] = (float(words[1]), words[2])
    return roles


def read_signoff(path):
    worst = {}
    slacks = {"max": {}, "min": {}}
    roles = {"max": {}, "min": {}}
    with open(path, newline="") as handle:
        for row in csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE):
            if not row:
                continue
            if row[0] == "worst":
                worst[row[1]] = float(row[2])
            elif row[0] == "slack":
                side, role, slack, pin = row[1], row[2], float(row[4]), row[5]
                if pin not in slacks[side] or slack < slacks[side][pin][0]:
                    slacks[side][pin] = (slack, role, row[6])
                role = role.replace(" ", "_")
                if role not in roles[side] or slack < roles[side][role][0]:
                    roles[side][role] = (slack, pin, row[6])
    if set(worst) != {"max", "min"}:
        raise ValueError(f"{path}: no worst setup and hold slack")
    return worst, slacks, roles


def same_spef(ours, theirs):
    """The first line at which two SPEF files differ, their dates left out, or None."""
    with open(ours) as first, open(theirs) as second:
        number = 0
        while True:
            number += 1
            line, other = first.readline(), second.readline()
            if line.startswith("*DATE") and other.startswith("*DATE"):
                continue
            if line != other:
                return number
            if not line:
                return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="folder of the flat timing report")
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off run")
    parser.add_argument("--extraction", required=True, help="folder of the layout's SPEF files, one a corner")
    parser.add_argument("--corner", action="append", required=True,
                        help="CORNER=SIGNOFF_CORNER, the report's corner and sign-off's name for it")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ns")
    parser.add_argument("--traced", action="append", default=[],
                        help="PATTERN=NS: a path whose endpoint or startpoint matches PATTERN may differ by up to NS, "
                             "for a known cause")
    parser.add_argument("--setup-corner", required=True, help="corner whose worst setup endpoints are compared")
    parser.add_argument("--hold-corner", required=True, help="corner whose worst hold endpoints are compared")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    corners = dict(item.split("=", 1) for item in args.corner)
    traced = {}
    for item in args.traced:
        pin, bound = item.rsplit("=", 1)
        traced[pin] = float(bound)
    rows = []
    problems = []

    def bound(pins):
        bounds = [limit for pattern, limit in traced.items() for pin in pins if fnmatch.fnmatchcase(pin, pattern)]
        return max(bounds) if bounds else None

    def compare(kind, ours, theirs, pin, start=""):
        difference = ours - theirs
        limit = bound([pin, start])
        if abs(difference) <= args.tolerance + 5e-7:
            verdict = "equal"
        elif limit is not None and abs(difference) <= limit:
            verdict = "traced"
        else:
            verdict = "DIFFERS"
            problems.append(f"{kind}: {ours:.4f} against {theirs:.4f} ns at {pin}")
        rows.append(f"{kind:<34} {ours:9.4f} {theirs:9.4f} {difference * 1000:8.1f}  {verdict:<8} {pin}")

    for corner, signoff_corner in corners.items():
        ours = os.path.join(args.extraction, f"{corner}.spef")
        theirs = os.path.join(args.signoff, "parasitics", f"{signoff_corner}.spef")
        if not os.path.isfile(ours) or not os.path.isfile(theirs):
            problems.append(f"missing {ours} or {theirs}")
            continue
        line = same_spef(ours, theirs)
        if line is None:
            rows.append(f"extraction {corner}: equal to sign-off's {signoff_corner}.spef but for its date")
        else:
            rows.append(f"extraction {corner}: differs from sign-off's {signoff_corner}.spef from line {line}")
            problems.append(f"the {corner} extraction differs from sign-off's from line {line}")

    for mode in args.mode:
        for corner, signoff_corner in corners.items():
            figures_path = os.path.join(args.timing, corner, "figures.txt")
            tsv_path = os.path.join(args.signoff, "timing", mode, signoff_corner, "sta.tsv")
            for path in (figures_path, tsv_path):
                if not os.path.isfile(path):
                    problems.append(f"missing {path}")
            if problems and problems[-1].startswith("missing"):
                continue
            figures = read_figures(figures_path)
            worst, slacks, signoff_roles = read_signoff(tsv_path)
            for side, check in (("max", "setup"), ("min", "hold")):
                roles_path = os.path.join(args.timing, corner, f"roles_{check}_{mode}.txt")
                if not os.path.isfile(roles_path):
                    problems.append(f"missing {roles_path}")
                else:
                    roles = read_roles(roles_path)
                    for role in sorted(set(roles) | set(signoff_roles[side])):
                        if role not in roles or role not in signoff_roles[side]:
                            problems.append(f"{role} {mode} {corner}: only one timer has it")
                            continue
                        compare(f"{role} {mode} {corner}", roles[role][0], signoff_roles[side][role][0],
                                signoff_roles[side][role][1], signoff_roles[side][role][2])
                key = f"{check}_wns_{mode}_{corner}_ns"
                ends_path = os.path.join(args.timing, corner, f"endpoints_{check}_{mode}.txt")
                if key not in figures or not os.path.isfile(ends_path):
                    problems.append(f"no {key} or {ends_path}")
                    continue
                ends = read_endpoints(ends_path)
                if not ends:
                    problems.append(f"{ends_path} lists no endpoint")
                    continue
                compare(f"worst {check} {mode} {corner}", figures[key], worst[side], ends[0][1], ends[0][2])
                if (check, corner) not in (("setup", args.setup_corner), ("hold", args.hold_corner)):
                    continue
                for rank, (slack, pin, start) in enumerate(ends, 1):
                    if pin not in slacks[side]:
                        problems.append(f"{check} {mode} {corner}: sign-off lists no slack at {pin}")
                        rows.append(f"{check} {mode} {corner} #{rank:<13} {slack:9.4f} {'none':>9} {'':>8}  MISSING  {pin}")
                        continue
                    compare(f"{check} {mode} {corner} #{rank}", slack, slacks[side][pin][0], pin, start)
                ours = {pin for _, pin, _ in ends}
                theirs = sorted(slacks[side].items(), key=lambda item: item[1][0])[:len(ends)]
                others = [pin for pin, _ in theirs if pin not in ours]
                for pin, (slack, _, _) in theirs:
                    if pin not in ours and slack < ends[-1][0] - args.tolerance:
                        problems.append(f"{check} {mode} {corner}: sign-off has {slack:.4f} ns at {pin}, "
                                        f"which the report's last listed endpoint ({ends[-1][0]:.4f} ns) passes")
                rows.append(f"{check} {mode} {corner}: {len(ends) - len(others)} of sign-off's {len(ends)} worst "
                            f"endpoints are among the report's {len(ends)}"
                            + (f"; not among them: {' '.join(others[:5])}" if others else ""))

    header = f"{'item':<34} {'report':>9} {'signoff':>9} {'diff ps':>8}  verdict  endpoint"
    with open(args.out, "w") as handle:
        handle.write(header + "\n" + "\n".join(rows) + "\n")
        for problem in problems:
            handle.write(f"problem: {problem}\n")
        verdict = "FAIL" if problems else "pass"
        handle.write(f"correlation: {verdict}, {len(rows)} lines, {len(problems)} problems, "
                     f"tolerance {args.tolerance * 1000:.0f} ps\n")
    with open(args.out) as handle:
        sys.stdout.write(handle.read())
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
