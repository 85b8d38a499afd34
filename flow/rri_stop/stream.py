import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF_FILE"]
gds_out = os.environ["GDS_FILE"]
empty_allowed = re.compile(os.environ.get("EMPTY_CELLS", "^$"))

# LAYER MAP AND LEF
# The platform's technology file maps every LEF/DEF layer to its GDS layer and
# datatype, and the reader takes it from there.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = os.environ["LEF_FILES"].split()
config.read_lef_with_def = False

# CELL LAYOUTS
# Standard cells come from the platform's GDS. The register-file macro has no
# drawn layout: its cell is kept empty, and sign-off treats it as a black box.
cell_layouts = []
for gds in os.environ["CELL_GDS"].split():
    layout = pya.Layout()
    layout.read(gds)
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()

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
design.write(gds_out, save)
print("wrote %s: top %s, %d cells" % (gds_out, top.name, design.cells()))
