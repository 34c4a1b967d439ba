#!/usr/bin/env python3
# ----------------------------------------------------------------
# port_timers.py
# The macro's exchange ports as each timer of the project reads them
# ----------------------------------------------------------------
"""Compares the slack of the macro's exchange ports between the timers.

Reads the port tables that the flow writes (the repair session with SS
and FF loaded, the final reports of one corner, flat timing of both
levels) and sign-off's own table of a run, and prints the five worst
exchange outputs by sign-off's setup at SS and hold at FF with every
timer's reading, and the largest difference from sign-off over all
exchange ports. Exits 1 when a table is missing or unread, or when a
timer differs from sign-off by more than --limit ps on some port.
"""

import argparse
import os
import sys

TIMERS = [
    ("repair", "repair session, SS and FF", "6_eco_ports.tab"),
    ("final", "final report, one corner", "6_final_timing_func_{c}.ports.tab"),
    ("flat", "flat timing with the tiles' netlists", "flat_func_{c}.ports.tab"),
]


def read_flow_table(path, corner):
    """{port: (setup, hold)} at one corner from a flow table."""
    values = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["port", "corner", "setup", "hold"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in table:
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"{path}: unparsed line {line!r}")
            port, row_corner, setup, hold = fields
            if row_corner != corner:
                continue
            values[port] = (None if setup == "-" else float(setup), None if hold == "-" else float(hold))
    if not values:
        raise ValueError(f"{path}: no row at {corner}")
    return values


def read_signoff(folder, corner):
    """{port: (setup, hold)} of output and input ports from sign-off's table, in ps."""
    path = os.path.join(folder, "timing", "func", corner, "sta.tsv")
    values = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6:
                continue
            side, check, slack, end = fields[1], fields[2], float(fields[4]) * 1000.0, fields[5]
            start = fields[6] if len(fields) > 6 else ""
            if "/" in end:
                # An input port's paths end at registers and start at the port
                if not start or "/" in start:
                    continue
                end = start
            setup, hold = values.get(end, (None, None))
            if side == "max":
                setup = slack if setup is None else min(setup, slack)
            else:
                hold = slack if hold is None else min(hold, slack)
            values[end] = (setup, hold)
    if not values:
        raise ValueError(f"{path}: no port slack")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="the macro's reports folder")
    parser.add_argument("--signoff", required=True, help="a sign-off run folder of the macro")
    parser.add_argument("--limit", type=float, default=5.0)
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    readings = {}
    try:
        for corner in ("SS", "FF"):
            readings[("signoff", corner)] = read_signoff(args.signoff, corner)
            for key, _, name in TIMERS:
                path = os.path.join(args.reports, name.format(c=corner.lower()))
                readings[(key, corner)] = read_flow_table(path, corner)
    except (OSError, ValueError) as error:
        print(f"port timers: FAIL, {error}")
        return 1

    keys = ["signoff"] + [key for key, _, _ in TIMERS]
    ports = sorted(p for p in readings[("final", "SS")] if p.startswith(("xl_", "xr_")))
    outputs = [p for p in ports if "_dout" in p]
    print("Exchange ports of the macro read by each timer, slack in ps")
    for key, text, _ in TIMERS:
        print(f"  {key:8s} {text}")
    print(f"  {'signoff':8s} sign-off run {os.path.basename(os.path.normpath(args.signoff))}")

    failed = False
    for corner, index, title in (("SS", 0, "setup at SS"), ("FF", 1, "hold at FF")):
        signoff = readings[("signoff", corner)]
        missing = [p for p in ports if p not in signoff or signoff[p][index] is None]
        timed = [p for p in outputs if p not in missing]
        worst = sorted(timed, key=lambda p: signoff[p][index])[: args.count]
        print()
        print(f"Five worst exchange outputs, {title}")
        print("  " + f"{'port':14s}" + "".join(f"{k:>10s}" for k in keys))
        for port in worst:
            cells = []
            for key in keys:
                value = readings[(key, corner)].get(port, (None, None))[index]
                cells.append("-" if value is None else f"{value:.1f}")
            print("  " + f"{port:14s}" + "".join(f"{c:>10s}" for c in cells))
        for group, members in (("inputs", [p for p in ports if "_din" in p]), ("outputs", outputs)):
            print(f"Largest difference from sign-off over the exchange {group}, {title}")
            for key in keys[1:]:
                table = readings[(key, corner)]
                differences = []
                for port in members:
                    if port in missing or port not in table or table[port][index] is None:
                        continue
                    differences.append((abs(table[port][index] - signoff[port][index]),
                                        table[port][index] - signoff[port][index], port))
                if not differences:
                    print(f"  {key:8s} no port read")
                    failed = True
                    continue
                largest = max(differences)
                verdict = "within" if largest[0] <= args.limit else "beyond"
                failed |= largest[0] > args.limit
                print(f"  {key:8s} {largest[1]:+7.1f} ps on {largest[2]} ({verdict} {args.limit:.1f} ps),"
                      f" {len(differences)} ports")
        if missing:
            print(f"  {len(missing)} exchange ports without sign-off's {title}: {' '.join(missing[:8])}")
    print()
    print(f"port timers: {'FAIL' if failed else 'PASS'}, every timer within {args.limit:.1f} ps of sign-off"
          if not failed else f"port timers: FAIL, a timer differs from sign-off by more than {args.limit:.1f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
