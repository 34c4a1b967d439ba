# ----------------------------------------------------------------
# abstract_cuts.py
# The tile's via cuts near its outline as blockages of its abstract
# ----------------------------------------------------------------

# klayout -zz -r flow/eq_tile/abstract_cuts.py -rd lef_file=ABSTRACT.lef
#     -rd def_file=TILE.def -rd tech_file=LYT -rd lef_files="TECH.lef CELLS.lef"
#     -rd band=BAND_UM
#
# The abstract writer keeps the metal within the band along the outline
# as drawn, but no cut shapes. The macro's router then put its own V4
# cut on a tile pin 24 nm from the tile's V4 cut on the same pin, where
# the layout rules want 33 nm (V4.S.1-2-3, 105 markers in the macro's
# sign-off run top-sign-9). Every cut shape of the routed tile that
# reaches into the band is added to the blockages on its cut layer.
# Cuts less than twice join_um (20 nm) apart, such as the via rows under the
# supply rails, join into one rectangle (a blockage that covers the gap
# keeps the macro's cuts at least as far away as the cuts would): on
# the routed tile of run tile-8, 60,737 cuts became 18,795 rectangles.

import re
import sys

import pya

band_um = float(band)
join_um = 0.010

# ================================================================
# Routed tile, read with the platform's layer names
# ================================================================

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"abstract_cuts: {len(top_cells)} top cells in {def_file}")
top = top_cells[0]

die = top.dbbox()
inner = die.enlarged(-band_um, -band_um)
band_region = pya.Region(die.to_itype(layout.dbu)) - pya.Region(inner.to_itype(layout.dbu))

cut_layers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if re.fullmatch(r"V\d+", info.name or ""):
        cut_layers[info.name] = index
if "V1" not in cut_layers or "V4" not in cut_layers:
    sys.exit(f"abstract_cuts: cut layers {sorted(cut_layers)} in {def_file}, V1 to V4 expected")

blockages = {}
for name, index in sorted(cut_layers.items()):
    cuts = pya.Region(top.begin_shapes_rec(index)).merged()
    for polygon in cuts.each():
        if not polygon.is_box():
            sys.exit(f"abstract_cuts: a {name} cut that is no rectangle at {polygon.bbox().to_dtype(layout.dbu)}")
    near = cuts.interacting(band_region)
    join = int(round(join_um / layout.dbu))
    joined = near.sized(join).merged().sized(-join).merged()
    pieces = joined.decompose_trapezoids_to_region(pya.Polygon.TD_htrapezoids)
    rects = []
    for polygon in pieces.each():
        if not polygon.is_box():
            sys.exit(f"abstract_cuts: {name} blockage that is no rectangle at {polygon.bbox().to_dtype(layout.dbu)}")
        rects.append(polygon.bbox().to_dtype(layout.dbu))
    if (pya.Region([pya.Box(r.to_itype(layout.dbu)) for r in rects]) ^ joined).count() or (near - joined).count():
        sys.exit(f"abstract_cuts: the {name} rectangles do not cover the joined cuts")
    blockages[name] = rects

# ================================================================
# Abstract with the cuts among its blockages
# ================================================================

text = open(lef_file).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size:
    sys.exit(f"abstract_cuts: no SIZE in {lef_file}")
if abs(float(size.group(1)) - die.width()) > 1e-6 or abs(float(size.group(2)) - die.height()) > 1e-6:
    sys.exit(f"abstract_cuts: abstract {size.group(1)} x {size.group(2)} against layout {die.width()} x {die.height()}")
if re.search(r"\n  OBS\b(?:(?!\n  END).)*LAYER\s+V\d+\s*;", text, re.S):
    sys.exit(f"abstract_cuts: {lef_file} has cut blockages already")

obs_start = text.index("\n  OBS")
obs_end = text.index("\n  END", obs_start)
lines = []
for name, rects in blockages.items():
    if rects:
        lines.append(f"    LAYER {name} ;")
        lines.extend(f"     RECT  {r.left:g} {r.bottom:g} {r.right:g} {r.top:g} ;" for r in rects)
open(lef_file, "w").write(text[:obs_end] + "\n" + "\n".join(lines) + text[obs_end:])

counts = ", ".join(f"{name} {len(rects)}" for name, rects in blockages.items())
print(f"abstract_cuts: cut blockage rectangles within {band_um:g} um of the outline added to {lef_file}: {counts}")
