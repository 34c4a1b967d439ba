#!/usr/bin/env python3
# ----------------------------------------------------------------
# sdc_budget_change.py
# Copy of a written SDC with one port budget changed
# ----------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy of a written SDC with one port budget changed")
    parser.add_argument("sdc")
    parser.add_argument("--port", required=True)
    parser.add_argument("--command", required=True, choices=["set_input_delay", "set_output_delay"])
    parser.add_argument("--side", required=True, choices=["max", "min"])
    parser.add_argument("--change", type=float, required=True, help="ps added to the budget")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.sdc) as source:
        lines = source.read().splitlines(keepends=True)

    # The timer writes each port's budget on a line of its own
    target = f"[get_ports {{{args.port}}}]"
    changed = 0
    for index, line in enumerate(lines):
        match = re.match(rf"({args.command}\s+)(-?[\d.]+)(\s.*)$", line.rstrip("\n"))
        if not match or not match.group(3).endswith(" " + target) or f" -{args.side} " not in match.group(3):
            continue
        old = float(match.group(2))
        lines[index] = f"{match.group(1)}{old + args.change:.4f}{match.group(3)}\n"
        print(f"budget change: {args.port} {args.command} -{args.side} {old:.4f} -> {old + args.change:.4f}")
        changed += 1
    if changed != 1:
        print(f"budget change: {changed} lines set the -{args.side} {args.command} of {args.port} alone, expected 1")
        return 1

    with open(args.output, "w") as output:
        output.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
