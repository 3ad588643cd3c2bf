# ----------------------------------------------------------------------
# gds.py
# Merge of the routed DEF with the cell layouts
# ----------------------------------------------------------------------

import re
import sys

import pya

# ================================================================ arguments
# Given with -rd: design, lefs, cells, layer_map, allow_empty and output
lef_files = lefs.split()
cell_files = cells.split()
empty_pattern = re.compile(allow_empty) if allow_empty else None

# ================================================================ routed design
# Every LEF macro becomes an empty cell of its name, so that the cell
# layouts read next take their place. The LEF files and the layer map are
# given with full paths, so no via is lost to a path that counts from
# another folder.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.map_file = layer_map
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_fills = True
config.dbu = 0.001

layout = pya.Layout()
layout.dbu = 0.001
layout.read(design, options)
top = layout.top_cell()
print(f"design {top.name}, {layout.cells()} cells")

# ================================================================ cell layouts
for path in cell_files:
    layout.read(path)

missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell() and not (empty_pattern and empty_pattern.fullmatch(cell.name)):
        missing.append(cell.name)
if missing:
    print(f"cells without a layout: {' '.join(sorted(missing))}")
    sys.exit(1)

# Cells of the libraries that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# ================================================================ write
save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)
print(f"wrote {output}")
