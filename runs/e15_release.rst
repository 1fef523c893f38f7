Run e15_release: base and class-1 revision signed off; the metal-only ECO made clean
===================================================================================

Three runs on this session's machine (15 cores, 47 GB), each from an empty build folder in a fresh clone:

``e15_candidate``
    ``make signoff SIGNOFF_ARGS=--record`` at 55f16a5, started first so that its base databases could try the
    metal-only ECO while the release candidate ran. It was stopped once its base GDS was written (about 100
    minutes), before its sign-off, to free the cores; its stage databases serve the repeatability record
    (runs/e15_repeat.rst) and the ECO trials below.
``e15_release``
    ``make signoff SIGNOFF_ARGS=--record`` at a926eb6, which keeps each held net's own wire through the metal-only
    ECO. Base and class-1 revision: SIGNOFF PASS and every own check passing. Its metal-only revision ran the ECO
    as it stood at a926eb6, and its sign-off was killed by the kernel for want of memory after 13 checks had
    passed, while two whole-die decks ran beside it (below).
``e15_release`` continued
    the same clone and build folder moved to 5b7b1e9, which adds the check rounds to the ECO and changes nothing
    that the base or the class-1 revision reads; ``make metal-signoff SIGNOFF_ARGS=--record`` there redid only
    the metal-only stage (its stamp) and the revision's sign-off and own checks.

Verdicts
--------

::

    SIGNOFF PASS hasp_arb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hasp_arb_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hasp_arb_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record   (5b7b1e9)

``lock`` is not applicable in the clone, which has no locked limits beside it, and ``record`` wrote the figures
to runs/signoff.csv, which is committed with this record. Own checks of the base: x-check, scan shift (17 chains, 56 tied spare flops left
out), probe bench (12 runs), layout (0% SLVT of 89,935 cells, 49.4% of the core), clock (figures only), idle power
(10.8%, 3.266 of 30.239 mW at TT), floorplan and scan (47.7% after placement repair, 6,612 scan flops): all PASS.
Those of the class-1 revision: x-check, scan shift, layout, clock, idle power (10.8%): all PASS. Those of the
metal-only revision: x-check, scan shift, layout, clock, idle power (10.8%), the mask comparison and the count of
spares in use (6): all PASS.

Figures
-------

=====================================  ===================  ===================  ===================
Figure                                 ``hasp_arb``         ``hasp_arb_eco``     ``hasp_arb_metal``
=====================================  ===================  ===================  ===================
setup slack, func, SS                  +13.7 ps             +13.7 ps             +13.7 ps
hold slack, SS / TT / FF               +24.0 / +14.3 /      +24.0 / +14.3 /      +24.0 / +14.3 /
                                       +3.7 ps              +3.7 ps              +3.7 ps
placed cells                           89,935               90,100               89,935
cells added / moved / removed          n/a                  165 / 0 / 0          0 / 0 / 0
nets rerouted                          n/a                  430                  15
``clk`` insertion at SS, min to max    288.6 to 353.6 ps    (same tree)          (same tree)
port registers within the mean         35.1 ps              35.1 ps              35.1 ps
clock pin slew at TT                   33.0 ps              33.0 ps              33.0 ps
static drop, worst rail                0.92% (6.45 mV)      0.92% (6.45 mV)      0.92% (6.45 mV)
block power at TT (estimate)           112.4 mW             112.4 mW             112.4 mW
=====================================  ===================  ===================  ===================

Hold at FF (+3.7 ps) is the smallest margin of the base; it is within the sign-off bar, which is met at every
corner.

The metal-only ECO
------------------

At a926eb6 the ECO keeps every held net's wire (the detailed router destroys the wire of every net as it writes
back, special nets too, so each held net's wire is detached before routing and attached again after it). On
``e15_candidate``'s final database that left all 90,468 held wires equal, shape by shape, to the base's, and the
router reported 0 markers. Sign-off of that trial (``signoff run signoff/hasp_arb_metal.toml`` with its own
``--out``) passed 27 checks and failed ``routing`` and ``drc`` on six corner-to-corner spacing markers on M2 and
M3, each between a changed net and a held neighbour, such as net19500's V2 landing 18 nm across from net17815's
V3 landing with no overlap. The router does not judge corner spacing between its wires and special wiring, so it
saw none of them.

