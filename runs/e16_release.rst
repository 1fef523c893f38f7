Run e16_release: release 1.1 of the three revisions from one make signoff at dfbb882
=====================================================================================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of dfbb882 with an empty build folder, on this session's
machine (15 cores, 47 GB), started at 00:59 and ended at 04:27 (207 minutes). It built the base, signed it
off with its own checks, made the class-1 ECO from the base's final database and signed that off with its own
checks, then made the metal-only ECO from the same base database and signed that off with its own checks. In the
same folder and on the same databases, after each revision's sign-off:

* ``signoff run signoff/NAME.toml --release -j 6 --out <own folder>`` for each of the three revisions;
* the views of each revision (``make views-check VIEWS_PREREQUISITES=``, ``make class-eco-views``,
  ``make metal-views``), built and read back;
* ``scripts/deck_drc`` on the class-1 revision's GDS, three copies at a time beside the run;
* ``scripts/mask_diff`` of each revision's GDS against the same revision's GDS of run ``e15_release``, to carry the
  whole-die decks of that run over to this one where the masks are equal.

Verdicts
--------

::

    SIGNOFF PASS hasp_arb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hasp_arb_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hasp_arb_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no locked limits beside it (``signoff run --only lock`` in the
project's checkout compares them: PASS for each of the three, 2 of 2 items). ``record`` wrote the figures to
runs/signoff.csv, committed with this record. The release runs, on the same databases with the figures recorded:

::

    SIGNOFF PASS hasp_arb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hasp_arb_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS hasp_arb_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Own checks, as printed by the run:

* Base: x-check, scan shift (17 chains of 55 to 410 flops, 56 tied spare flops left out), probe bench (12 runs),
  layout (0% SLVT of 89,935 cells), clock (figures only), idle power (0.108: 3.266 of 30.239 mW at TT), floorplan
  and scan (10 checks): all PASS.
* Class-1 revision: x-check, scan shift, layout, clock, idle power (0.108: 3.269 of 30.258 mW): all PASS.
* Metal-only revision: x-check, scan shift, layout (0% SLVT of 89,935 cells), clock, idle power (0.108: 3.266 of
  30.239 mW), the mask comparison (M1, V1, M2, V2 and M3 changed, every change within them) and the count of
  spares in use (6): all PASS.
* Views: VIEWS CHECK PASS for each of the three revisions, and their three LEF files are equal byte for byte.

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
nets routed again (sign-off count)     n/a                  431                  15
cell area                              10,562.6 um2         10,581.8 um2         10,562.6 um2
wire length                            618,869 um           620,608 um           619,073 um
``clk`` insertion at SS, min to max    288.6 to 353.6 ps    (same tree)          (same tree)
port registers within the mean         35.1 ps              35.1 ps              35.1 ps
clock pin slew at TT                   33.0 ps              33.0 ps              33.0 ps
static drop, worst rail                0.92% (6.45 mV)      0.92% (6.45 mV)      0.92% (6.45 mV)
block power at TT (estimate)           112.4 mW             112.4 mW             112.4 mW
=====================================  ===================  ===================  ===================

Spares: 56 groups of 15 cells, 840 cells, 103.7 um2. The metal-only revision uses 6 of them (the ECO's second
attempt, with ``spare_g35_nand2`` passed over as in ``e15_release``) and changes the masks M1, V1, M2, V2 and M3
only. Power and the paths through the register files rest on their typical-only view and are estimates.

Whole-die deck
--------------

The deck takes about an hour a layout at seven copies and up to 30 GB, so it ran beside this run at three copies,
and only where this run's masks differ from a layout whose deck had passed:

* Base: this run's GDS against ``e15_release``'s base GDS, ``scripts/mask_diff``: no mask changed. The stage
  databases were equal byte for byte from synthesis to the final database (its sha256 begins f9e0565041144edb, as
  in ``e15_release``). That run's deck, DECK DRC PASS (258 rules, 16 with markers, 9,983 markers, none on a rule
  that neither reference shows), stands for this GDS.
