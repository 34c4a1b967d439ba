#!/usr/bin/env python3
# ----------------------------------------------------------------
# pin_plan.py
# Signal pin table of a macro from its LEF
# ----------------------------------------------------------------

import argparse
import csv
import re
import sys

# A shape this close to an edge of the outline lies on that edge, um
EDGE_TOLERANCE = 0.5

EDGE_ORDER = ["bottom", "right", "top", "left", "inside"]


class LefError(Exception):
    pass


# ================================================================
# Reading
# ================================================================

def read_macro(text, name):
    text = re.sub(r"#[^\n]*", "", text)
    match = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$",
                      text, re.S | re.M)
    if not match:
        raise LefError(f"no MACRO {name}")
    body = match.group(1)

    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        raise LefError(f"MACRO {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    offset = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)

    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        pin_name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for statement in re.finditer(r"(LAYER\s+(\S+)\s*|RECT\s+([-\d.\s]+));", pin_body):
            if statement.group(2):
                layer = statement.group(2)
            else:
                values = [float(value) for value in statement.group(3).split()]
                if len(values) != 4 or layer is None:
                    raise LefError(f"pin {pin_name}: shape not understood")
                x1, y1, x2, y2 = values
                shapes.append((layer, x1 + offset[0], y1 + offset[1], x2 + offset[0], y2 + offset[1]))
        pins.append({
            "name": pin_name,
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).upper() if use else "SIGNAL",
            "shapes": shapes,
        })
    return float(size.group(1)), float(size.group(2)), pins


# ================================================================
# Budgets from a stand-alone SDC
# ================================================================

def sdc_commands(text):
    """Commands of a written SDC, continuation lines joined"""
    commands = []
    current = ""
    for line in text.splitlines():
        line = line.rstrip()
        if not current and (not line or line.lstrip().startswith("#")):
            continue
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        commands.append(current + line)
        current = ""
    if current:
        raise LefError("SDC ends inside a continued command")
    return commands


def object_names(command, kind):
    names = []
    for group in re.findall(rf"\[{kind}\s+\{{([^}}]*)\}}\]", command):
        names.extend(group.split())
    return names


def read_budgets(text, ports):
    """Clock, budget and exceptions of each port, keyed by port name"""
    budgets = {port: {"clock": "", "max": None, "min": None, "notes": []} for port in ports}

    def entry(port, command):
        if port not in budgets:
            raise LefError(f"SDC names port {port}, which the LEF lacks: {command[:80]}")
        return budgets[port]

    for command in sdc_commands(text):
        word = command.split()[0]
        if word == "create_clock":
            for port in object_names(command, "get_ports"):
                name = re.search(r"-name\s+(\S+)", command)
                entry(port, command)["clock"] = name.group(1) if name else port
                budgets[port]["notes"].append("clock source")
        elif word in ("set_input_delay", "set_output_delay"):
            value = re.match(rf"{word}\s+(-?[\d.]+)\s", command)
            clocks = object_names(command, "get_clocks")
            if not value or len(clocks) != 1:
                raise LefError(f"{word} not understood: {command[:80]}")
            if re.search(r"\s-(rise|fall|clock_fall|network_latency_included|source_latency_included)\b", command):
                raise LefError(f"{word} with edge or latency options is not handled: {command[:80]}")
            sides = [side for side in ("max", "min") if re.search(rf"\s-{side}\b", command)] or ["max", "min"]
            for port in object_names(command, "get_ports"):
                budget = entry(port, command)
                if budget["clock"] and budget["clock"] != clocks[0]:
                    raise LefError(f"port {port} has budgets on {budget['clock']} and {clocks[0]}")
                budget["clock"] = clocks[0]
                for side in sides:
                    budget[side] = float(value.group(1))
                if "-reference_pin" not in command and "from the clock pin" not in budget["notes"]:
                    budget["notes"].append("from the clock pin")
        elif word == "set_case_analysis":
            value = command.split()[1]
            for port in object_names(command, "get_ports"):
                entry(port, command)["notes"].append(f"case {value}")
        elif word in ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"):
            kind = {"set_false_path": "false path", "set_max_delay": "max delay",
                    "set_min_delay": "min delay", "set_multicycle_path": "multicycle"}[word]
            if word != "set_false_path":
                value = re.search(r"\s(-?[\d.]+)\s*$", command)
                if not value:
                    raise LefError(f"{word} not understood: {command[:80]}")
                kind += f" {float(value.group(1)):g}"
            for flag in ("setup", "hold", "ignore_clock_latency"):
                if re.search(rf"\s-{flag}\b", command):
                    kind += f" {flag.replace('_', ' ')}"
            parts = re.split(r"\s-(from|to|through)\s", command)
            for side, part in zip(parts[1::2], parts[2::2]):
                for port in object_names(part, "get_ports"):
                    entry(port, command)["notes"].append(f"{kind} {side} port")
    return budgets


