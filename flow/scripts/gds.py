# GDS of the final DEF with the cells' layouts merged in (klayout -zz -r gds.py -rd ...)
import re
import sys

import klayout.db as db

def_file = DEF
output = OUT
lef_files = LEFS.split()
gds_files = GDS.split()
allow_empty = re.compile(ALLOW_EMPTY)
technology = db.Technology()
technology.load(LYT)

# DEF with its LEFs, by the platform's layer map
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    sys.exit("gds: the DEF gave no single top cell")

# Cell layouts
# Every cell that a LEF defines as a macro is emptied of its abstract and filled from the
# library's GDS; vias and the top stay as the DEF drew them. A cell that no GDS holds stays
# empty and must be allowed to.
masters = set()
for lef in lef_files:
    with open(lef) as text:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.M))
abstracts = [cell for cell in layout.each_cell() if cell.name in masters]
for cell in abstracts:
    cell.clear()
for gds in gds_files:
    layout.read(gds)

missing = [cell.name for cell in abstracts if cell.is_empty()]
refused = [name for name in missing if not allow_empty.match(name)]
for name in missing:
    print(f"gds: no layout for {name}" + ("" if name in refused else ", allowed"))
if refused:
    print(f"gds: {len(refused)} cells without a layout")
    sys.exit(1)

# Library cells that the design does not use
for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(index, -1)

layout.write(output)
print(f"gds: wrote {output}, top cell {top.name}, {len(abstracts)} cells, {len(missing)} without a layout")
