import sys

import klayout.db as db

# Two small layouts: the revision moves an M2 wire and adds an M5 box
folder = sys.argv[1]
for name, m5 in (("base", False), ("revised", True)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mask_case")
    m1 = layout.layer(19, 0)
    m2 = layout.layer(20, 0)
    top.shapes(m1).insert(db.Box(0, 0, 1000, 36))
    top.shapes(m2).insert(db.Box(0, 0 if name == "base" else 144, 36, 1000))
    if m5:
        top.shapes(layout.layer(50, 0)).insert(db.Box(0, 0, 48, 2000))
    layout.write(f"{folder}/{name}.gds")
