"""Streams the final DEF with the cells' and SRAMs' layouts into one GDS."""

import os
import sys

import klayout.db as kdb

design = os.environ["DESIGN"]
stage = os.environ["STAGE_DIR"]
platform = os.environ["PLATFORM_DIR"]
sram = os.environ["SRAM_DIR"]
macro = os.environ["MACRO"]

# LEF paths are given in full, because the technology's own are read relative to the DEF's folder
# and a GDS streamed from elsewhere would lose its vias with no more than a warning
tech = kdb.Technology()
tech.load(f"{platform}/sg13g2.lyt")
options = tech.load_layout_options
options.lefdef_config.map_file = f"{platform}/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["MACRO_LEF"]]

layout = kdb.Layout()
layout.read(f"{stage}/{design}.def", options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(f"{platform}/gds/sg13g2_stdcell.gds")
layout.read(f"{sram}/gds/{macro}.gds")

final = kdb.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

empty = [cell.name for cell in final.each_cell() if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_2P_BITKIT")]
orphans = [cell.name for cell in final.each_cell() if cell.name != design and cell.parent_cells() == 0]
for name in empty:
    print(f"ERROR cell {name} has no layout")
for name in orphans:
    print(f"ERROR orphan cell {name}")
if empty or orphans:
    sys.exit(1)

final.write(f"{stage}/{design}.gds")
print(f"wrote {stage}/{design}.gds with {final.cells()} cells")
