#!/usr/bin/env python3
# ----------------------------------------------------------------
# eco_design.py
# Design file of a patched copy of the sources
# ----------------------------------------------------------------

"""Writes a design file whose sources, bench, cases, specification and
model lie in the patched copy, so that sign-off, which runs from the
project's root, judges the copy. The bench reads its cases from the copy
through +cases."""

import json
import sys


def main():
    source, tree, target = sys.argv[1:4]
    design = json.load(open(source))

    def inside(path):
        return f"{tree}/{path}"

    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    design["spec"] = inside(design["spec"])
    design["model"] = inside(design["model"])
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["inc"] = [inside(path) for path in bench["inc"]]
    bench["data"] = [inside(path) for path in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={tree}/tests/cases" for entry in bench["plusargs"]]
    with open(target, "w") as channel:
        json.dump(design, channel, indent=2)
        channel.write("\n")


if __name__ == "__main__":
    main()
