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
        rows.append({
            "pin": pin["name"],
            "direction": pin["direction"],
            "edge": edge,
            "layer": layer,
            "x_um": (x1 + x2) / 2,
            "y_um": (y1 + y2) / 2,
        })

    # Bottom and top run left to right, the sides bottom to top
    def order(row):
        along = row["x_um"] if row["edge"] in ("bottom", "top") else row["y_um"]
        return EDGE_ORDER.index(row["edge"]), along, row["pin"]

    return sorted(rows, key=order)


# ================================================================
# Main
# ================================================================

def main():
    parser = argparse.ArgumentParser(description="Signal pin table of a macro from its LEF")
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--output", "-o", help="CSV file, standard output without it")
    args = parser.parse_args()

    try:
        with open(args.lef) as source:
            width, height, pins = read_macro(source.read(), args.macro)
        rows = pin_rows(width, height, pins)
    except (OSError, LefError) as error:
        print(f"pin plan: {error}", file=sys.stderr)
        return 1
    if not rows:
        print(f"pin plan: MACRO {args.macro} has no signal pin", file=sys.stderr)
        return 1

    output = open(args.output, "w", newline="") if args.output else sys.stdout
    writer = csv.writer(output)
    writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um"])
    for row in rows:
        writer.writerow([row["pin"], row["direction"], row["edge"], row["layer"],
                         f"{row['x_um']:.3f}", f"{row['y_um']:.3f}"])
    if args.output:
        output.close()

    edges = {edge: sum(row["edge"] == edge for row in rows) for edge in EDGE_ORDER}
    summary = ", ".join(f"{count} {edge}" for edge, count in edges.items() if count)
    print(f"pin plan: {args.macro}, {len(rows)} signal pins ({summary}), {width:.3f} x {height:.3f} um",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
