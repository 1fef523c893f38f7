"""Test of scripts/deck_drc's tiled copy of the deck's V1 section against the section as shipped (deep).

Writes a small layout of V1 cuts with their M1 and M2, in rows and columns 50 um long whose cuts stand closer than
the V1 spacing rules allow, so that the lines between 20 um tiles cut through some of their gaps.
Runs the V1 section both ways and fails unless each place (a connected area of markers) that one form marks for a
rule meets a marker of the same rule in the other, and the close cuts are marked. Counts may differ: a marker
astride a tile line may be cut in two or found twice when tiled, and flat runs cut some markers otherwise than deep.
Used by make deck-drc-test.

    $PYTHON_EXE tests/cases/deck_tiled.py OUT_DIR
"""
import os
import sys

import klayout.db as db
import klayout.rdb as rdb

from deck_case import DECK_DRC, run, write

M1, V1, M2 = (19, 0), (21, 0), (20, 0)


def via(shapes, x, y):
    """A V1 cut at x y (um, lower left), with M1 along x and M2 along y past it by 5 nm end caps."""
    shapes.append((V1, (x, y, x + 0.018, y + 0.018)))
    shapes.append((M1, (x - 0.005, y - 0.002, x + 0.023, y + 0.020)))
    shapes.append((M2, (x - 0.002, y - 0.005, x + 0.020, y + 0.023)))


def layout_shapes():
    shapes = []
    # Lone cuts at the corners of a 50 um square
    for x, y in ((0.0, 0.0), (50.0, 0.0), (0.0, 50.0), (50.0, 50.0)):
        via(shapes, x, y)
    # Rows and columns of cuts 10 nm apart, 50 um long. Four rows start 0, 9, 14 and 23 nm apart, so that any line
    # across them runs through the gap between two cuts in one row at least; so do four columns. Wherever the tiles
    # start, their lines then cut through some gaps between cuts.
    count = int(50.0 / 0.028)
    for row, offset in enumerate((0.0, 0.009, 0.014, 0.023)):
        for k in range(count):
            via(shapes, 1.0 + offset + 0.028 * k, 10.0 + row)
            via(shapes, 40.0 + row, 1.0 + offset + 0.028 * k)
    return shapes


def markers(deck, gds, report):
    """Each rule's count of markers and their merged area (edge pairs as their polygons), by rule."""
    run("DECK TILED TEST", deck, gds, report)
    DECK_DRC.counts(report)
    database = rdb.ReportDatabase("")
    database.load(report)
    regions = {}
    for item in database.each_item():
        rule = DECK_DRC.rule_name(database.category_by_id(item.category_id()).name())
        region = regions.setdefault(rule, db.Region())
        for value in item.each_value():
            if value.is_box():
                region.insert(db.DPolygon(value.box()).to_itype(0.001))
            elif value.is_polygon():
                region.insert(value.polygon().to_itype(0.001))
            elif value.is_edge_pair():
                region.insert(value.edge_pair().polygon(0.001).to_itype(0.001))
            else:
                print("DECK TILED TEST: FAIL a marker of %s is not a box, polygon or edge pair" % rule)
                sys.exit(1)
    return {rule: (region.count(), region.merged()) for rule, region in regions.items()}


def main():
    out = os.path.abspath(sys.argv[1])
    os.makedirs(out, exist_ok=True)
    gds = os.path.join(out, "vias.gds")
    write(gds, "tiled_case", layout_shapes())
    found = {}
    for form in ("deep", "tiled"):
        folder = os.path.join(out, form)
        os.makedirs(folder, exist_ok=True)
        saved = dict(DECK_DRC.TILED_SECTIONS)
        if form == "deep":
            DECK_DRC.TILED_SECTIONS.clear()
        decks = dict(DECK_DRC.split_deck(folder))
        DECK_DRC.TILED_SECTIONS.update(saved)
        found[form] = markers(decks["V1"], gds, os.path.join(folder, "V1.lyrdb"))
    # A marker astride a tile line is cut in two by the tiles, or found in both, and flat runs draw some markers
    # in other pieces than deep ones: the tiled copy may count other numbers of markers, but each place that one
    # form marks (a connected area of markers) must meet a marker of the other
    failures = 0
    empty = (0, db.Region())
    for rule in sorted(set(found["deep"]) | set(found["tiled"])):
        (deep_count, deep), (tiled_count, tiled) = found["deep"].get(rule, empty), found["tiled"].get(rule, empty)
        missed = deep.not_interacting(tiled).count()
        extra = tiled.not_interacting(deep).count()
        failures += bool(missed or extra)
        print("%s  %-14s deep %d markers at %d places, tiled %d at %d; %d places only deep, %d only tiled" % (
            "FAIL" if missed or extra else "PASS", rule, deep_count, deep.count(), tiled_count, tiled.count(), missed,
            extra))
    if not found["tiled"].get("V1.S.1", empty)[0]:
        print("FAIL  the rows of close cuts gave no V1.S.1 marker")
        failures += 1
    if failures:
        print("DECK TILED TEST: FAIL")
        sys.exit(1)
    print("DECK TILED TEST: PASS")


if __name__ == "__main__":
    main()
