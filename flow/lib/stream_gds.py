# ----------------------------------------------------------------
# stream_gds.py
# GDS of a routed level from its DEF
# ----------------------------------------------------------------

# klayout -zz -r flow/lib/stream_gds.py -rd def_file=DEF -rd gds_file=OUT
#     -rd tech_file=LYT -rd lef_files="TECH.lef CELLS.lef"
#     -rd cell_gds="CELLS.gds" [-rd block_gds="BLOCKS.gds"]

import sys

import pya

# ================================================================
# Reader settings of the platform
# ================================================================

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config

# The LEF paths of the technology file count from the DEF's folder,
# so they are replaced by absolute ones.
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False

# Cells come from the kit's GDS as instances of their own layouts,
# and the LEF gives only their pins and outlines.
layout_files = cell_gds.split()
if "block_gds" in globals():
    layout_files += block_gds.split()
lefdef.macro_layout_files = layout_files
lefdef.macro_resolution_mode = 2

# ================================================================
# Stream
# ================================================================

layout = pya.Layout()
layout.read(def_file, options)

top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"stream_gds: {len(top_cells)} top cells in {def_file}")
top = top_cells[0]

# Every placed master must have come with its own layout
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    sys.exit(f"stream_gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

layout.write(gds_file)
print(f"stream_gds: wrote {gds_file}, top cell {top.name}, {len(list(top.each_child_cell()))} masters")
