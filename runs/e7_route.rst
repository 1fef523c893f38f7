Detailed route with the layout-rule fixes, and its sign-off run
===============================================================

Run ``e7_route`` takes the flow of 69ac845 through detailed routing, finishing, GDS and the whole
``signoff run``. It carries the fixes for the layout-rule and slew misses of ``e6_route``: the clock
trunk at double spacing and default width, the M5 to M8 power vias held to eight rows of cuts, and
``scan_en`` repaired with the case analysis freed after the tree and after global route. The RTL and
the clock tree are those of ``e6_route``. Synthesis to global route ran in the session before, and
their stamps match the committed scripts.

Stages
------

===================== ========= =========== ========= ========== ========== ===========================
stage                 setup ps  TNS ps      hold ps   cells      overflow   note
===================== ========= =========== ========= ========== ========== ===========================
place                 +8.6      0           -8.3      82,634                drop estimate 1.35% VDD,
                                                                            1.47% VSS
cts                   +3.0      0           -69.8     88,503
route_global          -15.7     -71.5       -62.0     91,018     1 gcell    with -allow_congestion
route                                                 91,018                0 markers, 1 h 22 min
final, extracted      -63.6     -2,961.8    -44.1     91,018
===================== ========= =========== ========= ========== ========== ===========================

The detailed route ran its 24 iterations on 12 threads and left no marker. Its log was lost: another
OpenROAD session, started by mistake in the same build folder, truncated ``logs/route.log`` ten minutes
in, so the iteration counts are not recorded.

Sign-off
--------

``make signoff ROUTED_ECO=0 SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` at b4ba349 (the routed repair left
out, see below), in 33 minutes::

    SIGNOFF OPEN hasp_arb (not signed off): 26 passed; open: slack, clocks; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

============== ======================================= =================================================
check          e6_route                                e7_route
============== ======================================= =================================================
routing        147 Rect Only markers on trunk nets     pass
drc            M4.W.3 88, M5.W.3 14, M5.AUX.3 16,      pass, 258 rules, 66 of 330 windows
               M6.W.2 413, V7.M7.EN.1 96
electrical     0.59 ns slew on a ``scan_en`` branch    pass
slack, setup   -77.5 ps, 293 endpoints, -7.35 ns       -63.6 ps, 175 endpoints, -2.96 ns
slack, hold    -13.2 SS, -33.4 TT, -42.9 FF            -42.1 SS, -44.6 TT, -44.1 FF (9, 24, 92
                                                       endpoints)
clocks, slew   113 ps at TT, 233 pins                  117.7 ps at TT, 248 of 6,616 pins
clocks, port   70.7 ps, 22 of 1,109                    72.9 ps at SS, 24 of 1,109
IR drop        0.98%                                   1.13% VDD, 1.24% VSS
power          116.2 mW                                116.1 mW
============== ======================================= =================================================

All the layout-rule and router classes that the fixes aimed at are gone. The deck again judged 66 of
the die's 330 windows, which is how sign-off samples a die of this size, so the whole deck's verdict
on the full die is still to come. The kit's KLayout deck on the full GDS of ``e6_route``, run outside
sign-off at eight threads, had worked through a third of its rules after 85 minutes and was stopped.

The worst setup path is again the engine's accept step, from ``grant_decode[9]`` to
``grant_arbiter[13]``'s pointer. The worst hold path at every corner now runs from the issue register
to a scan input in ``u_counts`` (``issue_output[121]`` to ``refresh_valid[24]/SI``), launched on the
ungated tree and captured behind a copied gate. Clock slew and port skew stand as in ``e6_route``,
since the tree is the same. The worst paths of each mode are in ``runs/e7_route_paths.txt``.

The drop rose with the fewer cuts from M5 to M8, and its worst points are at the register files
(1.5 mW each), while the worst standard cell reads 0.64% (VDD) and 0.69% (VSS). Both exceed the
block's 1% share that doc/plan.rst derives. On the placement database, the flow's estimate (0.63 V,
slow corner) went from 1.35% and 1.47% with macro straps at 2.88 um to 0.93% and 1.06% at 1.44 um,
which doubles the stacks over each macro. Sign-off read 0.84 of the flow's estimate here, so the
change should give about 0.8% and 0.9%. It is in the flow for the next run.

The own checks on the final database: scan shift PASS (17 chains, 1,581,645 comparisons), x-check
PASS, probe bench PASS (12 runs), SLVT 0%, outline 1.500, pins PASS, ``clk`` 313 to 446 ps at SS
(133 ps spread with the macro pins) and 188 to 288 ps at FF, and idle power at 15.05% (5.169 of 34.349
mW at TT), FAIL against 15%.

Routed repair
-------------

The routed repair ran three times on this detailed route before it became two stages:

=== ================================================== ===================================================
run what happened                                      change
=== ================================================== ===================================================
1   signal 11 in buffer removal, first iteration of    setup repair without buffer removal
    setup repair (``estimateSlewsAfterBufferRemoval``)
2   RSZ-0074: rebuffering found an incremental global  setup repair without buffering
    route that reached one pin of a net
3   setup +20.4 ps (874 cells resized, 2 cloned, 17    the detailed route in a stage of its own
    pin swaps), hold +10.0 ps (77 buffers); 531 cells
    added, 833 resized, 502 moved, 3,917 nets without
    wires; then signal 11 in the router
4   ``make eco`` gave the same figures and counts;     none yet
    ``make eco-route`` crashed with signal 11 too,
    after at least 20 minutes of maze routing at
    18.5 GB
=== ================================================== ===================================================

Both corners were loaded and the parasitics were extracted from the routed wires (-63.6 ps and
-44.1 ps before repair, as at sign-off). The repair itself is therefore sound on this database. Its log
is written in blocks and ends where it read the guides. A fifth run, of the same stage under gdb, gave
the stack of the crash::

    Thread 1 "openroad.bin" received signal SIGSEGV, Segmentation fault.
    #0      drt::operator<<(std::basic_ostream<char> &, drt::frBlockObject const &)
    ...     (261,723 frames of the same)
    #261724 drt::FlexDRConnectivityChecker::check(int)
    #261725 drt::FlexDR::searchRepair(drt::FlexDR::SearchRepairArgs const &)
    #261726 drt::FlexDR::main()

The connectivity check after a search-and-repair iteration found something to report, and printing
the object recursed until the stack ran out. So some net is left open or broken after the router's
pass over the rerouted nets, and the tool dies while naming it. The next attempt is the route that
``signoff help closing`` gives for an ECO that the router cannot finish: every wire destroyed and the
guides kept, so that no net is left half routed.

Unchecked
---------

- The routed repair has no routed result, since the router crashed, so the slack after it is not known.
- DRC covers 66 of 330 windows.
- Power and drop use the register file's typical view and sign-off's stated 1.5 mW a macro
  (estimates).
