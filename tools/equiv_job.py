import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("--job", required=True)
parser.add_argument("--golden", required=True)
parser.add_argument("--candidate", required=True)
parser.add_argument("--hints")
parser.add_argument("--boxes")
parser.add_argument("libraries", nargs="+")
args = parser.parse_args()

work = os.path.dirname(os.path.realpath(args.job))


def below_work(path):
    return os.path.relpath(os.path.realpath(path), work)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


boxes = [below_work(args.boxes)] if args.boxes else []
lines = [
    "input_paths:",
    f"  - {quoted([below_work(args.golden)] + boxes)}",
    f"  - {quoted([below_work(args.candidate)] + boxes)}",
    "verilog_design1_top: 'manapouri'",
    "verilog_design2_top: 'manapouri'",
    f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.libraries)}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    "clock: ['core_clk', 'vlink_clk', 'slink_clk']",
    # Three asynchronous clocks: glitches and crossings are left to the crossing check of sign-off.
    "control_rule: off",
    "constants: {scan_en: 0}",
    "budget_wall_s: 1800",
    "threads: 4",
    "report_json: 'equiv.json'",
]
if args.hints:
    lines.append(f"hints: {quoted([below_work(args.hints)])}")
with open(args.job, "w") as job:
    job.write("\n".join(lines) + "\n")
