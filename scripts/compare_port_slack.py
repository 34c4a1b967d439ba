#!/usr/bin/env python3
# ----------------------------------------------------------------
# compare_port_slack.py
# Port slack under two SDCs of the same macro
# ----------------------------------------------------------------

import argparse
import math
import sys

CHECKS = ["setup_rise", "setup_fall", "hold_rise", "hold_fall"]
MAX_PRINTED = 20


class TableError(Exception):
    pass


def read_table(path):
    ports = {}
    header = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                if len(words) >= 3:
                    header[words[1]] = " ".join(words[2:])
                continue
            if len(words) != 6 or words[1] not in ("input", "output", "bidirect"):
                raise TableError(f"{path} line {number} not understood: {line.strip()}")
            values = []
            for word in words[2:]:
                if word == "INF":
                    values.append(math.inf)
                    continue
                try:
                    values.append(float(word))
                except ValueError:
                    raise TableError(f"{path} line {number}: '{word}' is not a slack")
            if words[0] in ports:
                raise TableError(f"{path} line {number}: port {words[0]} appears twice")
            ports[words[0]] = (words[1], values)
    if not ports:
        raise TableError(f"{path} holds no port")
    return header, ports


def main():
    parser = argparse.ArgumentParser(description="Port slack under two SDCs of the same macro")
    parser.add_argument("reference", help="table under the project's SDC")
    parser.add_argument("candidate", help="table under the hand-off SDC")
    parser.add_argument("--limit", type=float, default=0.1, help="largest difference, ps")
    parser.add_argument("--label", default="", help="mode and corner for the verdict")
    args = parser.parse_args()

    try:
        reference_header, reference = read_table(args.reference)
        candidate_header, candidate = read_table(args.candidate)
    except (OSError, TableError) as error:
        print(f"sdc match: FAIL {args.label}, {error}")
        return 1

    faults = []
    for port in sorted(set(reference) - set(candidate)):
        faults.append(f"port {port} is only in {args.reference}")
    for port in sorted(set(candidate) - set(reference)):
        faults.append(f"port {port} is only in {args.candidate}")

    compared = 0
    timed = set()
    largest = 0.0
    largest_at = ""
    for port in sorted(set(reference) & set(candidate)):
        reference_direction, reference_values = reference[port]
        candidate_direction, candidate_values = candidate[port]
        if reference_direction != candidate_direction:
            faults.append(f"port {port} is an {reference_direction} in one table and an {candidate_direction} in the other")
            continue
        for check, old, new in zip(CHECKS, reference_values, candidate_values):
            if math.isinf(old) and math.isinf(new):
                continue
            timed.add(port)
            if math.isinf(old) or math.isinf(new):
                side = "hand-off" if math.isinf(old) else "project"
                faults.append(f"port {port} {check} is timed under the {side} SDC only ({old} against {new})")
                continue
            compared += 1
            difference = new - old
            if abs(difference) > abs(largest):
                largest = difference
                largest_at = f" at {port} {check}"
            if abs(difference) > args.limit:
                faults.append(f"port {port} {check}: {old:.4f} under the project SDC, {new:.4f} under the hand-off SDC, "
                              f"difference {difference:+.4f} ps")

    print(f"sdc match: {args.reference} under {reference_header.get('sdc', '?')}, "
          f"{args.candidate} under {candidate_header.get('sdc', '?')}")
    for fault in faults[:MAX_PRINTED]:
        print(f"sdc match: {fault}")
    if len(faults) > MAX_PRINTED:
        print(f"sdc match: {len(faults) - MAX_PRINTED} more faults")

    summary = (f"{len(reference)} ports, {len(timed)} timed, {compared} slacks compared, "
               f"largest difference {largest:+.4f} ps{largest_at}")
    if compared == 0:
        print(f"sdc match: FAIL {args.label}, no slack was compared")
        return 1
    if faults:
        print(f"sdc match: FAIL {args.label}, {len(faults)} faults, {summary}")
        return 1
    print(f"sdc match: PASS {args.label}, {summary}, limit {args.limit} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