* Metal-only revision: against ``e15_release``'s metal-only GDS, no mask changed, and the final DEF is equal line for
  line. The final database differs byte for byte in something that the DEF and the GDS do not carry; that was not
  traced. ``e15_release``'s metal-only deck, DECK DRC PASS (258 rules, 16 with markers, 9,986 markers), stands.
* Class-1 revision: against ``e15_release``'s class-1 GDS, 18 masks changed (GCut, Active, LIG, LISD, V0, M1 to
  M6 with V1 to V5, SDT and LVT; the next section says why), so the deck ran on this run's
  GDS: DECK DRC PASS, all 258 rules ran, 16 with markers, 10,015 markers, none on a rule that neither reference shows (82.4 minutes at three copies). The class-1 GDS of ``e15_release``, whose deck had not run, also passed
  it (DECK DRC PASS, 258 rules, 16 with markers, 10,025 markers, none on a rule that neither reference shows; 71.2
  minutes at three copies).

The class-1 revision is not repeatable at dfbb882
-------------------------------------------------

Two clean runs, ``e15_release`` at a926eb6 and this one at dfbb882, read the same class-1 inputs (same base final
database, same revision netlist and reference) and gave two class-1 databases. The ECO script sorted net handles,
whose text follows the addresses that a run is given, and its patch search keeps the first of the cheapest sets
that it meets. In bank 15 the two runs patched the operand on different nets of equal cost (``_003945_`` with one
load in ``e15_release``, ``net13127`` with 35 in this run); every other patch point was the same. Both layouts are
signed off by their own runs.

Commit 7f8bfc5, after this run, takes those nets in the order of their names. Three runs of the changed script on
this run's base final database, with address-space randomization on, gave byte-identical databases (sha256 begins
04f504df7c1bee8e; 165 cells added, 380 nets routed again, 76 patch points, the patches of ``e15_release``).
Run ``e16_class_fixed``: a copy of this run's folder, moved to 7f8bfc5 so that only the class-1 stages were
redone from the same base final database, ran ``make class-eco-signoff`` (38 minutes). Its ECO database was the
fourth byte-identical one. It gave SIGNOFF PASS for ``hasp_arb_eco`` (29 checks: ``record`` held the figures to
this run's rows, within their bounds; ``lock`` not applicable in the copy), setup +13.7 ps at SS, hold +24.0,
+14.3 and +3.7 ps at SS, TT and FF, 165 cells added and none moved, removed or resized, 437 nets routed again by
sign-off's count; x-check, scan shift, layout, clock and idle power (0.108: 3.269 of 30.257 mW) passed. The
whole-die deck on its GDS, run alone at seven copies afterwards, passed (DECK DRC PASS, all 258 rules ran, 16 with
markers, 10,035 markers, none on a rule that neither reference shows; 54.3 minutes). A clean rebuild of 7f8bfc5 is expected to
give this layout, since its base is the same, its ECO database was the same in four runs, and the later stages are
the flow's, which gave the same databases in every clean run; no clean run of 7f8bfc5 was made. Release 1.1 stays at
dfbb882 with this run's class-1 layout.

One more place sorts handles: the base flow's second pin-access round (flow/access.tcl) routes a moved cell's nets
again in the order of their handles. Three clean runs gave the same base database, so the handles sorted the same
way in each, but the order is not pinned by name. It was left unchanged, since a change would alter the
base of the release.

What was not run
----------------

* The whole-die deck on this run's base and metal-only GDS: they have no mask difference from ``e15_release``'s,
  whose decks passed (above).
* ``--seed`` draws of other deck windows and mutants.
* A clean run of 7f8bfc5 from an empty build folder.

``.ci/run`` on a fresh clone of 7f8bfc5 with an empty HOME passed its 14 steps in 1,025 s, beside the runs above.

Worst paths: runs/e16_release_paths.txt (base), runs/e16_release_eco_paths.txt (class-1 revision) and
runs/e16_release_metal_paths.txt (metal-only revision, whose worst shift-mode setup path differs from the base's and
the rest are the base's). The base's and the metal-only revision's excerpts are equal, line for line after their
first, to those of ``e15_release``. Layout: the base final database is the one of ``e15_release``, so its pictures
(runs/e15_release_layout.png, runs/e15_release_spares.png with the spares marked) stand for this run.
