"""Shared parts of the own tests of scripts/deck_drc (deck_latchup.py, deck_tiled.py): writing a small layout of
boxes, and running one copy of the deck on it."""
import os
import subprocess
import sys
from importlib.machinery import SourceFileLoader

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DECK_DRC = SourceFileLoader("deck_drc", os.path.join(ROOT, "scripts", "deck_drc")).load_module()


def write(path, cell, shapes):
    """A GDS whose top cell holds each ((layer, datatype), (x1, y1, x2, y2)) box, in um."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(cell)
    for (layer, datatype), box in shapes:
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    layout.write(path)


def run(test, deck, gds, report):
    """Runs a copy of the deck on a layout; a failed run fails the test."""
    log = report.replace(".lyrdb", ".log")
    with open(log, "w") as handle:
        status = subprocess.call(["klayout", "-b", "-zz", "-rd", "in_gds=" + gds, "-rd", "report_file=" + report,
                                  "-r", deck], stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.isfile(report):
        print("%s: FAIL klayout ended with status %d on %s (%s)" % (test, status, gds, log))
        sys.exit(1)
