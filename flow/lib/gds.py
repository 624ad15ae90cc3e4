# ============================================================================
# gds.py  Merged GDS from the final DEF and the cells' layouts
# ============================================================================

import os
import re
import sys

import pya

# Values come from the command line (-rd def=... -rd out=...) and the
# environment that the Makefile sets.
def_file = os.path.abspath(def_file)
out_file = os.path.abspath(out)
lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
gds_files = os.environ["GDS_FILES"].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# ---------------------------------------------------------------- DEF with the platform's layer map
# The LEF paths are given in full, because the technology file counts them
# from the DEF's folder.
technology = pya.Technology()
technology.load(os.environ["LAYER_MAP"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
# Vias come in as cells of their own (VIA_*), drawn by the reader.
placed = {layout.cell(index).name for index in top.each_child_cell()}
placed = {name for name in placed if not name.startswith("VIA_")}

# ---------------------------------------------------------------- cell layouts
# Each file is read into the design, and a cell of the same name takes the
# file's layout. A partition's GDS holds the same standard cells, so they
# stay single cells and are not copied under new names.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, merge)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = []
empty = 0
for name in sorted(placed):
    cell = layout.cell(name)
    if cell.bbox().empty():
        if allow_empty.fullmatch(name):
            empty += 1
        else:
            missing.append(name)

if missing:
    print("gds: no layout for " + " ".join(missing))
    sys.exit(1)

# Without timestamps the same layout gives the same file, which the
# sign-off's check of levels compares.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print("gds: wrote %s with %d placed cells, %d of them empty" % (out_file, len(placed), empty))
