# ----------------------------------------------------------------
# check_gds_cells.py
# Hardened blocks and memories drawn in a GDS
# ----------------------------------------------------------------

# klayout -zz -r scripts/check_gds_cells.py -rd gds_file=GDS -rd top=TOP
#     -rd cells="NAME=COUNT ..."

import sys

import pya


def check():
    expected = {}
    for entry in cells.split():
        name, _, count = entry.partition("=")
        if not name or not count.isdigit():
            return [f"'{entry}' is not NAME=COUNT"]
        expected[name] = int(count)
    if not expected:
        return ["no cell to look for"]

    layout = pya.Layout()
    try:
        layout.read(gds_file)
    except RuntimeError as error:
        return [f"cannot read {gds_file}: {error}"]

    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        faults.append(f"top cells are {' '.join(tops) or 'none'}, expected {top} alone")
    top_cell = layout.cell(top)
    if top_cell is None:
        return faults + [f"no cell {top}"]

    # Placements under the top, counted through every level
    placed = {}
    iterator = top_cell.begin_instances_rec()
    while not iterator.at_end():
        name = layout.cell(iterator.inst_cell().cell_index()).name
        placed[name] = placed.get(name, 0) + 1
        iterator.next()

    outline = top_cell.dbbox()
    print(f"gds cells: {gds_file}, top {top}, {layout.cells()} cells, "
          f"{outline.width():.3f} x {outline.height():.3f} um")

    # Own shapes and child cells, since counting a tile's shapes
    # through every level would take long
    print(f"{'cell':<24} {'placed':>7} {'shapes':>9} {'children':>9} {'width':>10} {'height':>10}")
    for name, count in expected.items():
        cell = layout.cell(name)
        if cell is None:
            faults.append(f"no cell {name}")
            continue
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        box = cell.dbbox()
        size = ("-", "-") if box.empty() else (f"{box.width():.3f}", f"{box.height():.3f}")
        print(f"{name:<24} {placed.get(name, 0):>7} {shapes:>9} {cell.child_instances():>9} "
              f"{size[0]:>10} {size[1]:>10}")
        if placed.get(name, 0) != count:
            faults.append(f"{name} is placed {placed.get(name, 0)} times, expected {count}")
        if cell.is_empty() or box.empty():
            faults.append(f"{name} holds no geometry (an empty cell, as a black box)")
    return faults


faults = check()
for fault in faults:
    print(f"gds cells: {fault}")
if faults:
    print(f"gds cells: FAIL {gds_file}, {len(faults)} faults")
    sys.exit(1)
print(f"gds cells: PASS {gds_file}, {cells}, each placed and drawn")
