# ============================================================================
# gds.py : routed DEF merged with the kit's cell layouts
# ============================================================================

import os
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
lef_files = os.environ["LEFS"].split()
cell_gds = os.environ["CELL_GDS"].split()
block_gds = os.environ.get("BLOCK_GDS", "").split()

# Macros whose kit ships no layout stay empty cells, black boxes to the checks
empty_allowed = ("fakeram",)

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

# The LEF paths are given whole, because the technology file counts them
# from the DEF's folder, where a streamed layout would lose its vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Partition layouts
# ----------------------------------------------------------------------------

# A partition's stream replaces its abstract. The cells that it shares with
# the top by name are the kit's cells and vias of the same size, so its
# copy may replace them.
for path in block_gds:
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, block_options)
    print("merged %s" % path)
if len(layout.top_cells()) != 1:
    sys.exit("more than one top cell: " + " ".join(cell.name for cell in layout.top_cells()))

masters = {layout.cell(index).name for index in top.called_cells()}

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

for path in cell_gds:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in masters:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)

missing = []
for name in sorted(masters):
    cell = layout.cell(name)
    if cell.is_empty() and not name.startswith(empty_allowed):
        missing.append(name)
if missing:
    sys.exit("no layout for: " + " ".join(missing))

# ----------------------------------------------------------------------------
# Output, the design's own tree only
# ----------------------------------------------------------------------------

# Without time stamps, the same layout gives the same bytes
save = db.SaveLayoutOptions()
save.select_cell(top.cell_index())
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print("wrote %s: %d masters, top %s" % (gds_file, len(masters), top.name))
