#!/usr/bin/env python3
# ----------------------------------------------------------------
# abstract_band.py
# Shapes of an edited tile's abstract that the frozen abstract lacks,
# against the macro's own wires around each placed tile
# ----------------------------------------------------------------

"""The macro of release 1.1 was routed against release 1.0's tile abstract.
This check reads both abstracts (LEF obstructions and pins, layer by layer)
and lists the area that the new abstract covers and the old one does not.
Each such region is then placed in every instance of the tile in the macro's
GDS and compared with the macro's own shapes on the same layer (the top
cell's shapes, not the tiles'): a macro shape that touches a new region, or
comes closer than the halo, fails the check, since the macro's router never
saw that region. Shapes that the new abstract dropped need no check.

Run with the python that has the klayout module. With --write-bad OUT the
script instead writes a copy of the new abstract with one obstruction added
under a macro wire inside the first tile, which the check must then fail on.
"""

import argparse
import sys

import klayout.db as db

# GDS layer of each routing and via layer of the abstract (ASAP7 layer map)
GDS_LAYERS = {
    "M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40,
    "V4": 45, "M5": 50, "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75,
    "M8": 80, "V8": 85, "M9": 90,
}


def read_abstract(path, dbu_per_um):
    """Union of the rectangles of every PIN and OBS, by layer, in database units."""
    regions = {}
    layer = None
    count = 0
    for line in open(path):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT":
            if layer is None:
                sys.exit(f"abstract band: FAIL, a RECT before any LAYER in {path}")
            values = [float(v) for v in fields[1:5]]
            box = db.Box(*[round(v * dbu_per_um) for v in values])
            regions.setdefault(layer, db.Region()).insert(box)
            count += 1
        elif fields[0] == "POLYGON":
            sys.exit(f"abstract band: FAIL, POLYGON shapes are not read ({path})")
    if count == 0:
        sys.exit(f"abstract band: FAIL, no RECT in {path}")
    return {name: region.merged() for name, region in regions.items()}, count


def tile_instances(layout, top, tile):
    cell = layout.cell(tile)
    if cell is None:
        sys.exit(f"abstract band: FAIL, no cell {tile} in the macro's GDS")
    placements = []
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            if instance.is_regular_array():
                sys.exit("abstract band: FAIL, arrays of the tile are not read")
            placements.append(instance.trans)
    if not placements:
        sys.exit(f"abstract band: FAIL, {top.name} places no {tile}")
    return placements


def top_shapes(layout, top, number):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    iterator = top.begin_shapes_rec(index)
    iterator.max_depth = 0
    return db.Region(iterator).merged()


def box_distance(a, b):
    """Distance between two boxes, 0 where they touch or overlap."""
    dx = max(0, b.left - a.right, a.left - b.right)
    dy = max(0, b.bottom - a.top, a.bottom - b.top)
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old_lef", help="the frozen abstract")
    parser.add_argument("new_lef", help="the edited tile's abstract")
    parser.add_argument("gds", help="the macro's GDS with the edited tile")
    parser.add_argument("--top", default="eq_top")
    parser.add_argument("--tile", default="eq_tile")
    # 0.05 um is above every spacing figure of the kit's rules on M2 to M4
    # and their vias (the largest, 0.04 um, is M4's end-to-end spacing)
    parser.add_argument("--halo", type=float, default=0.05, help="um kept between a new region and a macro shape")
    parser.add_argument("--write-bad", metavar="LEF")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"abstract band: FAIL, no cell {args.top} in {args.gds}")
    dbu_per_um = round(1 / layout.dbu)
    placements = tile_instances(layout, top, args.tile)

    old, old_count = read_abstract(args.old_lef, dbu_per_um)

    if args.write_bad:
        # one obstruction where a macro wire lies over the first tile, outside
        # the frozen abstract, on the first of M2 to M4 that has one
        outline = db.Region(layout.cell(args.tile).bbox()).transformed(placements[0])
        for layer in ("M2", "M3", "M4"):
            wires = top_shapes(layout, top, GDS_LAYERS[layer])
            free = (wires & outline) - old.get(layer, db.Region()).transformed(placements[0])
            if not free.merged().is_empty():
                break
        else:
            sys.exit("abstract band: no macro wire over the first tile outside its abstract to write a bad abstract with")
        box = next(free.merged().each()).bbox().transformed(placements[0].inverted())
        lines = open(args.new_lef).read().split("\n")
        at = max(i for i, line in enumerate(lines) if line.strip() == "OBS")
        rect = "    LAYER %s ;\n      RECT  %.4f %.4f %.4f %.4f ;" % (
            layer, box.left / dbu_per_um, box.bottom / dbu_per_um, box.right / dbu_per_um, box.top / dbu_per_um)
        lines.insert(at + 1, rect)
        open(args.write_bad, "w").write("\n".join(lines))
        print(f"abstract band: wrote {args.write_bad} with an {layer} obstruction at {box} of the tile")
        return

    new, new_count = read_abstract(args.new_lef, dbu_per_um)
    print(f"abstract band: {old_count} rectangles in {args.old_lef}, {new_count} in {args.new_lef}")
    print(f"abstract band: {len(placements)} placements of {args.tile} in {args.top}, halo {args.halo} um")

    halo = round(args.halo * dbu_per_um)
    faults = 0
    added_layers = 0
    for layer in sorted(set(old) | set(new)):
        added = (new.get(layer, db.Region()) - old.get(layer, db.Region())).merged()
        dropped = (old.get(layer, db.Region()) - new.get(layer, db.Region())).merged()
        if added.is_empty() and dropped.is_empty():
            continue
        print(f"{layer:3s} new area {added.area() / dbu_per_um ** 2:.6f} um2 in {added.count()} regions, "
              f"dropped {dropped.area() / dbu_per_um ** 2:.6f} um2 in {dropped.count()} regions")
        if added.is_empty():
            continue
        added_layers += 1
        if layer not in GDS_LAYERS:
            print(f"fault: layer {layer} has no GDS layer in this check")
            faults += 1
            continue
        macro = top_shapes(layout, top, GDS_LAYERS[layer])
        nearest = None
        for number, placement in enumerate(placements):
            placed = added.transformed(placement)
            for shape in macro.interacting(placed.sized(dbu_per_um)).each():
                for region in placed.each():
                    distance = box_distance(region.bbox(), shape.bbox()) / dbu_per_um
                    if nearest is None or distance < nearest[0]:
                        nearest = (distance, number)
            near = macro.interacting(placed.sized(halo))
            for shape in near.each():
                print(f"fault: {layer} macro shape {shape.bbox()} within {args.halo} um of a new region "
                      f"of tile {number} at {placement}")
                faults += 1
        if nearest is None:
            print(f"    no macro shape on {layer} within 1 um of a new region in any placement")
        else:
            print(f"    nearest macro shape on {layer}: {nearest[0]:.3f} um from a new region (tile {nearest[1]})")
    if faults:
        print(f"abstract band: FAIL, {faults} macro shapes at new regions")
        sys.exit(1)
    if added_layers == 0:
        print("abstract band: PASS, the new abstract covers nothing that the old one does not")
        return
    print(f"abstract band: PASS, no macro shape within {args.halo} um of the new regions "
          f"on {added_layers} layers in {len(placements)} placements")


if __name__ == "__main__":
    main()
