# GDS merge of the routed design

import re
import sys

import klayout.db as db

# KLayout hands each -rd value in as a global
def_file = globals()["def"]
out_file = globals()["gds"]
lef_files = globals()["lefs"].split()
cell_files = globals()["cells"].split()

# Read the DEF with the kit's LEFs, taking each cell's and macro's layout from its GDS
technology = db.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = globals()["map"]
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = cell_files
options.lefdef_config = config
print(f"merge: reading {def_file} with {len(lef_files)} LEF and {len(cell_files)} GDS files", flush=True)
layout = db.Layout()
layout.read(def_file, options)

# Stop at a placed cell without a layout; the SRAMs' empty bit-cell frames are expected
empty_allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
top = layout.top_cell()
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_") and not empty_allowed.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    print(f"merge: {len(empty)} placed cells have no layout, such as {', '.join(sorted(empty)[:5])}", flush=True)
    sys.exit(1)

layout.write(out_file)
print(f"merge: wrote {out_file}, top cell {top.name}, {layout.cells()} cells", flush=True)
