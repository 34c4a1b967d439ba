#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_pin_match.py
# Left and right exchange pins of a LEF abstract
# ----------------------------------------------------------------

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

# Each right-edge bus meets the left-edge bus of the next copy
PAIRS = (("xr_dout", "xl_din"), ("xr_din", "xl_dout"))
DIRECTIONS = {"xl_din": "INPUT", "xr_din": "INPUT", "xl_dout": "OUTPUT", "xr_dout": "OUTPUT"}
MAX_PRINTED = 20


class LefError(Exception):
    pass


# ================================================================
# LEF reading
# ================================================================

def tokenize(text):
    lines = [line.split("#", 1)[0] for line in text.splitlines()]
    return re.findall(r'"[^"]*"|;|[^\s;]+', "\n".join(lines))


def number(token, context):
    try:
        return Decimal(token)
    except InvalidOperation:
        raise LefError(f"{context}: '{token}' is not a number")


class Tokens:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def next(self, context):
        if self.position >= len(self.tokens):
            raise LefError(f"file ends inside {context}")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self, context):
        words = []
        while True:
            token = self.next(context)
            if token == ";":
                return words
            words.append(token)


def read_port(tokens, pin_name):
    shapes = []
    layer = None
    context = f"PORT of pin {pin_name}"
    while True:
        keyword = tokens.next(context)
        if keyword == "END":
            return shapes
        words = tokens.statement(context)
        if keyword == "LAYER":
            layer = words[0]
        elif keyword == "RECT":
            if words and words[0] == "MASK":
                words = words[2:]
            if len(words) != 4 or layer is None:
                raise LefError(f"{context}: RECT not understood: {' '.join(words)}")
            x1, y1, x2, y2 = (number(word, context) for word in words)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword in ("POLYGON", "VIA"):
            raise LefError(f"{context}: {keyword} shapes are not handled")
        elif keyword != "CLASS":
            raise LefError(f"{context}: unknown statement {keyword}")


def read_pin(tokens, name):
    pin = {"direction": None, "shapes": []}
    context = f"pin {name}"
    while True:
        keyword = tokens.next(context)
        if keyword == "END":
            closing = tokens.next(context)
            if closing != name:
                raise LefError(f"{context}: closed by END {closing}")
            return pin
        if keyword == "PORT":
            pin["shapes"].extend(read_port(tokens, name))
            continue
        words = tokens.statement(context)
        if keyword == "DIRECTION":
            pin["direction"] = words[0]


def skip_block(tokens, context):
    while tokens.next(context) != "END":
        pass


def read_macro(text, macro_name):
    tokens = Tokens(tokenize(text))
    while tokens.position < len(tokens.tokens):
        token = tokens.next("file")
        if token == "MACRO" and tokens.next("MACRO") == macro_name:
            break
    else:
        raise LefError(f"no MACRO {macro_name}")

    macro = {"size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
    context = f"MACRO {macro_name}"
    while True:
        keyword = tokens.next(context)
        if keyword == "END":
            closing = tokens.next(context)
            if closing != macro_name:
                raise LefError(f"{context}: closed by END {closing}")
            return macro
        if keyword == "PIN":
            name = tokens.next(context)
            macro["pins"][name] = read_pin(tokens, name)
        elif keyword == "OBS":
            skip_block(tokens, f"OBS of {context}")
        else:
            words = tokens.statement(context)
            if keyword == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise LefError(f"{context}: SIZE not understood")
                macro["size"] = (number(words[0], context), number(words[2], context))
            elif keyword == "ORIGIN":
                macro["origin"] = (number(words[0], context), number(words[1], context))


# ================================================================
# Checks
# ================================================================

def bus_pins(pins, bus):
    found = {}
    for name in pins:
        match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
        if match:
            found[int(match.group(1))] = name
    return found


def edge_shapes(pin, edge, width):
    if edge == "left":
        touching = [shape for shape in pin["shapes"] if shape[1] == 0]
    else:
        touching = [shape for shape in pin["shapes"] if shape[3] == width]
    return sorted({(layer, y1, y2) for layer, _, y1, _, y2 in touching})


def describe(shapes):
    return ", ".join(f"{layer} y {y1}..{y2}" for layer, y1, y2 in shapes) or "none"


def check(macro, macro_name, bits):
    faults = []
    if macro["size"] is None:
        return [f"{macro_name} has no SIZE"], 0, []
    if macro["origin"] != (0, 0):
        return [f"{macro_name} has ORIGIN {macro['origin'][0]} {macro['origin'][1]}, only 0 0 is handled"], 0, []
    width = macro["size"][0]

    buses = {}
    for bus in DIRECTIONS:
        buses[bus] = bus_pins(macro["pins"], bus)
        indices = sorted(buses[bus])
        if not indices:
            faults.append(f"no pins {bus}[i]")
        elif indices != list(range(len(indices))):
            faults.append(f"{bus} indices are not 0 to {len(indices) - 1}")
        if bits is not None and len(indices) != bits:
            faults.append(f"{bus} has {len(indices)} pins, expected {bits}")

    for bus, pins in buses.items():
        for index, name in sorted(pins.items()):
            direction = macro["pins"][name]["direction"]
            if direction != DIRECTIONS[bus]:
                faults.append(f"{name} has DIRECTION {direction}, expected {DIRECTIONS[bus]}")

    pairs = 0
    layers = set()
    for right_bus, left_bus in PAIRS:
        indices = sorted(set(buses[right_bus]) | set(buses[left_bus]))
        for index in indices:
            right_name = f"{right_bus}[{index}]"
            left_name = f"{left_bus}[{index}]"
            if index not in buses[right_bus] or index not in buses[left_bus]:
                faults.append(f"{right_name} and {left_name} are not both present")
                continue
            right = edge_shapes(macro["pins"][right_name], "right", width)
            left = edge_shapes(macro["pins"][left_name], "left", width)
            if not right:
                faults.append(f"{right_name} has no shape on the right edge (x = {width})")
            if not left:
                faults.append(f"{left_name} has no shape on the left edge (x = 0)")
            if right and left and right != left:
                faults.append(f"{right_name} at {describe(right)} but {left_name} at {describe(left)}")
            if right and left and right == left:
                pairs += 1
                layers.update(layer for layer, _, _ in right)
    return faults, pairs, sorted(layers)


def main():
    parser = argparse.ArgumentParser(description="Exchange pin match of a LEF abstract")
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--bits", type=int, help="expected width of each exchange bus")
    args = parser.parse_args()

    try:
        with open(args.lef) as lef:
            text = lef.read()
        macro = read_macro(text, args.macro)
    except (OSError, LefError) as error:
        print(f"pin match: FAIL {args.macro}, cannot read {args.lef}: {error}")
        return 1

    faults, pairs, layers = check(macro, args.macro, args.bits)
    for fault in faults[:MAX_PRINTED]:
        print(f"pin match: {fault}")
    if len(faults) > MAX_PRINTED:
        print(f"pin match: {len(faults) - MAX_PRINTED} more faults")
    if faults:
        print(f"pin match: FAIL {args.macro} in {args.lef}, {len(faults)} faults, {pairs} pairs match")
        return 1
    print(f"pin match: PASS {args.macro} in {args.lef}, {pairs} pairs at identical offsets "
          f"on {' '.join(layers)}, width {macro['size'][0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
