"""Test of scripts/deck_drc's form of ACTIVE.LUP.1, the kit's latch-up rule (a device's active area more than
30 um from every substrate or well tap).

Writes two small layouts and runs the deck's two lines of the rule on each, once as shipped and once as
scripts/deck_drc runs them (the 30 um sizing in two steps), with KLayout in flat mode:

* far.gds: an NMOS row of ten devices beside a substrate tap and a PMOS row beside a well tap, and one NMOS and one
  PMOS device 95 um away from every tap of their kind. Both lines must mark the far devices: 2 markers.
* near.gds: the same with a tap beside each far device: no marker.

Fails unless both forms give those counts. Used by make deck-drc-test.

    $PYTHON_EXE tests/cases/deck_latchup.py OUT_DIR
"""
import os
import sys

from deck_case import DECK_DRC, run, write

NWELL, GATE, ACTIVE, NSELECT, PSELECT = (1, 0), (7, 0), (11, 0), (12, 0), (13, 0)


def device(shapes, x, y, select):
    """An active strip crossed by a gate, in its select layer (coordinates in um)."""
    shapes.append((ACTIVE, (x, y, x + 0.2, y + 0.108)))
    shapes.append((GATE, (x + 0.09, y - 0.05, x + 0.11, y + 0.158)))
    shapes.append((select, (x - 0.1, y - 0.1, x + 0.3, y + 0.208)))


def tap(shapes, x, y, select):
    """An active strip without gate in its select layer."""
    shapes.append((ACTIVE, (x, y, x + 0.2, y + 0.108)))
    shapes.append((select, (x - 0.1, y - 0.1, x + 0.3, y + 0.208)))


def layout_shapes(near):
    shapes = []
    # NMOS row at y = 0 in the substrate, its tap 15 um away
    for k in range(10):
        device(shapes, 0.5 * k, 0.0, NSELECT)
    tap(shapes, 20.0, 0.0, PSELECT)
    # PMOS row at y = 2 in a well, its well tap in the same well
    shapes.append((NWELL, (-1.0, 1.5, 25.0, 2.7)))
    for k in range(10):
        device(shapes, 0.5 * k, 2.0, PSELECT)
    tap(shapes, 20.0, 2.0, NSELECT)
    # One device of each kind 95 um further on, the PMOS in a well of its own
    device(shapes, 100.0, 0.0, NSELECT)
    shapes.append((NWELL, (95.0, 1.5, 105.0, 2.7)))
    device(shapes, 100.0, 2.0, PSELECT)
    if near:
        tap(shapes, 110.0, 0.0, PSELECT)
        tap(shapes, 102.0, 2.0, NSELECT)
    return shapes


def markers(deck, gds, report):
    run("DECK LATCHUP TEST", deck, gds, report)
    return DECK_DRC.counts(report).get(DECK_DRC.LATCHUP_RULE)


def main():
    out = os.path.abspath(sys.argv[1])
    os.makedirs(out, exist_ok=True)
    cases = {"far": 2, "near": 0}
    for case in cases:
        write(os.path.join(out, case + ".gds"), "latchup_case", layout_shapes(case == "near"))
    failures = 0
    for form, verbatim in (("shipped", True), ("stepped", False)):
        folder = os.path.join(out, form)
        os.makedirs(folder, exist_ok=True)
        decks = dict(DECK_DRC.split_deck(folder, verbatim))
        deck = decks[DECK_DRC.LATCHUP_RULE]
        for case, expected in cases.items():
            found = markers(deck, os.path.join(out, case + ".gds"), os.path.join(folder, case + ".lyrdb"))
            verdict = "PASS" if found == expected else "FAIL"
            failures += verdict == "FAIL"
            print("%s  %-8s %-5s %s markers of %s, %d expected" % (verdict, form, case, found, DECK_DRC.LATCHUP_RULE,
                                                                   expected))
    if failures:
        print("DECK LATCHUP TEST: FAIL")
        sys.exit(1)
    print("DECK LATCHUP TEST: PASS")


if __name__ == "__main__":
    main()
