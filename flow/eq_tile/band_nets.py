#!/usr/bin/env python3
# ----------------------------------------------------------------
# band_nets.py
# Nets with wires near the outline of a routed block
# ----------------------------------------------------------------

"""Lists the nets of a routed DEF that have a wire or via within the given
distance of the die's edge, where a block's abstract keeps its shapes as
drawn."""

import re
import sys


def main():
    def_file, band_um, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    text = open(def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    band = band_um * units
    inner = (die[0] + band, die[1] + band, die[2] - band, die[3] - band)

    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS$", text, re.M | re.S)
    if section is None:
        sys.exit(f"band_nets: {def_file} has no NETS section")
    found = []
    for statement in section.group(1).split(";\n"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        x = y = None
        near = False
        for match in re.finditer(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement.split("+ ROUTED", 1)[-1]
                                 if "+ ROUTED" in statement else ""):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            if x < inner[0] or y < inner[1] or x > inner[2] or y > inner[3]:
                near = True
                break
        if near:
            found.append(name)
    with open(output, "w") as channel:
        channel.write("\n".join(found) + "\n")
    print(f"band_nets: {len(found)} nets with wires within {band_um} um of the outline")


if __name__ == "__main__":
    main()
