# ----------------------------------------------------------------
# abstract_supply.py
# Macro abstract with its M8 straps in the supply pins
# ----------------------------------------------------------------

# python3 flow/eq_top/abstract_supply.py ABSTRACT.lef ROUTED.def
#
# The router's abstract writer gives VDD and VSS ports on M9 only and
# leaves the M8 straps in the blockages. The M8 stripes of both nets
# are read from the routed DEF and added to their pins. M8 blockages
# under a new pin shape are dropped, or cut where only part of them is
# covered, so that the pins and the blockages together still close
# the same area.

import os
import re
import shutil
import sys
import tempfile
from decimal import Decimal
from fractions import Fraction

NETS = ("VDD", "VSS")
LAYER = "M8"


def fail(message):
    print(f"abstract_supply: {message}")
    sys.exit(1)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(rect, cutter):
    if not overlaps(rect, cutter):
        return [rect]
    x0, y0, x1, y1 = rect
    low, high = max(y0, cutter[1]), min(y1, cutter[3])
    pieces = [(x0, y0, x1, low), (x0, high, x1, y1), (x0, low, cutter[0], high), (cutter[2], low, x1, high)]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


if len(sys.argv) != 3:
    fail("usage: abstract_supply.py ABSTRACT.lef ROUTED.def")
lef_path, def_path = sys.argv[1], sys.argv[2]

# ================================================================
# Stripes from the DEF
# ================================================================


def def_tokens(source, first_line):
    for number, line in enumerate(source, first_line):
        if line.startswith("END SPECIALNETS"):
            return
        for token in line.split():
            yield number, token


def read_point(tokens, previous):
    values = []
    for number, token in tokens:
        if token == ")":
            break
        values.append((number, token))
    else:
        fail(f"{def_path}: point left open at the end of SPECIALNETS")
    if len(values) not in (2, 3):
        fail(f"{def_path} line {number}: point does not parse")
    point = []
    for index, (number, token) in enumerate(values):
        if token == "*" and index < 2 and previous:
            point.append(previous[index])
        elif re.fullmatch(r"-?\d+", token):
            point.append(int(token))
        else:
            fail(f"{def_path} line {number}: point value {token} does not parse")
    return (point[0], point[1], point[2] if len(point) == 3 else 0)


# Special wires end flush with their points unless a point gives its
# own extension, which is how the writer draws the M9 ports as well.
def wire_rects(points, width, number):
    rects = []
    for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
        if ya == yb:
            left, right = (xa - ea, xb + eb) if xa <= xb else (xb - eb, xa + ea)
            rects.append((left, Fraction(2 * ya - width, 2), right, Fraction(2 * ya + width, 2)))
        elif xa == xb:
            bottom, top = (ya - ea, yb + eb) if ya <= yb else (yb - eb, ya + ea)
            rects.append((Fraction(2 * xa - width, 2), bottom, Fraction(2 * xa + width, 2), top))
        else:
            fail(f"{def_path} line {number}: diagonal wire on {LAYER}")
    return rects


