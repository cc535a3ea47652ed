import re
import sys

import klayout.db as db

# SETTINGS
# Given by the Makefile as -rd NAME=VALUE.
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
cell_lists = globals()["cell_lists"]
top_name = globals()["top"]


def cell_list(text, key):
    match = re.search(r"^set cells\(" + re.escape(key) + r"\) (.*)$", text, re.M)
    if not match:
        sys.exit(f"gds: {cell_lists} has no cells({key})")
    return match.group(1).replace("{", " ").replace("}", " ").split()


with open(cell_lists) as channel:
    lists = channel.read()
lefs = cell_list(lists, "tech_lef") + cell_list(lists, "cell_lefs") + cell_list(lists, "macro_lefs")
cell_layouts = cell_list(lists, "cell_gds")
technology_file = cell_list(lists, "layer_map")[0]
macros = {path.rsplit("/", 1)[-1].removesuffix(".lef") for path in cell_list(lists, "macro_lefs")}

# DEF WITH THE KIT'S LAYER MAP
# The layer map's own LEF paths count from the DEF's folder, so the LEF
# files are named here with full paths. Otherwise the vias are lost with
# only a warning.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {top_name}")

# CELL LAYOUTS
# The kit's cell layouts are merged in by name, and the cells stay
# instances.
for path in cell_layouts:
    layout.read(path)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# CHECKS
# A used cell without shapes has no layout in the kit. Only the SRAM
# macros may stay so, as black boxes.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        empty.append(cell.name)
unexpected = [name for name in empty if name not in macros]
if unexpected:
    sys.exit(f"gds: cells without a layout: {' '.join(sorted(unexpected))}")

# Vias of the DEF become cells of their own. None means that the LEF's via
# definitions were not found.
via_cells = [layout.cell(index).name for index in top.each_child_cell() if "VIA" in layout.cell(index).name.upper()]
if not via_cells:
    sys.exit(f"gds: {def_file} gave no via cells")
instances = top.child_instances()
layout.write(gds_file)
print(f"gds: wrote {gds_file}: {instances} instances, {len(via_cells)} via cells, black boxes: {' '.join(sorted(empty)) or 'none'}")
