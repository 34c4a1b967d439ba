#!/usr/bin/env python3
# ----------------------------------------------------------------
# eco_diff.py
# Layout difference of an ECO against its start
# ----------------------------------------------------------------

"""Compares two DEFs of one block section by section and writes a table of
what differs: outline, rows, pins, supply nets, cells and signal nets. It
passes when every cell and every connection that differs is the ECO's,
and fails on any other. Wires that the router moved out of the way of
new ones are counted, not judged."""

import argparse
import fnmatch
import re
import sys


def sections(path):
    """Header lines, and the statements of each section by name."""
    text = open(path).read()
    found = {}
    for name in ("PINS", "COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        if match is None:
            sys.exit(f"eco difference: FAIL, {path} has no {name} section")
        statements = {}
        for statement in match.group(1).split(";\n"):
            words = statement.split()
            if len(words) >= 2 and words[0] == "-":
                statements[words[1]] = " ".join(words)
        found[name] = statements
    header = [line for line in text.splitlines() if re.match(r"(DIEAREA|ROW|UNITS|TRACKS|GCELLGRID) ", line)]
    found["header"] = header
    return found


def component(statement):
    """Master, status, place and orientation of a component statement."""
    words = statement.split()
    match = re.search(r"\+ (PLACED|FIXED|LOCKED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    place = match.groups() if match else ("UNPLACED",)
    return words[2], place


def vt_base(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--cells", required=True, help="file of the cells the ECO removed, a name a line")
    parser.add_argument("--nets", required=True, help="file of the nets whose wires the ECO removed")
    parser.add_argument("--physical", nargs="*", default=["FILLER_*", "TAP_*"],
                        help="physical cells that the ECO places again")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start, final = sections(args.start), sections(args.final)
    removed_allowed = {line.split()[-1] for line in open(args.cells) if line.strip()}
    nets_allowed = {line.strip() for line in open(args.nets) if line.strip()}

    def physical(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.physical)

    rows, faults = [], []

    # outline, rows and tracks
    same = start["header"] == final["header"]
    rows.append(("outline, rows, tracks", "equal" if same else "differ"))
    if not same:
        faults.append("outline, rows or tracks differ")

    # pins and supply nets
    for name, label in (("PINS", "pins"), ("SPECIALNETS", "supply nets")):
        differing = sorted(key for key in set(start[name]) | set(final[name])
                           if start[name].get(key) != final[name].get(key))
        rows.append((label, f"{len(start[name])} equal" if not differing else f"{len(differing)} differ"))
        faults += [f"{label[:-1]} {key} differs" for key in differing[:10]]

    # cells
    start_cells, final_cells = start["COMPONENTS"], final["COMPONENTS"]
    added = [name for name in final_cells if name not in start_cells]
    removed = [name for name in start_cells if name not in final_cells]
    moved, swapped, resized = [], [], []
    for name in start_cells:
        if name not in final_cells or physical(name):
            continue
        (master_a, place_a), (master_b, place_b) = component(start_cells[name]), component(final_cells[name])
        if place_a[1:] != place_b[1:]:
            moved.append(name)
        if master_a != master_b:
            (swapped if vt_base(master_a) == vt_base(master_b) else resized).append(name)
    logic_added = [name for name in added if not physical(name)]
    logic_removed = [name for name in removed if not physical(name)]
    rows.append(("cells added", f"{len(logic_added)} logic, {len(added) - len(logic_added)} fill"))
    rows.append(("cells removed", f"{len(logic_removed)} logic, {len(removed) - len(logic_removed)} fill"))
    rows.append(("cells moved", f"{len(moved)}"))
    rows.append(("cells to another Vt", f"{len(swapped)}"))
    rows.append(("cells resized", f"{len(resized)}"))
    faults += [f"cell {name} moved" for name in moved[:10]]
    faults += [f"cell {name} resized" for name in resized[:10]]
    faults += [f"cell {name} removed, which the ECO does not name" for name in logic_removed
               if name not in removed_allowed][:10]

    # signal nets
    # The router may take other wires out of the way of the new ones, but
    # only the ECO's nets may change what they connect
    def pins(statement):
        return statement.split(" + ")[0]

    start_nets, final_nets = start["NETS"], final["NETS"]
    changed = [name for name in start_nets if name in final_nets and start_nets[name] != final_nets[name]]
    rewired = [name for name in changed if pins(start_nets[name]) != pins(final_nets[name])]
    new_nets = [name for name in final_nets if name not in start_nets]
    gone = [name for name in start_nets if name not in final_nets]
    outside = [name for name in rewired if name not in nets_allowed]
    rerouted = [name for name in changed if name not in rewired and name not in nets_allowed]
    rows.append(("nets unchanged", f"{len(start_nets) - len(changed) - len(gone)}"))
    rows.append(("nets rewired", f"{len(rewired)}, {len(outside)} outside the ECO"))
    rows.append(("nets with new wires", f"{len(changed) - len(rewired)}, {len(rerouted)} of them moved by the router"))
    rows.append(("nets added", f"{len(new_nets)}"))
    rows.append(("nets removed", f"{len(gone)}"))
    faults += [f"net {name} connects otherwise, outside the ECO" for name in outside[:10]]
    faults += [f"net {name} removed, which the ECO does not name" for name in gone if name not in nets_allowed][:10]

    verdict = "PASS" if not faults else "FAIL"
    with open(args.report, "w") as channel:
        channel.write(f"Layout difference of {args.final} against {args.start}\n\n")
        for label, value in rows:
            channel.write(f"{label:<24} {value}\n")
        for fault in faults:
            channel.write(f"fault: {fault}\n")
        channel.write(f"eco difference: {verdict}, {len(faults)} faults\n")
    print(open(args.report).read(), end="")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
