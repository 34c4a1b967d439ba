#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_vt_share.py
# SLVT share of the standard cells of a netlist
# ----------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")

# Taps, fillers and decaps have no logic and come in RVT only, in
# numbers set by area and rows, so they would dilute the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                 "supply0", "supply1", "tri", "parameter", "localparam", "specify", "endspecify"}


class NetlistError(Exception):
    pass


# ================================================================
# Reading
# ================================================================

def read_def(text):
    text = re.sub(r"(^|\s)#[^\n]*", r"\1", text)
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise NetlistError("no COMPONENTS section")
    declared = int(match.group(1))
    masters = Counter()
    for record in match.group(2).split(";"):
        words = record.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise NetlistError(f"component not understood: {' '.join(words[:6])}")
        masters[words[2]] += 1
    if sum(masters.values()) != declared:
        raise NetlistError(f"COMPONENTS declares {declared} but {sum(masters.values())} were read")
    return masters


def read_verilog_modules(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    modules = {}
    current = None
    statement = []
    for token in tokens:
        if token == "endmodule":
            current = None
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] == "module":
            current = statement[1]
            modules[current] = Counter()
        elif current is not None and statement and statement[0] not in VERILOG_WORDS:
            master = statement[0]
            rest = statement[1:]
            if rest and rest[0] == "#":
                depth = 0
                for position, word in enumerate(rest[1:], 1):
                    depth += {"(": 1, ")": -1}.get(word, 0)
                    if depth == 0:
                        rest = rest[position + 1:]
                        break
            if len(rest) < 2 or rest[1] != "(":
                raise NetlistError(f"statement not understood in {current}: {' '.join(statement[:6])}")
            modules[current][master] += 1
        statement = []
    if not modules:
        raise NetlistError("no module")
    return modules


def flatten(modules, name, stack=()):
    if name in stack:
        raise NetlistError(f"module {name} instantiates itself")
    masters = Counter()
    for master, count in modules[name].items():
        if master in modules:
            for leaf, leaf_count in flatten(modules, master, stack + (name,)).items():
                masters[leaf] += count * leaf_count
        else:
            masters[master] += count
    return masters


def read_verilog(text, top):
    modules = read_verilog_modules(text)
    if top is None:
        used = {master for counts in modules.values() for master in counts}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise NetlistError(f"top module is not clear among {', '.join(sorted(roots))}")
        top = roots[0]
    if top not in modules:
        raise NetlistError(f"no module {top}")
    return flatten(modules, top)


def read_masters(path, top=None):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise NetlistError(str(error))
    if path.endswith(".def"):
        return read_def(text)
    if path.endswith((".v", ".sv")):
        return read_verilog(text, top)
    raise NetlistError("neither .def nor .v")


# ================================================================
# Counting
# ================================================================

def classify(masters):
    counts = Counter()
    macros = Counter()
    for master, count in masters.items():
        match = CELL.match(master)
        if not match:
            macros[master] += count
        elif PHYSICAL.match(match.group(1)):
            counts["physical"] += count
        else:
            counts["cells"] += count
            counts[match.group(2)] += count
    return counts, macros


def share(counts):
    return 100.0 * counts["SL"] / counts["cells"] if counts["cells"] else 0.0


def line(label, counts):
    return (f"vt share: {label:<20} {counts['cells']:>8} cells  {counts['SL']:>7} SLVT  "
            f"{counts['L']:>7} LVT  {counts['R']:>7} RVT  {share(counts):6.2f} % SLVT  "
            f"({counts['physical']} physical cells not counted)")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of a netlist's standard cells")
    parser.add_argument("netlist", help="DEF or structural Verilog")
    parser.add_argument("--name", required=True, help="design name for the report")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=NETLIST",
                        help="netlist of a hardened block, counted once per instance")
    parser.add_argument("--max-percent", type=float, required=True)
    args = parser.parse_args()

    try:
        counts, macros = classify(read_masters(args.netlist, args.top))
        blocks = {}
        for entry in args.block:
            master, _, path = entry.partition("=")
            if not path:
                raise NetlistError(f"--block {entry} is not MASTER=NETLIST")
            blocks[master] = (path, classify(read_masters(path, master))[0])
    except NetlistError as error:
        print(f"vt share: FAIL {args.name}, cannot count: {error}")
        return 1

    if counts["cells"] == 0:
        print(f"vt share: FAIL {args.name}, no standard cells in {args.netlist}")
        return 1

    print(line(args.name, counts))
    total = Counter(counts)
    for master, count in sorted(macros.items()):
        if master in blocks:
            path, block_counts = blocks[master]
            print(line(master, block_counts) + f", {count} instances from {path}")
            for key, value in block_counts.items():
                total[key] += count * value
        else:
            print(f"vt share: {master:<20} {count:>8} macro instances not counted")
    for master in sorted(set(blocks) - set(macros)):
        print(f"vt share: FAIL {args.name}, block {master} has no instance in {args.netlist}")
        return 1

    label = args.name
    if blocks:
        label = f"{args.name} all levels"
        print(line(label, total))
    verdict = share(total)
    if verdict > args.max_percent:
        print(f"vt share: FAIL {label}, {verdict:.2f} % SLVT against at most {args.max_percent:g} %")
        return 1
    print(f"vt share: PASS {label}, {verdict:.2f} % SLVT against at most {args.max_percent:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
