"""Writes two small layouts for scripts/deck_drc's own test: one with a legal M2 wire, and one with an
M2 wire 10 nm wide, under the kit's M2 width of 18 nm (M2.W.1). Used by make deck-drc-test.

    $PYTHON_EXE tests/cases/deck_narrow.py OUT_DIR
"""
import os
import sys

import klayout.db as db

M2 = (20, 0)


def write(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("deck_case")
    layer = layout.layer(*M2)
    for box in boxes:
        top.shapes(layer).insert(db.Box(*box))
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    # An M2 wire 18 nm wide on the 36 nm track, 2 um long
    write(os.path.join(out, "legal.gds"), [(0, 0, 2000, 18)])
    # The same wire 10 nm wide
    write(os.path.join(out, "narrow.gds"), [(0, 0, 2000, 10)])


if __name__ == "__main__":
    main()
