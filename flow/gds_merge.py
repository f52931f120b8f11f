import re
import sys

import klayout.db as db

technology_file, def_file, lef_list, gds_list, allow_empty, out_file = sys.argv[1:7]

# READ THE LAYOUT
# The technology's LEF/DEF layer map puts wires on datatype 0 and pins on datatype 251, as the cells' GDS has them.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list.split(",")
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The cells built from the LEF views are emptied and take the kit's drawn cells of the same name; the via cells
# that the DEF defines keep their shapes.
library_cells = set()
for gds in gds_list.split(","):
    library = db.Layout()
    library.read(gds)
    library_cells.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in library_cells:
        cell.clear()
for gds in gds_list.split(","):
    layout.read(gds)

# CELLS WITHOUT A LAYOUT
# The SRAM macros have only abstract views and stay as empty cells; any other empty cell stops the merge.
empty = [name for name in (layout.cell(index).name for index in top.each_child_cell()) if layout.cell(name).is_empty()]
missing = [name for name in empty if not re.fullmatch(allow_empty, name)]
if missing:
    sys.exit(f"gds_merge: no layout for {', '.join(sorted(missing))}")

# WRITE
# Only the top cell and what it places are written, so the libraries' unused cells stay out of the stream.
top_only = db.Layout()
top_only.dbu = layout.dbu
kept = top_only.create_cell(top.name)
kept.copy_tree(top)
top_only.write(out_file)
print(f"gds_merge: wrote {out_file} with {len(empty)} empty cells ({', '.join(sorted(set(empty)))})")
