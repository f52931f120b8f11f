import re
import sys

import klayout.db as db

technology_file, def_file, lef_list, gds_list, allow_empty, out_file = sys.argv[1:7]
VIA_PREFIX = "VIA_"

# READ THE LAYOUT
# The technology's LEF/DEF layer map puts wires on datatype 0 and pins on datatype 251, as the cells' GDS has them.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list.split(",")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.via_cellname_prefix = VIA_PREFIX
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

# VIA NAMES
# The reader puts VIA_ before each via's LEF or DEF name, which takes the power grid's longest vias past the 32
# characters of strict GDS-II readers. The prefix is dropped, so that each via structure carries the DEF's own name.
# The names are changed before the kit's cells are read, which would merge a structure of the same name.
macros = set()
for lef in lef_list.split(","):
    with open(lef) as file:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", file.read(), re.MULTILINE))
taken = macros | library_cells
via_names = set()
vias = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.name not in macros]
for cell in vias:
    if not cell.name.startswith(VIA_PREFIX):
        sys.exit(f"gds_merge: structure {cell.name} is neither a cell of the LEF nor a via")
    name = cell.name[len(VIA_PREFIX):]
    if name in taken:
        sys.exit(f"gds_merge: via {name} has the name of another structure")
    taken.add(name)
    via_names.add(name)
    layout.rename_cell(cell.cell_index(), name)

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
# Time stamps are left out, so that the same layout gives the same file.
writer = db.SaveLayoutOptions()
writer.gds2_write_timestamps = False
top_only.write(out_file, writer)
written_vias = sum(1 for cell in top_only.each_cell() if cell.name in via_names)
print(f"gds_merge: wrote {out_file} with {written_vias} via structures and {len(empty)} empty cells "
      f"({', '.join(sorted(set(empty)))})")
