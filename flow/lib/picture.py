# ----------------------------------------------------------------
# picture.py
# Layout picture with cells coloured by module
# ----------------------------------------------------------------

# klayout -zz -r flow/lib/picture.py -rd def_file=DEF -rd lef_files="LEFS"
#     -rd png_file=OUT -rd groups="u_fir:FIR u_tap_bank:Taps ..."

import collections
import re
import sys

import pya

# ================================================================
# Groups and colours
# ================================================================

# Each group is a list of module instance names and a legend text,
# given as "u_a,u_b:Text". Cells that no group takes are grey.
palette = [0xE0403A, 0xF08C28, 0xE6D23C, 0x5CBF4A, 0x3CC8D2, 0x4A78E6, 0xB45AD2, 0xE678B4]
other_colour = 0x707070
clock_colour = 0xFFFFFF

group_of_module = {}
legend = []
for index, entry in enumerate(groups.split()):
    modules, text = entry.split(":", 1)
    for module in modules.split(","):
        group_of_module[module] = index
    legend.append((text.replace("_", " "), palette[index % len(palette)]))

# ================================================================
# LEF sizes and DEF contents
# ================================================================

sizes = {}
classes = {}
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

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in
       re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

components = {}
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section):
    name, master, x, y, orient = match.groups()
    components[name] = (master, float(x) / units, float(y) / units, orient)

nets = []
clock_wires = []
clock_members = set()
section = text[text.index("\nNETS"):text.index("END NETS")]
for body in section.split("\n    - ")[1:]:
    pins = [inst for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body.split("+ ROUTED")[0])
            if inst != "PIN" and inst in components]
    nets.append(pins)
    if "+ USE CLOCK" in body:
        clock_members.update(pins)
        for points in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", body):
            x1, y1, x2, y2 = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            clock_wires.append([float(value) / units for value in (x1, y1, x2, y2)])

# ================================================================
# Module of every cell
# ================================================================

# Registers carry their module in their names. Gates take the group
# that most of their neighbours on small nets have, which spreads from
# the registers outwards.
label = {}
neighbours = collections.defaultdict(list)
for name, (master, x, y, orient) in components.items():
    if classes.get(master, "").startswith(("CORE SPACER", "CORE WELLTAP")):
        continue
    label[name] = group_of_module.get(name.split(".")[0])
    if label[name] is None and name in clock_members:
        label[name] = "clock"
for pins in nets:
    if 2 <= len(pins) <= 12:
        for pin in pins:
            neighbours[pin].extend(other for other in pins if other != pin)

for round in range(20):
    changes = {}
    for name, group in label.items():
        if group is not None:
            continue
        votes = collections.Counter(label[other] for other in neighbours[name]
                                    if label.get(other) not in (None, "clock"))
        if votes:
            changes[name] = votes.most_common(1)[0][0]
    if not changes:
        break
    label.update(changes)

# ================================================================
# Layout of boxes
# ================================================================

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = [layout.layer(index + 1, 0) for index in range(len(legend))]
other_layer = layout.layer(100, 0)
clock_layer = layout.layer(101, 0)
frame_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)

def box(x1, y1, x2, y2):
    return pya.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

for name, group in label.items():
    master, x, y, orient = components[name]
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    shape = box(x, y, x + width, y + height)
    if group is None:
        layer = other_layer
    elif group == "clock":
        layer = clock_layer
    else:
        layer = layers[group]
    top.shapes(layer).insert(shape)

wire_width = 0.08
for x1, y1, x2, y2 in clock_wires:
    top.shapes(clock_layer).insert(box(x1 - wire_width / 2, y1 - wire_width / 2,
                                       x2 + wire_width / 2, y2 + wire_width / 2))

top.shapes(frame_layer).insert(pya.DPath([pya.DPoint(die[0], die[1]), pya.DPoint(die[2], die[1]),
                                          pya.DPoint(die[2], die[3]), pya.DPoint(die[0], die[3]),
                                          pya.DPoint(die[0], die[1])], 0.2))

# Legend to the right of the die
die_width = die[2] - die[0]
die_height = die[3] - die[1]
step = die_height / 14
legend_x = die[2] + 0.06 * die_width
entries = legend + [("other gates", other_colour), ("clock tree", clock_colour)]
legend_layers = layers + [other_layer, clock_layer]
for index, (caption, colour) in enumerate(entries):
    y = die[3] - (index + 1) * step
    top.shapes(legend_layers[index]).insert(pya.DBox(legend_x, y, legend_x + 0.6 * step, y + 0.6 * step))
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

colours = [entry[1] for entry in legend] + [other_colour, clock_colour, 0xC0C0C0, 0xFFFFFF]
numbers = list(range(1, len(legend) + 1)) + [100, 101, 102, 103]
for number, colour in zip(numbers, colours):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

width_um = legend_x + 8.5 * step - die[0]
pixels_per_um = 900 / width_um
view.zoom_box(pya.DBox(die[0] - 1, die[1] - 1, die[0] + width_um, die[3] + 1))
view.max_hier()
view.save_image(png_file, 900, int((die_height + 2) * pixels_per_um))
print(f"picture: wrote {png_file}, {sum(1 for group in label.values() if group not in (None, "clock"))} of {len(label)} cells by module")
