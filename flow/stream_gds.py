# ============================================================================
# stream_gds.py : final DEF merged with the kit's cell layouts
# ============================================================================

# Run by KLayout with -rd def_file, gds_file, lyt_file, lef_files,
# cell_gds_files, black_boxes and top. Cells stay instances of the kit's
# layouts. The SRAMs have no layout in the kit and stay empty, as black boxes.

import sys

import pya

# ============================================================================
# DEF and views
# ============================================================================

# The LEF files are named with their full paths, since the technology file
# would look for them beside the DEF and the vias would be lost.
technology = pya.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream_gds: {def_file} has no cell {top}")

# The DEF reader draws every cell from its LEF abstract. Those drawings are
# dropped, and the vias that it made for the wires are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for gds in cell_gds_files.split():
    layout.read(gds)

# ============================================================================
# Checks
# ============================================================================

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

errors = 0
boxes = black_boxes.split()
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.parent_cells() == 0:
        print(f"stream_gds: cell {cell.name} is placed nowhere")
        errors += 1
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        if cell.name in boxes:
            print(f"stream_gds: {cell.name} is a black box")
        else:
            print(f"stream_gds: {cell.name} has no layout")
            errors += 1

if errors:
    sys.exit(f"stream_gds: {errors} faults, nothing written")

merged.write(gds_file)
print(f"stream_gds: wrote {gds_file} with {merged.cells()} cells")
