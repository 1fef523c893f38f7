import os
import re
import sys

import klayout.db as db

design = os.environ["DESIGN"]
platform = os.environ["PLATFORM_DIR"]
vt_tags = [{"LVT": "L", "RVT": "R", "SLVT": "SL"}[vt] for vt in os.environ["VT_LIST"].split()]
macros = os.environ["MACROS"].split()
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])
def_file, gds_file = sys.argv[1:3]

# TECHNOLOGY
# The LEFs are named by absolute path, because the platform's .lyt counts its own from the DEF's folder
# and a DEF elsewhere would lose its vias with a warning only
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + [f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in vt_tags]
    + [f"{platform}/lef/{macro}.lef" for macro in macros]
)
options.lefdef_config.read_lef_with_def = False

# DEF
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for tag in vt_tags:
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{tag}_220121a.gds")

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

# The register file ships no layout, so it stays an empty cell that sign-off reads as a black box
errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"empty cell {cell.name} kept as a black box")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed in {design}")
        errors += 1
if errors:
    sys.exit(1)

# The flow writes to a temporary name first, so the format is given rather than taken from the suffix
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
stream.write(gds_file, save_options)
print(f"{gds_file}: {sum(1 for _ in stream.each_cell())} cells")
