# GDS of a routed level: its DEF with the cells', memories' and lanes' own layout
import os
import re
import sys

import pya

# The kit's SRAM views hold some bitcell frames that carry no shapes of their own
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(layer_map)
# LEF paths are given whole, since relative ones would count from the DEF's folder
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.dbu = 0.001

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells from the DEF are left empty, apart from its own vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# A lane's vias are renamed on the way in, because the top's DEF makes vias of
# the same names and reading both into one cell would draw them twice.
for block_gds in blocks.split():
    block_layout = pya.Layout()
    block_layout.read(block_gds)
    block_top = block_layout.top_cell().name
    for cell in block_layout.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = block_top + "_" + cell.name
    renamed = os.path.join(os.path.dirname(output), block_top + "_renamed.gds")
    block_layout.write(renamed)
    layout.read(renamed)

# Kit cells and memories replace whatever the lanes brought of them
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
layout.read(cell_gds, overwrite)
names = set(cell.name for cell in layout.each_cell())
for path in sorted(os.listdir(memory_folder)):
    if os.path.splitext(path)[0] in names:
        layout.read(os.path.join(memory_folder, path), overwrite)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
        print("ERROR: cell %s has no layout" % cell.name)
        errors += 1
for cell in streamed.top_cells():
    if cell.name != top:
        print("ERROR: orphan cell %s" % cell.name)
        errors += 1

layers = sorted((info.layer, info.datatype) for info in (streamed.get_info(index) for index in streamed.layer_indexes()))
print("layers %s" % " ".join("%d/%d" % pair for pair in layers))
if errors:
    sys.exit(1)
streamed.write(output)
print("streamed %s: %d cells" % (output, streamed.cells()))
