#!/usr/bin/env python3
# ----------------------------------------------------------------
# manifest_diff.py
# Hand-off files of two releases, file by file
# ----------------------------------------------------------------

"""Compares two hand-off manifests by the SHA-256 of each file and writes a
table: equal or changed, with the reason the release gives for a change.
Files that a reason file expects to stay equal fail the comparison when
they changed, and so do files that one manifest lacks."""

import argparse
import sys


def read_manifest(path):
    files = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 5 and len(fields[2]) == 64 and fields[1].isdigit():
            files[fields[0]] = (int(fields[1]), fields[2])
    if not files:
        sys.exit(f"manifest difference: FAIL, no file lines in {path}")
    return files


def read_reasons(path):
    """Lines 'FILE equal' or 'FILE changed REASON'."""
    reasons = {}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        name, expected, *reason = line.split(maxsplit=2)
        reasons[name] = (expected, reason[0].strip() if reason else "")
    return reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--reasons", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    old, new, reasons = read_manifest(args.old), read_manifest(args.new), read_reasons(args.reasons)
    faults = []
    rows = []
    for name in sorted(set(old) | set(new)):
        expected, reason = reasons.get(name, (None, ""))
        if name not in old or name not in new:
            rows.append((name, "missing in " + ("the first" if name not in old else "the second"), ""))
            faults.append(f"{name} is in one manifest only")
            continue
        same = old[name][1] == new[name][1]
        rows.append((name, "equal" if same else "changed", "" if same else reason))
        if expected is None:
            faults.append(f"{name} has no expectation in {args.reasons}")
        elif expected == "equal" and not same:
            faults.append(f"{name} changed, expected equal")
        elif expected == "changed" and same:
            faults.append(f"{name} is equal, expected a change ({reason})")
    width = max(len(name) for name, _, _ in rows)
    with open(args.report, "w") as channel:
        channel.write(f"Hand-off of {args.new} against {args.old}\n\n")
        for name, state, reason in rows:
            channel.write(f"{name:<{width}}  {state:<8}  {reason}\n".rstrip() + "\n")
        for fault in faults:
            channel.write(f"fault: {fault}\n")
        verdict = "PASS" if not faults else "FAIL"
        channel.write(f"manifest difference: {verdict}, {len(faults)} faults\n")
    print(open(args.report).read(), end="")
    sys.exit(0 if not faults else 1)


if __name__ == "__main__":
    main()