# ================================================================
# Placement of each pin
# ================================================================

def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    gaps = {"left": x1, "right": width - x2, "bottom": y1, "top": height - y2}
    edge = min(gaps, key=gaps.get)
    return (edge if gaps[edge] <= EDGE_TOLERANCE else "inside"), gaps[edge]


def pin_rows(width, height, pins):
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise LefError(f"pin {pin['name']} has no shape")
        shape = min(pin["shapes"], key=lambda shape: edge_of(shape, width, height)[1])
        edge, _ = edge_of(shape, width, height)
        layer, x1, y1, x2, y2 = shape

        # Offset and width run along the pin's edge
        if edge in ("bottom", "top"):
            offset, along = (x1 + x2) / 2, x2 - x1
        elif edge in ("left", "right"):
            offset, along = (y1 + y2) / 2, y2 - y1
        else:
            offset, along = None, None
        rows.append({
            "pin": pin["name"],
            "direction": pin["direction"],
            "edge": edge,
            "layer": layer,
            "offset_um": offset,
            "width_um": along,
            "x_um": (x1 + x2) / 2,
            "y_um": (y1 + y2) / 2,
        })

    # Bottom and top run left to right, the sides bottom to top
    def order(row):
        along = row["x_um"] if row["edge"] in ("bottom", "top", "inside") else row["y_um"]
        return EDGE_ORDER.index(row["edge"]), along, row["pin"]

    return sorted(rows, key=order)


# ================================================================
# Main
# ================================================================

def main():
    parser = argparse.ArgumentParser(description="Signal pin table of a macro from its LEF")
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="stand-alone SDC whose clocks and budgets join the table")
    parser.add_argument("--output", "-o", help="CSV file, standard output without it")
    args = parser.parse_args()

    try:
        with open(args.lef) as source:
            width, height, pins = read_macro(source.read(), args.macro)
        rows = pin_rows(width, height, pins)
        modes = []
        for entry in args.sdc:
            mode, _, path = entry.partition("=")
            if not mode or not path:
                raise LefError(f"'{entry}' is not MODE=FILE")
            with open(path) as source:
                budgets = read_budgets(source.read(), [row["pin"] for row in rows])
            for row in rows:
                budget = budgets[row["pin"]]
                if not budget["clock"]:
                    raise LefError(f"{path} gives pin {row['pin']} no clock")
                if "clock source" not in budget["notes"] and (budget["max"] is None or budget["min"] is None):
                    raise LefError(f"{path} gives pin {row['pin']} no min and max budget")
                row[mode] = budget
            modes.append(mode)
    except (OSError, LefError) as error:
        print(f"pin plan: {error}", file=sys.stderr)
        return 1
    if not rows:
        print(f"pin plan: MACRO {args.macro} has no signal pin", file=sys.stderr)
        return 1

    def number(value):
        return "" if value is None else f"{value:.3f}"

    output = open(args.output, "w", newline="") if args.output else sys.stdout
    writer = csv.writer(output)
    header = ["pin", "direction", "edge", "layer", "offset_um", "width_um", "x_um", "y_um"]
    for mode in modes:
        header += [f"{mode}_clock", f"{mode}_max_ps", f"{mode}_min_ps", f"{mode}_notes"]
    writer.writerow(header)
    for row in rows:
        line = [row["pin"], row["direction"], row["edge"], row["layer"], number(row["offset_um"]),
                number(row["width_um"]), number(row["x_um"]), number(row["y_um"])]
        for mode in modes:
            budget = row[mode]
            line += [budget["clock"], number(budget["max"]), number(budget["min"]), "; ".join(budget["notes"])]
        writer.writerow(line)
    if args.output:
        output.close()

    edges = {edge: sum(row["edge"] == edge for row in rows) for edge in EDGE_ORDER}
    summary = ", ".join(f"{count} {edge}" for edge, count in edges.items() if count)
    budgets = f", budgets of {' and '.join(modes)}" if modes else ""
    print(f"pin plan: {args.macro}, {len(rows)} signal pins ({summary}), {width:.3f} x {height:.3f} um{budgets}",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
