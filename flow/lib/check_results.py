#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_results.py
# Final slack and router violations against the pending list
# ----------------------------------------------------------------

import argparse
import fnmatch
import pathlib
import re
import sys


def pending_keys(path):
    keys = []
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, design, check, items):
    for key in keys:
        parts = key.split(":", 2)
        if len(parts) < 2 or not fnmatch.fnmatchcase(design, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or any(fnmatch.fnmatchcase(item, parts[2]) for item in items):
            return key
    return None


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(\w+)\s+(-?[0-9.]+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--pending", type=pathlib.Path, required=True)
    parser.add_argument("--drc", type=pathlib.Path, required=True)
    parser.add_argument("timing", type=pathlib.Path, nargs="+",
                        help="reports named STAGE_timing_MODE_CORNER.txt")
    arguments = parser.parse_args()

    keys = pending_keys(arguments.pending)
    failures = 0

    def verdict(what, value, unit, miss, check, items):
        nonlocal failures
        if not miss:
            state = "pass"
        else:
            key = listed(keys, arguments.design, check, items)
            if key:
                state = f"pending ({key})"
            else:
                state = "FAIL"
                failures += 1
        print(f"{arguments.design:10} {what:26} {value:>10} {unit:3} {state}")

    # Router violations
    if not arguments.drc.exists():
        print(f"{arguments.design}: no rule check report {arguments.drc}")
        return 1
    violations = int(read_figures(arguments.drc).get("router_violations", -1))
    if violations < 0:
        print(f"{arguments.design}: no violation count in {arguments.drc}")
        return 1
    verdict("router_violations", violations, "", violations > 0, "routing", ["*"])

    # Setup and hold by mode and corner
    for path in arguments.timing:
        match = re.search(r"_timing_([a-z]+)_([a-z]+)\.txt$", path.name)
        if not match or not path.exists():
            print(f"{arguments.design}: timing report {path} is missing or misnamed")
            failures += 1
            continue
        mode, corner = match.group(1), match.group(2).upper()
        figures = read_figures(path)
        if "worst_setup" not in figures or "worst_hold" not in figures:
            print(f"{arguments.design}: no slack in {path}")
            failures += 1
            continue
        setup = figures["worst_setup"]
        hold = figures["worst_hold"]
        verdict(f"setup/{mode}/{corner}", f"{setup:.1f}", "ps", setup < 0, "slack",
                [f"setup/{mode}/{corner}"])
        verdict(f"hold/{mode}/{corner}", f"{hold:.1f}", "ps", hold < 0, "slack",
                [f"hold/{mode}/{corner}", f"output_hold/{mode}/{corner}"])

    if failures:
        print(f"{arguments.design}: {failures} misses that signoff/pending does not list")
        return 1
    print(f"{arguments.design}: final slack and router violations pass or are pending")
    return 0


if __name__ == "__main__":
    sys.exit(main())
