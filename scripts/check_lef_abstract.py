#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_lef_abstract.py
# Outline, pins and obstructions of a macro abstract
# ----------------------------------------------------------------

import argparse
import re
import sys
from decimal import Decimal

from check_pin_match import LefError, Tokens, number, tokenize

MAX_PRINTED = 20


# ================================================================
# Reading
# ================================================================

def read_shapes(tokens, context, end_words):
    shapes = []
    layer = None
    while True:
        keyword = tokens.next(context)
        if keyword in end_words:
            return keyword, shapes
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
        elif keyword not in ("CLASS", "WIDTH", "SPACING", "DESIGNRULEWIDTH"):
            raise LefError(f"{context}: unknown statement {keyword}")


def read_macro(text, macro_name):
    tokens = Tokens(tokenize(text))
    while tokens.position < len(tokens.tokens):
        if tokens.next("file") == "MACRO" and tokens.next("MACRO") == macro_name:
            break
    else:
        raise LefError(f"no MACRO {macro_name}")

    macro = {"size": None, "origin": (Decimal(0), Decimal(0)), "class": None, "pins": {}, "obstructions": []}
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
            _, shapes = read_shapes(tokens, f"OBS of {context}", ("END",))
            macro["obstructions"].extend(shapes)
        else:
            words = tokens.statement(context)
            if keyword == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise LefError(f"{context}: SIZE not understood")
                macro["size"] = (number(words[0], context), number(words[2], context))
            elif keyword == "ORIGIN":
                macro["origin"] = (number(words[0], context), number(words[1], context))
            elif keyword == "CLASS":
                macro["class"] = " ".join(words)


def read_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    context = f"pin {name}"
    while True:
        keyword = tokens.next(context)
        if keyword == "END":
            closing = tokens.next(context)
            if closing != name:
                raise LefError(f"{context}: closed by END {closing}")
            return pin
        if keyword == "PORT":
            _, shapes = read_shapes(tokens, f"PORT of {context}", ("END",))
            pin["shapes"].extend(shapes)
            continue
        words = tokens.statement(context)
        if keyword == "DIRECTION":
            pin["direction"] = words[0]
        elif keyword == "USE":
            pin["use"] = words[0]


def read_die_area(path):
    units = None
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = Decimal(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                if units is None:
                    raise LefError(f"{path} gives no UNITS before its DIEAREA")
                x1, y1, x2, y2 = (Decimal(value) / units for value in match.groups())
                return x2 - x1, y2 - y1
            if line.startswith("COMPONENTS"):
                break
    raise LefError(f"{path} has no DIEAREA rectangle before its components")


# ================================================================
# Checks
# ================================================================

def layer_span(first, last):
    match_first = re.fullmatch(r"M(\d+)", first)
    match_last = re.fullmatch(r"M(\d+)", last)
    if not match_first or not match_last:
        raise ValueError(f"layer range {first}-{last} is not of the form Mi-Mj")
    return [f"M{index}" for index in range(int(match_first.group(1)), int(match_last.group(1)) + 1)]


def check(macro, args):
    faults = []
    notes = []

    # Outline
    if macro["size"] is None:
        return [f"{args.macro} has no SIZE"], notes
    width, height = macro["size"]
    if macro["origin"] != (0, 0):
        faults.append(f"ORIGIN is {macro['origin'][0]} {macro['origin'][1]}, expected 0 0")
    if macro["class"] != "BLOCK":
        faults.append(f"CLASS is {macro['class']}, expected BLOCK")
    if width <= 0 or height <= 0:
        faults.append(f"SIZE {width} BY {height} is empty")
    if args.def_file:
        die = read_die_area(args.def_file)
        if die != (width, height):
            faults.append(f"SIZE {width} BY {height} differs from the DEF's die area {die[0]} by {die[1]}")
        else:
            notes.append(f"outline {width} x {height} um, equal to the DEF's die area")

    def outside(shape):
        _, sx1, sy1, sx2, sy2 = shape
        return sx1 < 0 or sy1 < 0 or sx2 > width or sy2 > height

    # Signal pins
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if not signals:
        faults.append("no signal pin")
    signal_layers = set(layer_span(*args.signal_layers.split("-")))
    used = {}
    for name, pin in sorted(signals.items()):
        if pin["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
            faults.append(f"pin {name} has DIRECTION {pin['direction']}")
        if not pin["shapes"]:
            faults.append(f"pin {name} has no shape")
        for shape in pin["shapes"]:
            layer, sx1, sy1, sx2, sy2 = shape
            used[layer] = used.get(layer, 0) + 1
            if layer not in signal_layers:
                faults.append(f"pin {name} has a shape on {layer}, outside {args.signal_layers}")
            if sx2 <= sx1 or sy2 <= sy1:
                faults.append(f"pin {name} has an empty shape on {layer}")
            if outside(shape):
                faults.append(f"pin {name} has a shape on {layer} outside the outline")
    notes.append(f"{len(signals)} signal pins, shapes on " +
                 ", ".join(f"{layer} {count}" for layer, count in sorted(used.items())))

    # Obstructions
    covered = {}
    for layer, *_ in macro["obstructions"]:
        covered[layer] = covered.get(layer, 0) + 1
    for layer in layer_span(*args.obstruction_layers.split("-")):
        if not covered.get(layer):
            faults.append(f"no obstruction on {layer}")
    notes.append("obstructions on " + ", ".join(f"{layer} {count}" for layer, count in sorted(covered.items())))

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None:
            faults.append(f"no supply pin {name}")
            continue
        if pin["use"] != use:
            faults.append(f"pin {name} has USE {pin['use']}, expected {use}")
        layers = {}
        for shape in pin["shapes"]:
            layers[shape[0]] = layers.get(shape[0], 0) + 1
            if outside(shape):
                faults.append(f"pin {name} has a shape on {shape[0]} outside the outline")
        for layer in args.supply_layers:
            if not layers.get(layer):
                faults.append(f"supply pin {name} has no shape on {layer}")
        notes.append(f"supply pin {name} on " +
                     (", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())) or "no layer"))
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description="Outline, pins and obstructions of a macro abstract")
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--def", dest="def_file", help="DEF whose die area the SIZE must equal")
    parser.add_argument("--signal-layers", default="M1-M7", help="layers that signal pins may use")
    parser.add_argument("--obstruction-layers", default="M1-M7", help="layers that must each hold an obstruction")
    parser.add_argument("--supply-layers", nargs="+", default=["M8", "M9"],
                        help="layers on which each supply pin must have shapes")
    args = parser.parse_args()

    try:
        with open(args.lef) as lef:
            macro = read_macro(lef.read(), args.macro)
        faults, notes = check(macro, args)
    except (OSError, LefError, ValueError) as error:
        print(f"lef abstract: FAIL {args.macro}, cannot check {args.lef}: {error}")
        return 1

    for note in notes:
        print(f"lef abstract: {note}")
    for fault in faults[:MAX_PRINTED]:
        print(f"lef abstract: {fault}")
    if len(faults) > MAX_PRINTED:
        print(f"lef abstract: {len(faults) - MAX_PRINTED} more faults")
    if faults:
        print(f"lef abstract: FAIL {args.macro} in {args.lef}, {len(faults)} faults")
        return 1
    print(f"lef abstract: PASS {args.macro} in {args.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
