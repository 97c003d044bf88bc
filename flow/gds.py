# GDS merge

import re
import sys

import pya

lef_dir = platform + "/lef"
gds_dir = platform + "/gds"

# Load the platform's technology in place
# Its LEF paths count from the DEF's folder, so the LEF files are named here
# in full to keep the vias.
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [
    lef_dir + "/asap7_tech_1x_201209.lef",
    lef_dir + "/asap7sc7p5t_28_SL_1x_220121a.lef",
    lef_dir + "/asap7sc7p5t_28_L_1x_220121a.lef",
    lef_dir + "/asap7sc7p5t_28_R_1x_220121a.lef",
    lef_dir + "/fakeregfile_128x64.lef",
]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options.lefdef_config = config

# Read the routed design
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file} as {top.name}, {layout.cells()} cells")

# Fill each cell from the kit's GDS
cell_libraries = [gds_dir + f"/asap7sc7p5t_28_{flavour}_220121a.gds" for flavour in ("SL", "L", "R")]
filled = set()
for path in cell_libraries:
    library = pya.Layout()
    library.read(path)
    count = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name in filled:
            continue
        if not library.has_cell(cell.name):
            continue
        cell.copy_tree(library.cell(cell.name))
        filled.add(cell.name)
        count += 1
    print(f"gds: {count} cells from {path}")

# Stop on an empty cell that is not allowed to be empty
allowed = re.compile(allow_empty)
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and cell.child_cells() == 0 and not allowed.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    print(f"gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)
kept = sorted(layout.cell(index).name for index in top.called_cells()
              if allowed.fullmatch(layout.cell(index).name))
print(f"gds: left empty by rule: {' '.join(kept) if kept else 'none'}")

# Write without timestamps, so that a rebuild gives the same file
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: wrote {gds_file}")