The commit after a926eb6 adds check rounds. After each routing round every net is a plain routed net again, and
the router's own checker (``drt::check_drc``) looks at the area of the change in a session of its own
(``eco/check_change.tcl``; in the routing session it judged the router's copy of the design, in which the held nets
were still special, and found nothing). Each changed net with a marker is routed again in a session of its own
(``eco/repair_round.tcl``; a second routing in one session kept the router's copy of the first and ignored new
obstructions) with every other net held, and the neighbour of each marker gets a box over the marker, grown by
40 nm, in its held copy only. Boxes of earlier rounds stay. On ``e15_candidate``'s final database:

* Attempt 1: six markers, then two, one and one over four rounds. The last sat at the fixed V1 access of
  ``spare_g35_nand2``'s pin B, beside net14765's V2 landing, which the router could not move
  (``-no_pin_access`` keeps the base's access points). The ECO names that spare, and make runs it again without it.
* Attempt 2, with ``spare_g35_nand2`` passed over (the second NAND2 is then ``spare_g23_nand2``, 32 um from the
  change): two, one and no markers on changed nets in three rounds; 9 nets changed and 6 new, on M1 (landings),
  V1, M2, V2 and M3 only; every held wire unchanged at each round.

The same two runs, in ``e15_release``'s folder at 5b7b1e9, gave the same choices and rounds, and the revision's
masks against the base's:

=====  ===============  ==================  ==============  ==============
Mask   Base shapes      Revision shapes     XOR polygons    XOR area um2
=====  ===============  ==================  ==============  ==============
M1     1,849,239        1,849,248           33              0.0059
V1     2,901,370        2,901,379           95              0.0308
M2     1,384,188        1,384,541           688             1.3802
V2     607,462          607,689             367             0.1189
M3     1,119,581        1,119,919           564             3.0291
=====  ===============  ==================  ==============  ==============

Every other mask, the front-end layers and V3 to V9 with M4 to M9, is unchanged. M1 changes only by the
enclosures of the new V1 landings on the spares' pins. The trial on ``e15_candidate``'s database was made by the
ECO just before a refactoring that moved its procedures into ``eco/held_route.tcl``; the refactored script at
5b7b1e9 gave a byte-identical ``metal_eco.odb`` there, and the trial's sign-off passed 29 checks (``lock``
included, in the project's checkout) and failed only ``record``, for want of the revision's row in
runs/signoff.csv.

What was not run
----------------

* The whole-die deck on the class-1 revision. The metal-only revision's deck, run alone after the base's at seven
  copies at a time, passed (258 rules, 16 with markers, 9,986 markers, none on a rule that neither reference shows;
  52.9 minutes). Two decks started side by side on the base and
  class-1 GDS, at four copies each, took the machine's memory with the metal-only sign-off beside them; the kernel
  stopped one deck copy and the sign-off, and the decks were stopped. The base's deck, started again alone, passed:

  ::

      rules in the deck: 258; rules with markers: 16; markers: 9983; on rules that neither reference shows: 0;
      klayout took 62.9 min for 29 of the 29 copies, 4 at a time
      DECK DRC: PASS
* ``signoff run --release`` on any revision of 1.1. The views of all three revisions were built and read back in
  the run's folder (``make views-check``, ``make class-eco-views``, ``make metal-views``: VIEWS CHECK PASS each),
  and the three LEF files are equal byte for byte.
* The release itself: the three revisions passed at two commits in one build folder, not from one ``make
  signoff`` at one commit. A fresh clone of 5b7b1e9 with an empty build folder started ``make signoff`` as the
  release candidate; it could not end within the session, and it was stopped in the pin access stage, its stage
  databases up to there equal byte for byte to this run's (runs/e15_repeat.rst).

Worst paths: runs/e15_release_paths.txt (base) and runs/e15_release_metal_paths.txt (metal-only revision, whose
worst paths are the base's). Layout: runs/e15_release_layout.png, and the spares over the cells alone in
runs/e15_release_spares.png.
