# ----------------------------------------------------------------
# eco_picture.py
# Layout picture of an ECO: the cells it added, removed or changed
# ----------------------------------------------------------------

# klayout -zz -r flow/lib/eco_picture.py -rd old_def=DEF -rd new_def=DEF
#     -rd lef_files="LEFS" -rd band=UM -rd png_file=OUT
#
# Cells of both layouts are matched by instance name. A cell of the new
# layout that the old one lacks is added, one of the old layout that the
# new one lacks is removed, and one in both with another master at the
# same place changed its Vt or size. Filler, tap and decap cells are
# left out. The band of the abstract, where shapes are kept as drawn, is
# outlined at the given distance inside the die.

import re

import pya

# ================================================================
# Inputs
# ================================================================

classes = {}
sizes = {}
for lef in lef_files.split():
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and len(words) >= 2 and words[0] == "CLASS":
            classes[macro] = " ".join(words[1:]).rstrip(" ;")


def physical(master):
    """True for filler, tap and decap cells, which the picture leaves out."""
    return (classes.get(master, "").startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP"))
            or master.upper().startswith(("FILLER", "DECAP", "TAPCELL")))


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    cells = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                             section):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise SystemExit(f"eco picture: FAIL, {master} of {name} has no size in the LEFs")
        if not physical(master):
            cells[name] = (master, float(x) / units, float(y) / units, orient)
    if not cells:
        raise SystemExit(f"eco picture: FAIL, no placed logic cell in {path}")
    return die, cells


die, old_cells = read_def(old_def)
new_die, new_cells = read_def(new_def)
if die != new_die:
    raise SystemExit(f"eco picture: FAIL, the die changed from {die} to {new_die}")

added = [name for name in new_cells if name not in old_cells]
removed = [name for name in old_cells if name not in new_cells]
changed = [name for name in new_cells if name in old_cells and new_cells[name][0] != old_cells[name][0]]
kept = [name for name in new_cells if name in old_cells and name not in changed]

# ================================================================
# Layout of boxes
# ================================================================

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
kept_layer = layout.layer(1, 0)
added_layer = layout.layer(2, 0)
changed_layer = layout.layer(3, 0)
removed_layer = layout.layer(4, 0)
band_layer = layout.layer(5, 0)
frame_layer = layout.layer(6, 0)
text_layer = layout.layer(7, 0)


def cell_box(cell):
    master, x, y, orient = cell
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


def ring(x1, y1, x2, y2, width):
    points = [pya.DPoint(x1, y1), pya.DPoint(x2, y1), pya.DPoint(x2, y2), pya.DPoint(x1, y2),
              pya.DPoint(x1, y1)]
    return pya.DPath(points, width)


for name in kept:
    top.shapes(kept_layer).insert(cell_box(new_cells[name]))
for name in added:
    top.shapes(added_layer).insert(cell_box(new_cells[name]).enlarged(0.15, 0.0))
for name in changed:
    top.shapes(changed_layer).insert(cell_box(new_cells[name]).enlarged(0.15, 0.0))
for name in removed:
    box = cell_box(old_cells[name]).enlarged(0.3, 0.3)
    top.shapes(removed_layer).insert(ring(box.left, box.bottom, box.right, box.top, 0.2))

band_um = float(band)
top.shapes(band_layer).insert(ring(die[0] + band_um, die[1] + band_um, die[2] - band_um, die[3] - band_um, 0.1))
top.shapes(frame_layer).insert(ring(die[0], die[1], die[2], die[3], 0.2))

die_width = die[2] - die[0]
die_height = die[3] - die[1]
step = die_height / 14
legend_x = die[2] + 0.06 * die_width
entries = [(f"1.0 cells kept ({len(kept)})", kept_layer),
           (f"added ({len(added)})", added_layer),
           (f"other Vt or size ({len(changed)})", changed_layer),
           (f"removed ({len(removed)})", removed_layer),
           (f"abstract band, {band_um:g} um", band_layer)]
for index, (caption, layer) in enumerate(entries):
    y = die[3] - (index + 1) * step
    top.shapes(layer).insert(pya.DBox(legend_x, y, legend_x + 0.6 * step, y + 0.6 * step))
    top.shapes(text_layer).insert(pya.DText(caption, pya.DTrans(legend_x + step, y + 0.1 * step)))

# ================================================================
# Image
# ================================================================

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("text-color", "#ffffff")
view.set_config("default-text-size", str(0.6 * step))
view.set_config("text-font", "0")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"

colours = {1: 0x404040, 2: 0xFF3030, 3: 0xFFD030, 4: 0x30C8FF, 5: 0x60FF60, 6: 0xC0C0C0, 7: 0xFFFFFF}
for number, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

width_um = legend_x + 10 * step - die[0]
pixels_per_um = 900 / width_um
view.zoom_box(pya.DBox(die[0] - 1, die[1] - 1, die[0] + width_um, die[3] + 1))
view.max_hier()
view.save_image(png_file, 900, int((die_height + 2) * pixels_per_um))
print(f"eco picture: wrote {png_file}: {len(added)} cells added, {len(removed)} removed, "
      f"{len(changed)} with another master, {len(kept)} kept")
