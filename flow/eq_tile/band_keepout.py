# ----------------------------------------------------------------
# band_keepout.py
# Free top-layer tracks in the band of the routed tile
# ----------------------------------------------------------------

# klayout -zz -r flow/eq_tile/band_keepout.py -rd def_file=TILE.def
#     -rd tech_file=LYT -rd lef_files="TECH.lef CELLS.lef" -rd band=BAND_UM
#     -rd layer=M5 -rd output=KEEPOUT.txt
#
# The macro routes over the band on the tracks that the tile leaves
# free, so an ECO must not draw on them. A blockage over the whole band
# shorts the tile's own wires there and stalls the router, so each free
# track gets a blockage of one wire's width, from the band's edge to
# end_gap_um short of the next shape on that track. Shapes on the
# neighbouring tracks are at the layer's minimum spacing from it.

import re
import sys

import pya

band_um = float(band)
end_gap_um = 0.100

# ================================================================
# Routed tile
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
    sys.exit(f"band_keepout: {len(top_cells)} top cells in {def_file}")
top = top_cells[0]
dbu = layout.dbu

indexes = [index for index in layout.layer_indexes() if layout.get_info(index).name == layer]
if not indexes:
    sys.exit(f"band_keepout: no layer {layer} in {def_file}")
shapes = pya.Region()
for index in indexes:
    shapes.insert(pya.Region(top.begin_shapes_rec(index)))
shapes.merge()

# ================================================================
# Tracks and wire width from the DEF and the technology LEF
# ================================================================

text = open(def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
tracks = re.search(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", text, re.M)
if tracks is None:
    sys.exit(f"band_keepout: no vertical tracks of {layer} in {def_file}; only a vertical layer is handled")
start, count, step = (int(value) for value in tracks.groups())

width_um = None
for lef in lef_files.split():
    block = re.search(rf"^LAYER {layer}\s*\n(.*?)^END {layer}", open(lef).read(), re.M | re.S)
    if block:
        width_um = float(re.search(r"^\s*WIDTH ([0-9.]+) ;", block.group(1), re.M).group(1))
        spacing_um = float(re.search(r"^\s*SPACING ([0-9.]+) ;", block.group(1), re.M).group(1))
        break
if width_um is None:
    sys.exit(f"band_keepout: no layer {layer} in {lef_files}")

# ================================================================
# Free stretches of each track in the band
# ================================================================

def to_dbu(um):
    return round(um / dbu)

die = top.bbox()
band_dbu = to_dbu(band_um)
half = to_dbu(width_um / 2)
reach = half + to_dbu(spacing_um)
gap = to_dbu(end_gap_um)
scale = units * dbu

strips = [pya.Box(die.left, die.bottom, die.right, die.bottom + band_dbu),
          pya.Box(die.left, die.top - band_dbu, die.right, die.top),
          pya.Box(die.left, die.bottom + band_dbu, die.left + band_dbu, die.top - band_dbu),
          pya.Box(die.right - band_dbu, die.bottom + band_dbu, die.right, die.top - band_dbu)]

rectangles = []
for strip in strips:
    for number in range(count):
        x = to_dbu((start + number * step) / units)
        if x - half < strip.left or x + half > strip.right:
            continue
        # shapes closer than the spacing to a wire on this track
        lane = pya.Region(pya.Box(x - reach + 1, strip.bottom - gap, x + reach - 1, strip.top + gap))
        taken = (shapes & lane).merged()
        free = pya.Region(pya.Box(x - half, strip.bottom, x + half, strip.top))
        for shape in taken.each():
            box = shape.bbox()
            free -= pya.Region(pya.Box(x - half, box.bottom - gap, x + half, box.top + gap))
        for piece in free.merged().each():
            box = piece.bbox()
            if box.height() > 0:
                rectangles.append(box)

with open(output, "w") as channel:
    for box in rectangles:
        channel.write("%d %d %d %d\n" % tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top)))
print(f"band_keepout: {len(rectangles)} blockages on free {layer} tracks in the {band_um} um band, "
      f"{shapes.count()} {layer} shapes of the tile read")
