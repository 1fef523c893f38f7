Run e18_signoff: the base with the AHB slave mended for a clock stopped in core reset
=====================================================================================

Cause and fix
-------------

``clk`` may stop while ``rst_n`` is low, but the AHB slave waited on the ``clk`` domain in two places. A
``SNAPSHOT`` write in its handshake waited for an acknowledge that only ``clk`` could bring, so ``ahb_hreadyout``
stayed low for as long as ``clk`` stayed stopped, and an acknowledge left set by a stopped clock kept busy at 1, so
that every counter read after it was held, across an AHB reset too. 3243aff ends a waiting write with ERROR once the
slave sees the core in reset, lets the request fall, and leaves a held acknowledge out of busy while the core is in
reset. The bench's core_reset run now stops ``clk`` at 19 points across the handshake (91d2544); it fails on the
RTL before the mend with 95 messages and passes after it.

The changed netlist then placed badly (run e17, in runs/runs.csv as e17_place). The global placer's second timing-driven round, at 20% overflow, kept a
repair that swapped about 16,000 buffers, and the placer then doubled the wire length (legalized HPWL 1.12 against
0.53 million um) and missed setup by 339 ps at placement. The released RTL, placed on the same machine, had met
timing only because the placer saw that round diverge and fell back to a snapshot. 0121199 keeps only the first
timing-driven round, at 64% overflow, which placed the new netlist at -4.8 ps with 47.0% utilization. Two other
placements of the same netlist, with the rounds kept virtual and with no timing-driven placement, read -6.6 and
-7.2 ps (TNS -40.0 and -69.5 ps).

Both global routes now stop the flow on any overflow (3243aff), so that the flow itself holds the target.

How the run went
----------------

The run is a clone of the project with its build folder kept from stage to stage. Synthesis to placement ran at
3243aff with the placement change of 0121199 (the trial above), and the clone was moved from commit to commit as
the later stages needed fixes; each stage's stamp holds the hashes of its inputs, so a stage ran again only where
its inputs changed.

=========================  =========  ==========  =========  ========  ===============================================
Stage                      setup ps   TNS ps      hold ps    cells     note
=========================  =========  ==========  =========  ========  ===============================================
place                      -4.8       -10.9       -7.8       82,730    47.0% in the floorplan check
cts                        +1.1       0           -15.5      86,316
route_global               -10.0      -96.0       +7.1       87,383    no overflow
route                                                                  0 markers
eco, round 1               -3.6       -9.3        +8.8                 271 added, 103 resized, 109 moved; every
                                                                       net routed again (before: -23.7 ps)
eco, round 2 (9a6384c)     +3.1       0           +8.6                 25 added, 81 resized, 38 moved
eco, round 2 (5f06bdd)     +5.3       0           +9.5                 34 added, 80 resized, 34 moved, 0 markers
final (28d44b5)            +5.3       0           +9.5       87,688    0 markers
=========================  =========  ==========  =========  ========  ===============================================

The figures are the flow's, on its own extraction (rcx) from eco on. The faults met on the way:

* 0121199: sign-off measured setup at -3.6 ps at SS (3 of 15,761 endpoints, TNS -9.3 ps, matching engine to
  issue registers). The first routed ECO repairs with a 20 ps margin and then routes every net again, which took
  24 ps from the repaired paths. 9a6384c adds a second round on the extraction of that route.
* 9a6384c: a second round that routed only its changed nets stopped the router with a segmentation fault in its
  guide query, so it routes every net again like the first. Sign-off then passed setup and hold but found three
  pins at 320.4 ps of slew against 320 ps. 5f06bdd sets a 304 ps limit for the second round's repair.
* 5f06bdd: the access stage's first round left one M1 spacing marker on a listed pin's own net beside its
  blockage, and stopped. 28d44b5 sends such a cell to the stage's second round, which moved it by one site and
  left no marker.
* 28d44b5: sign-off passed setup and hold, but three pins of net8031 (a BUFx5 driving 35 loads) read 321.6 to
  322.1 ps of slew at SS against 320 ps, and the flow's own extraction shows the same three. The second round had
  repaired slew before its sizing and hold buffers, not after. 14d898c repairs slew again after them in each
  round and sets the second round's limit to 288 ps.

Verdict of 28d44b5's base
-------------------------

``make signoff SIGNOFF_ARGS=--record`` on the base of 28d44b5 (the clone has no locked limits beside it, so
``lock`` is not applicable there):

::

    SIGNOFF FAIL hasp_arb (not signed off): 25 passed; failed: electrical; open: goals; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults, record
    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 3 pins over; worst _106460_/A 0.3221 ns (at most 0.32), _106640_/A1 0.3218 ns
    OPEN  goals        3 of 4 items passed
        cell_power_mw 19.04 (at most 17.4), on the pending list

Every other check passed, among them bench, gatesim, equiv, crossings, coverage, mutants, lvs, drc, routing,
ir and clocks.

=====================================  ====================  ====================
Figure                                 ``e16_release`` (1.1)  ``e18_signoff``
=====================================  ====================  ====================
setup slack, func, SS                  +13.7 ps              +5.3 ps
hold slack, SS / TT / FF               +24.0 / +14.3 /       +18.0 / +14.3 /
                                       +3.7 ps               +7.8 ps
cell area                              10,562.6 um2          10,379 um2
wire length                            618,869 um            604,330 um
``clk`` port registers within mean     35.1 ps               30.8 ps
clock pin slew at TT                   33.0 ps               36.5 ps
static drop, worst rail                0.92%                 0.95% (VDD, 6.63 mV)
block power at TT (estimate)           112.4 mW              116.9 mW
cell power, sustained window           19.32 mW              19.04 mW
=====================================  ====================  ====================

Power and the paths through the register files rest on their typical-only view and are estimates.

Not done in this run
--------------------

* The metal-only revision was not made on the new base, so its script has not yet been seen to apply to it.
  Its sources, bench and wrong designs pass on 3243aff and later (lock, design and bench; 9 wrong designs
  caught).
* The class-1 revision was made on 28d44b5's base (``make class-eco-signoff``, at low priority beside the next
  run): the script added 167 cells at 76 patch points in 16 banks and moved, removed or resized none, and
  sign-off gave ``SIGNOFF FAIL hasp_arb_eco: 27 passed; failed: electrical; open: goals``. The only failure is
  the base's three slew pins. Frozen, equiv, bench, lvs and slack passed, and the revision's cell power reads
  19.06 mW. Its own checks were not run.
* No whole-die deck ran on the new layout, and no views were built.
* Run ``e19_signoff``, a copy of this run's folder at 14d898c redone from the first routed ECO on, had reached
  the pin-access stage when this record was written. Its first round matched this run's, its second round
  repaired 20 nets to 288 ps of slew and 2 more after its sizing, and the flow's extraction after its route
  read setup +7.1 ps and hold +9.5 ps with 0 markers. Its first attempt at that route was killed by the
  kernel for want of memory, with this run's class-1 route and sign-off beside it, and was started again.
* ``make grt-overflow-test`` has not been seen to fail (signoff/pending): its incremental route after repair
  was still collecting congested nets when stopped, after 57 minutes at nine tenths of the tracks withheld and
  25 at six tenths. The first global route of each run ended with overflow (M2 at 355%).

CI
--

``.ci/run`` on a fresh clone of 0121199 with an empty HOME passed its 14 steps in 1,260 s.

Layout
------

runs/e18_signoff_layout.png is the final database of 28d44b5's base with its signal and clock wires, drawn by
``make picture PICTURE_ODB=build/flow/final.odb PICTURE_WIRES=1``.
