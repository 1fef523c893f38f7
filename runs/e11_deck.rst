The kit's deck over the whole die of both revisions
====================================================

Run ``e11_deck`` is ``scripts/deck_drc`` on the final GDS of each revision from run ``e10_release``
(commit cd76641, ``build/flow/final.gds`` and ``build/eco/final.gds`` of that run's build folder), with
the flow's stock gcd (``make deck-stock``) and sign-off's sample of the same layout
(``drc/violations.txt`` of that run's ``hasp_arb`` and ``hasp_arb_eco`` sign-off) as the two
references. The layouts are unchanged since ``e10_release``; only the check is new. Sign-off's own
``drc``, which judges the kit's deck on 66 of the die's 330 windows of 10 um, passed for both in that
run and was not run again.

The deck's verdict on the whole die, the same for both revisions::

    DECK DRC: FAIL 1 rules with markers that neither reference shows

Every one of the deck's 258 rules ran on the whole of each die. 17 rules have markers; 16 of them are
broken by the stock block or have markers in sign-off's sample; the one left, M1.S.4-5, has three
markers, in the same three places on both revisions (below). runs/runs.csv gives each revision a row
``deck_drc`` whose ``drc`` column counts those markers, the ones on rules that neither reference shows.

How the deck was run
--------------------

The deck as shipped runs deep (hierarchical), mostly on one core. On this die three of its steps do
not end in hours, which is why ``e10_release`` had no verdict:

======================= ======================================================================
step                    what was tried on the base's GDS (each run stopped by hand)
======================= ======================================================================
ACTIVE.LUP.1, the       deep (``e10_release``): over 100 minutes in one not_interacting step;
latch-up rule           flat, as shipped: 115 minutes in the same step, not ended
V1.M1.EN.1, V1          deep: 99 minutes in its first ``m1.enclosing(v1, ...)`` step, not ended;
enclosure by M1         flat: 55 minutes in the same step, not ended
======================= ======================================================================

``scripts/deck_drc`` (commits 84f7f0b, fda2b39 and ad33f8b) now cuts the deck into one copy per rule
section, each with the deck's header and its closing grid rules, every rule line in exactly one copy,
and runs seven copies at a time, the longest first. Two changes make the whole deck end:

- ACTIVE.LUP.1 sizes the devices' active area by 30 um, which in one step merges 190,000 overlapping
  60 um squares. Its two lines run in a flat copy of their own with ``sized(30.um)`` written as
  ``sized(1.um).sized(29.um)``. KLayout's default sizing keeps a rectilinear region's right-angle
  corners square, so it is the Minkowski sum with a square, and two steps give the region of one; after
  the first step each row's devices are one shape. It took 3.2 minutes; the whole of each die's
  nselect and pselect devices merged into one shape each, which meets a tap, so the rule has no
  marker. ``make deck-drc-test`` runs both forms on a case with a device 95 um from every tap of its
  kind and on the same case with taps beside it: 2 and 0 markers in both forms. With a single
  ``sized(1.um)`` in place of the two steps that test fails.
- The V1 section runs flat in 20 um tiles with the deck's 1 um border, on its eight threads: 23
  minutes. A marker astride a tile line can be cut in two or found in both tiles, so counts in this
  section may run a little high. ``make deck-drc-test`` runs the section tiled and deep on rows of V1
  cuts 10 nm apart, laid so that tile lines cross gaps between cuts wherever the tiles start, and
  needs every place (connected area of markers) that one marks for a rule to meet a marker of the
  other: on it, V1.S.1 gave 14,302 markers deep and 14,308 tiled, at the same 14,256 places; V1.S.2
  gave 92 deep and 81 tiled at the same 79 places, and a flat run untiled gives 81 as well, so that
  difference is flat against deep, not the tiles. A copy that drops the V1.S.2 line fails the test.
  The deep V1 section never ended on the die, so its markers there rest on the tiled run alone.

A copy's report is kept while the copy's text and the GDS are unchanged (a stamp holds both hashes).
The first base run (84f7f0b's script) ended every copy but V1, which was stopped at 99 minutes. The
first revision run was stopped for memory before any copy ended; a second, three copies at a time, ended
nine copies before it was stopped for fda2b39's script. The reports of those 28 and 9
copies were then stamped by a one-off command after checking that each copy's text equals the new
script's copy byte for byte and that klayout had ended with status 0; the runs of fda2b39's script
took them and ran the rest.

======================== ============================================================
copy                     minutes on the base (revision)
======================== ============================================================
V0                       74.5 (73.8)
GCUT                     51.3 (50.3)
LIG                      48.7 (46.8)
M1                       24.9 (27.9)
V1, tiled                23.1 (23.3)
GATE                     18.1 (17.1)
M3, M2, V2               12.6, 10.6, 7.0 (10.5, 9.8, 7.2)
the other 22             1.8 to 5.8 each
======================== ============================================================

Seven copies at a time peaked at about 30 GB: V0 and V1 each reached 7 to 9 GB. A second run of
four copies beside them brought the machine to 40 of its 47 GB and was stopped.

Markers
-------

Base, ``hasp_arb`` (the revision's counts in brackets where they differ)::

    rule                      markers    stock   sample  verdict
    GATE.ACTIVE.S.4                 4        0       44  in sign-off's sample, counted there as stock
    LIG.LISD.S.7                    4        0        4  in sign-off's sample, counted there as stock
    LIG.S.4-5                       1        2     1451  broken by the stock block
    LIG.SDT.S.8                     1        0        2  in sign-off's sample, counted there as stock
    M1.S.2                       1524 (1525) 9     1848  broken by the stock block
    M1.S.4-5                        3        0        0  FAIL
    M1.S.6                        601 (606)  0  139 (140) in sign-off's sample, counted there as stock
    M4.S.3                         60        0       15  in sign-off's sample, counted there as stock
    M4.S.4                         34        0        7  in sign-off's sample, counted there as stock
    M4.S.5                       5010 (5048) 0 1565 (1573) in sign-off's sample, counted there as stock
    M5.S.5                        804 (808)  0      230  in sign-off's sample, counted there as stock
    V0.S.1                          7        0       42  in sign-off's sample, counted there as stock
    V1.S.4                       1455 (1457) 3  339 (341) broken by the stock block
    V2.M3.AUX.2                     1        1     4059  broken by the stock block
    V4.M5.AUX.2                     2        2     8531  broken by the stock block
    V5.M6.AUX.2                    14        2     6270  broken by the stock block
    V7.M8.AUX.2                    27        0     3111  in sign-off's sample, counted there as stock

    rules in the deck: 258; rules with markers: 17; markers: 9552 (9602)

The deck names its M1.S.2 output ``'  '``; ``scripts/deck_drc`` now takes the rule from the head of its
text, as sign-off's markers name it (it was first listed without a name). In deep copies a marker
inside a kit cell is reported once for the cell, not once for each placed instance: the 7 V0.S.1
markers lie in seven cells (five ICG flavours, DFFASRHQNx1 and TIEHIx1), where the six-part run of
``e10_release`` reported 13.

M1.S.4-5 (spacing between two M1 edges that are both at most 24 nm: 31 nm) has three markers, at
(58.06, 122.18), (134.31, 73.30) and (144.68, 77.08) um, the same on both revisions. Each lies in an
AO31x2 cell (_131394_ in RVT, _099256_ and _091787_ in LVT), on its pin A2: the router's V1 cut on the
pin's lower arm stands 9 nm past the arm's edge, and its M1 enclosure makes a stub 18 nm wide and 11 nm
high on the arm, whose corner lies 30 nm (17 nm across, 25 nm up) from the end of the pin's own upper
arm. The marker runs between the two corners
(``runs/e11_deck_m1s45.png``, drawn by ``scripts/marker_picture`` from the base's report; M1 blue,
M2 green, V1 red, the marker black). The design has 52 AO31x2 cells, so the router reached A2 this way
in 3 of them. The technology LEF gives the router no such rule. Sign-off's own ``drc`` counts M1.S.4-5
among the rules that stock blocks break (its help for ASAP7 names that list; the rule stands there
under the kit's cells, their abutment and the vias onto their pins), and its sample had no window
there. The project's check holds the rule to its two references only, so it fails.

Moving those three cuts means routing the three nets again (``_069444_``, ``_016927_`` and
``_030683_``) with another access to A2, and then a new GDS, the whole sign-off of the base, the
class-1 ECO and its sign-off, and both decks again. One trial was run on a scratch copy of the base's
final database, outside the flow and not committed: M1 and V1 obstructions 4 nm larger than each of
the three cuts, the three nets' wires destroyed inside an incremental global route, a detailed route
on 6 threads (23 minutes, peak 14.8 GB) and the obstructions removed, then the GDS streamed with
``flow/gds.py``. The router ended with 6 markers, all against the obstructions; for ``_016927_`` it
found no other access and shorted into them. The M1, V1, M2 and V0 sections on 4 um clips around the
three places, before and after: M1.S.4-5 is gone at ``_069444_`` and ``_030683_`` and stays at
``_016927_``; one V1.S.4 marker (a rule that the stock block breaks) is new near ``_069444_``; the
other differences lie on the clips' edges. So an obstruction serves two of the three pins, and the
third needs another remedy, such as moving or swapping its cell. The trial's database was not timed
or signed off.

Repeatability of the flow
-------------------------

``e10_release``'s record left open why its global route after the tree read 0.8 ps off
``e9_routed_repair``'s. The tree and global-route stages were run again from ``e10_release``'s placed
database, in another folder, with the flow of ad33f8b (the same flow files as cd76641) at its pinned
four threads. Their timing, clock and metrics reports equal those of ``e10_release`` byte for byte.
``e8_gated_tree_grid2`` (2ed0b10) read the same global-route figures as ``e10_release`` (-27.9 ps,
-670.3 ps), and so the 0.8 ps is ``e9_routed_repair``'s own. Its databases are gone, so what differed
in that run's inputs was not traced further.

CI
--

``.ci/run`` on a fresh clone of ad33f8b with an empty HOME: 10 passed, 0 failed, among them
``make deck-drc-test`` with its new latch-up and tiled-V1 cases in 217 s.

Unchecked
---------

- The three M1.S.4-5 markers are open (above).
- The V1 section's markers on the die come from the tiled run; the deep section never ended there, and
  on the test case flat and deep runs count some markers differently at the same places.
- ACTIVE.LUP.1 ran in its two-step form; the form as shipped never ended on the die. Its equality
  rests on the sizing argument above and on the test case, not on a run of both forms on the die.
- The stock reference is the flow's gcd alone, a far smaller block than this one; whether larger stock
  blocks break M1.S.4-5, M4.S.5 or M5.S.5 as often was not checked.

Follow-up
---------

Run ``e12_release`` (runs/e12_release.rst) routed the three nets again in a new flow stage, ``make
access``, with their V1 spots blocked, and the whole deck then passed on both revisions.
