import argparse
import json
import sys
from pathlib import Path


def played_cases(description):
    bench = json.loads(Path(description).read_text())["bench"]
    cases = []
    for plusargs in bench["plusargs"]:
        for word in plusargs.split():
            if word.startswith("+test="):
                cases.extend(word[len("+test="):].split(","))
    return len(bench["plusargs"]), cases


def case_folders(root, include):
    return {str(folder.parent.relative_to(root)) for folder in root.glob("**/params.hex")
            if include(str(folder.parent.relative_to(root)))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--frozen", default="design.json")
    parser.add_argument("--eco", default="designs/manapouri_eco.json")
    args = parser.parse_args()
    root = Path(args.cases)

    designs = [
        (args.frozen, lambda name: "/" not in name and not name.startswith("border_")),
        (args.eco, lambda name: name.startswith("eco/") or name.startswith("border_")),
    ]
    failed = False
    for description, include in designs:
        runs, cases = played_cases(description)
        folders = case_folders(root, include)
        missing = sorted(folders - set(cases))
        unknown = sorted(set(cases) - folders)
        repeated = sorted({case for case in cases if cases.count(case) > 1})
        print("%s: %d runs play %d cases of %d folders" % (description, runs, len(cases), len(folders)))
        for name, items in (("not played", missing), ("no folder", unknown), ("played twice", repeated)):
            for item in items:
                print("  %s: %s" % (name, item))
        if missing or unknown or repeated or runs > 12:
            failed = True
    print("BENCH CASES: %s" % ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
