import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
empty_allowed = re.compile(os.environ.get("EMPTY_CELLS", "^$"))

# LAYER MAP AND LEF
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = os.environ["LEF_FILES"].split()
config.read_lef_with_def = False

# CELL LAYOUTS
# Standard cells come from the platform's GDS. The partitions and the
# register-file macros stay empty cells here; LEF shapes are never drawn.
cell_layouts = []
for gds in os.environ["CELL_GDS"].split():
    layout = pya.Layout()
    layout.read(gds)
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

design = pya.Layout()
design.read(os.environ["DEF_FILE"], options)
top = design.top_cell()

# PARTITIONS
# The partition's own stream fills its empty cell. Its standard cells have the
# same names and layouts as the top's, so they replace them unchanged, and its
# register files stay empty.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in os.environ["BLOCK_GDS"].split():
    design.read(gds, merge)
tops = [cell.name for cell in design.top_cells()]
if tops != [top.name]:
    sys.stderr.write("the merge left top cells %s\n" % " ".join(tops))
    sys.exit(1)

# CHECK
# Every cell except the allowed macros must have shapes, or the merge lost it.
missing = []
for cell in design.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.bbox().empty() and not empty_allowed.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.stderr.write("cells without layout: %s\n" % " ".join(sorted(missing)[:10]))
    sys.exit(1)

# The stream carries no time stamps, so the same layout gives the same bytes and
# the sign-off's record of its inputs stays valid across a repeated stream.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
design.write(os.environ["GDS_FILE"], save)
print("wrote %s: top %s, %d cells" % (os.environ["GDS_FILE"], top.name, design.cells()))