units = None
die = None
stripes = {net: [] for net in NETS}
try:
    with open(def_path) as source:
        for line_number, line in enumerate(source, 1):
            if line.startswith("UNITS"):
                match = re.fullmatch(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;\s*", line)
                if not match:
                    fail(f"{def_path} line {line_number}: UNITS does not parse")
                units = int(match.group(1))
            elif line.startswith("DIEAREA"):
                corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(corners) < 2:
                    fail(f"{def_path} line {line_number}: DIEAREA does not parse")
                xs, ys = [int(x) for x, _ in corners], [int(y) for _, y in corners]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("SPECIALNETS"):
                break
        else:
            fail(f"{def_path} has no SPECIALNETS")
        if units is None or die is None:
            fail(f"{def_path} gives no UNITS or DIEAREA before its SPECIALNETS")

        tokens = def_tokens(source, line_number + 1)
        net = None
        layer = width = shape = None
        points = []
        segment_line = 0

        def close_segment():
            if net in stripes and layer == LAYER and shape == "STRIPE" and len(points) > 1:
                stripes[net].extend(wire_rects(points, width, segment_line))

        for number, token in tokens:
            if token == "-":
                net = next(tokens, (number, None))[1]
                layer = None
            elif token == ";":
                close_segment()
                net = layer = None
            elif net is None:
                continue
            elif token == "+":
                keyword = next(tokens, (number, ""))[1]
                if keyword in ("SHAPE", "STYLE", "MASK") and layer:
                    value = next(tokens, (number, ""))[1]
                    if keyword == "SHAPE":
                        shape = value
                    continue
                close_segment()
                layer = None
                if keyword == "SHIELD":
                    next(tokens, None)
                if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    token = "NEW"
            if token == "NEW":
                close_segment()
                segment_line, layer = next(tokens, (number, None))
                width_token = next(tokens, (number, ""))[1]
                if not layer or not width_token.isdigit():
                    fail(f"{def_path} line {segment_line}: wire does not parse")
                width, shape, points = int(width_token), None, []
            elif token == "(" and layer:
                points.append(read_point(tokens, points[-1] if points else None))
except OSError as error:
    fail(f"cannot read {def_path}: {error.strerror}")

for net in NETS:
    if not stripes[net]:
        fail(f"{def_path} has no {LAYER} stripe on {net}")

# DEF units to microns from the die's lower left
stripes = {net: [(Fraction(rect[0] - die[0], units), Fraction(rect[1] - die[1], units),
                  Fraction(rect[2] - die[0], units), Fraction(rect[3] - die[1], units))
                 for rect in rects]
           for net, rects in stripes.items()}

# ================================================================
# Abstract
# ================================================================

rect_pattern = re.compile(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*")
layer_pattern = re.compile(r"\s*LAYER\s+(\S+)\s*;\s*")

try:
    lines = open(lef_path).read().split("\n")
except OSError as error:
    fail(f"cannot read {lef_path}: {error.strerror}")

database_units = None
size = None
for line in lines:
    match = re.fullmatch(r"\s*DATABASE\s+MICRONS\s+(\d+)\s*;\s*", line)
    if match:
        database_units = int(match.group(1))
    match = re.fullmatch(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;\s*", line)
    if match:
        size = (Fraction(match.group(1)), Fraction(match.group(2)))
if database_units is None or size is None:
    fail(f"{lef_path} gives no DATABASE MICRONS or no SIZE")
if size != (Fraction(die[2] - die[0], units), Fraction(die[3] - die[1], units)):
    fail(f"{lef_path} SIZE {float(size[0]):g} BY {float(size[1]):g} differs from the die area of {def_path}")

# Supply ports
port_lines = {}
for net in NETS:
    start = next((index for index, line in enumerate(lines) if line.split() == ["PIN", net]), None)
    end = next((index for index, line in enumerate(lines) if line.split() == ["END", net]), None)
    if start is None or end is None or end < start:
        fail(f"{lef_path} has no PIN {net}")
    body = lines[start:end]
    if any(line.split()[:2] == ["LAYER", LAYER] for line in body):
        fail(f"PIN {net} of {lef_path} has {LAYER} shapes already")
    port = next((index for index, line in enumerate(body) if line.strip() == "PORT"), None)
    if port is None:
        fail(f"PIN {net} of {lef_path} has no PORT")
    port_lines[start + port] = net

# M8 blockages
obs_start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
obs_end = None
if obs_start is not None:
    obs_end = next((index for index in range(obs_start, len(lines)) if lines[index].strip() == "END"), None)
if obs_end is None:
    fail(f"{lef_path} has no OBS section")

blockages = {}
groups = {}
layer = None
for index in range(obs_start + 1, obs_end):
    line = lines[index]
    match = layer_pattern.fullmatch(line)
    if match:
        layer = match.group(1)
        if layer == LAYER:
            groups[index] = []
    elif re.match(r"\s*LAYER\b", line):
        fail(f"{lef_path} line {index + 1}: {line.strip()} does not parse")
    elif layer == LAYER:
        match = rect_pattern.fullmatch(line)
        if not match:
            fail(f"{lef_path} line {index + 1}: {line.strip()} does not parse")
        x0, y0, x1, y1 = map(Fraction, match.groups())
        blockages[index] = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        groups[max(groups)].append(index)
if not blockages:
    fail(f"{lef_path} has no {LAYER} blockage")

# ================================================================
# Cut blockages
# ================================================================

dropped = dict.fromkeys(NETS, 0)
cut = dict.fromkeys(NETS, 0)
replaced = {}
for index, rect in blockages.items():
    nets = [net for net in NETS if any(overlaps(rect, stripe) for stripe in stripes[net])]
    if not nets:
        continue
    pieces = [rect]
    for net in nets:
        for stripe in stripes[net]:
            pieces = [piece for whole in pieces for piece in subtract(whole, stripe)]
    replaced[index] = pieces
    for net in nets:
        (cut if pieces else dropped)[net] += 1

# A layer of the OBS whose blockages are all gone is left out
emptied = {start for start, members in groups.items() if all(replaced.get(index) == [] for index in members)}

# ================================================================
# Rewritten abstract
# ================================================================


def micron_text(value):
    scaled = value * database_units
    if scaled.denominator != 1:
        fail(f"{float(value)} um is off the grid of {database_units} per micron in {lef_path}")
    return str(Decimal(scaled.numerator) / Decimal(database_units))


def rect_text(indent, rect):
    return " " * indent + "RECT  " + " ".join(micron_text(value) for value in rect) + " ;"


output = []
for index, line in enumerate(lines):
    if index in replaced:
        output.extend(rect_text(5, piece) for piece in replaced[index])
    elif index not in emptied:
        output.append(line)
    if index in port_lines:
        output.append(f"      LAYER {LAYER} ;")
        output.extend(rect_text(8, stripe) for stripe in stripes[port_lines[index]])

handle, temporary = tempfile.mkstemp(prefix=".abstract_supply.", dir=os.path.dirname(os.path.abspath(lef_path)))
try:
    with os.fdopen(handle, "w") as target:
        target.write("\n".join(output))
    shutil.copymode(lef_path, temporary)
    os.replace(temporary, lef_path)
except OSError as error:
    os.unlink(temporary)
    fail(f"cannot write {lef_path}: {error.strerror}")

after = len(blockages) - len(replaced) + sum(len(pieces) for pieces in replaced.values())
summary = ", ".join(f"{net} {len(stripes[net])} {LAYER} shapes with {dropped[net]} blockages dropped "
                    f"and {cut[net]} cut" for net in NETS)
print(f"abstract_supply: {summary}, {LAYER} blockages {len(blockages)} before and {after} after in {lef_path}")
