Pin access stage, and sign-off of both revisions with the whole-die deck
========================================================================

Run ``e12_release`` takes the three M1.S.4-5 markers that the whole-die deck found in ``e11_deck`` to
their cause in the flow, and signs off both revisions again with the whole deck on each. It is
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 3bb7242, whose build folder held a copy
of ``e10_release``'s stage databases and stamps up to the routed ECO (``eco_route.odb``). Every stage
up to there has the same inputs at 3bb7242 as at cd76641 (their stamps, hashes of the inputs' content
and of the settings, were unchanged), and ``e11_deck`` showed the tree and global-route stages
repeating byte for byte at their pinned thread counts, so the flow ran from the new ``access`` stage
on: the pin access repair, finishing, the GDS, the whole sign-off of the base and its own checks, the
class-1 ECO from the new base and the whole sign-off of ``hasp_arb_eco`` and its own checks.

The cause
---------

The router reaches pin A2 of an AO31x2 cell through a V1 cut on the pin's lower arm at the spot
(0.342, 0.108) to (0.360, 0.126) um of the cell's own frame, on an M2 track 9 nm off the arm's middle.
The technology LEF allows it; the kit's deck does not, since the cut's M1 enclosure leaves a stub
30 nm from the end of the pin's upper arm (M1.S.4-5, ``runs/e11_deck_m1s45.png``). The three cells of
``e11_deck`` all stand on the same phase of the M1 and M3 tracks (their left edges 18 nm past a
multiple of the 36 nm pitch); the other AO31x2 cells of the die reach A2 elsewhere.

The fix: ``make access`` (``flow/access.tcl``)
----------------------------------------------

A stage between the routed ECO and finishing, run on both revisions. ``ACCESS_BLOCKED`` in
``flow/settings.mk`` lists spots that the deck forbids, as a master pattern, a pin and the cut's box
in the master's frame; it holds the one spot above, with its reason. The stage finds every net that
reaches a listed pin through a V1 cut on its spot (it reads each net's wire), blocks M1 and V1 over
the spot, 4 nm larger on each side, takes the net's wires off inside an incremental global route and
routes it again on ``DETAIL_ROUTE_THREADS`` (12). Where the router then shorts into the blockage or
keeps the cut, the cell moves along its row by the fewest odd number of sites that reach free room,
which puts its pins on the other track phase, and all its nets are routed again. A spacing marker
against a blockage goes with the blockage; any other marker, or a listed spot still in use, stops the
stage. With nothing matched the database passes through.

Before the stage, a scan of every net's V1 cuts on ``e10_release``'s final database found 98,886 cuts
that stand partly off their pin's M1, so an overhang alone does not mark the fault; the listed spot
does, and on ``e10_release``'s routed ECO database the stage found exactly the three pins of
``e11_deck``.

Attempts
~~~~~~~~

============ ================================================================================
commit       what the stage did
============ ================================================================================
ec89e4b      On ``e10_release``'s ``eco_route.odb``: round 1 blocked the three spots and routed
             the three nets again: 6 router markers, all spacing against the blockages. The
             stage took each net with a marker against a blockage as having no other access and
             mirrored all three cells in place in round 2, in the same session: 10 markers were
             left after 24 iterations and the stage stopped. Nine of them lay on the places of
             round 1's markers, at blockages that had been taken off, and the tenth was a cut
             short at one of them (below).
3bb7242      Only a short into a blockage sends a net to round 2. On the same database, round 1
             as before: 6 markers, all spacing against the blockages, which go with them; no
             listed pin reached through its spot. One round, 6 minutes 54 seconds of detailed
             route on 12 threads, peak 16.5 GB; the stage took 10 minutes. This is the layout of
             this run.
3bb7242      From an empty build folder (below), on that run's own ``eco_route.odb``: round 1 left
             ``_016927_`` in its blockage, round 2 moved ``_099256_`` by one site in the same
             session, and the router again reported 10 markers at round 1's blockages; the stage
             stopped.
d1032c0      Round 2 runs in a session of its own (below). In the run from an empty folder, round
             2 read round 1's database as Verilog (its name did not end in .odb) and stopped.
597ed38      Round 1's database is named ``access_round1.odb``.
============ ================================================================================

A second detailed route in one OpenROAD session keeps the blockages of the first, though they have
been taken off the database: in each of the three runs above that reached round 2, its markers lay at
round 1's blockages and named no blockage as their source. A scratch run of 3bb7242's stage with round 2
forced on ``_099256_`` (a copy of the script, not committed) gave the same. Since d1032c0, round 1 writes
its database and names the cells for round 2 in ``access_again.txt``, and ``make``'s ``access_stage``
then runs round 2 in a second session on that database, for both revisions.

Whether round 1 suffices at ``_016927_`` varies with the router's run: ``e11_deck``'s trial (6 threads,
from the final database) and the run from an empty folder left it in its blockage, while this run (12
threads) and a scratch run of the stage at 6 threads on the same ``eco_route.odb`` routed it clear.

The deck's M1 and V1 sections on 4 um clips around the three places of the new GDS: M1.S.4-5 is gone
at all three. The clips' other markers lie on their edges or are V1.S.4, which the stock block breaks.
``runs/e12_access_m1s45.png`` (``scripts/marker_picture``) draws the marker of ``e11_deck`` at
``_099256_`` (black outline) over the new GDS: the cut (red) now sits in the pin's inner corner, where
its enclosure meets the pin's vertical arm, and no stub stands near the end of the upper arm.

Stages of the base
------------------

====================== ========= ======== ========= ========== =====================================
stage                  setup ps  TNS ps   hold ps   cells      note
====================== ========= ======== ========= ========== =====================================
eco_route, extracted   +7.7      0        +6.0      89,056     ``e10_release``'s database
access                                              89,056     3 nets routed again, 0 markers left
final, extracted       +7.7      0        +6.0      89,056     0 router markers
====================== ========= ======== ========= ========== =====================================

The worst setup slack stayed at +7.7 ps and the worst hold at +6.0 ps. The detailed route of the three
nets also moved other wires a little: 706 setup endpoints lie within 100 ps of their bar at SS against
708 in ``e10_release``, and of the 30 worst paths that the final report lists, the 29 in both reports
moved by up to 1.3 ps either way.

Sign-off of the base
--------------------

::

    SIGNOFF PASS hasp_arb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lies outside the project's folder, where sign-off finds no lock to compare, so ``lock`` was
not applicable; ``record`` is not applicable under ``--record``, which wrote the figures to
runs/signoff.csv.

================ =========================================================================
check            e12_release (``e10_release`` where it differs)
================ =========================================================================
slack, setup     +7.7 ps at SS (``grant_decode[20]`` index register to ``grant_arbiter[31]``
                 pointer), TT +298.3, FF +378.6
slack, hold      +24.5 SS, +15.3 TT, +6.0 FF (bank 13's register-file address)
clocks, slew     32.4 ps at TT, none of 6,616 pins over 60
clocks, port     36.6 ps at SS, 28.7 TT, 24.1 FF, none of 1,108 port registers over 60
electrical       no pin over; worst slew 0.264 ns against 0.32
IR drop          0.921% worst rail (estimate)
power            112.4 mW (estimate)
drc              pass on 66 of 330 windows; 27,664 markers (27,657) in the 16 rules that stock
                 blocks break
routing          pass; wire length 617,961 um (617,976)
placed cells     89,056
================ =========================================================================

The worst path of each mode is in ``runs/e12_release_paths.txt``.

The own checks that ``make signoff`` runs after it all passed:

============== ===============================================================================
check          result
============== ===============================================================================
x-check        PASS, 1,589 grant messages
scan shift     PASS, 17 chains of 55 to 410 flops, 442 shifts, 1,581,645 comparisons
probe bench    PASS, 12 runs
layout         PASS, SLVT 0 of 89,056 cells (LVT 28.0%, RVT 72.0%), outline 1.500, 831 ports on
               their sides
clock          ``clk`` 290.7 to 357.8 ps at SS (67.1 ps spread with the macro pins), 173.4 to
               218.2 ps at FF; ``hclk`` 107.2 to 131.6 ps at SS
idle power     PASS, 10.6% (3.195 of 30.151 mW of standard-cell power at TT, estimate), limit 15%
floorplan      PASS, 10 checks on the flow's placement (47.4%, 17 chains, 16 macros facing
               their logic)
============== ===============================================================================

Sign-off of the revision
------------------------

The class-1 ECO script on the new base's final database added 165 cells and moved, removed and
resized none (380 nets routed again by the script; sign-off counts 437 rerouted). The revision's
``eco_route`` stage routed them, and its ``access`` stage found no listed pin reached through a
blocked spot and passed the database through::

    SIGNOFF PASS hasp_arb_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

============== ===============================================================================
check          result
============== ===============================================================================
slack          setup +7.7 ps at SS; hold +24.5 SS, +15.3 TT, +6.0 FF
clocks         slew 32.4 ps at TT; port registers within 36.7 ps at SS
x-check        PASS, 1,589 grant messages
scan shift     PASS, 17 chains of 56 to 412 flops, 444 shifts, 1,595,356 comparisons
layout         PASS, SLVT 0 of 89,221 cells (LVT 28.2%), outline 1.500, 831 ports on their sides
clock          ``clk`` 290.7 to 357.8 ps at SS (67.1 ps spread with the macro pins), 173.5 to
               218.3 ps at FF; ``hclk`` 106.9 to 132.0 ps at SS
idle power     PASS, 10.6% (3.198 of 30.169 mW at TT, estimate), limit 15%
============== ===============================================================================

The kit's deck over the whole die
---------------------------------

``scripts/deck_drc`` (fda2b39, unchanged since ``e11_deck``) on each revision's final GDS of this run,
with the flow's stock gcd and sign-off's sample of the same layout as references. The base's copies ran
four at a time beside the base's sign-off (55.8 minutes of klayout), first without the sample, which
sign-off had not yet written, and then again with it, taking all 29 reports from the first run by their
stamps; the revision's ran seven at a time (57.5 minutes)::

    base, hasp_arb:          DECK DRC: PASS
    revision, hasp_arb_eco:  DECK DRC: PASS

Every one of the deck's 258 rules ran on the whole of each die. 16 rules have markers (9,585 on the
base, 9,637 on the revision), the 16 of ``e11_deck`` less M1.S.4-5, and each of them is broken by the
stock block or has markers in sign-off's sample::

    rule                      markers      stock   sample  verdict
    GATE.ACTIVE.S.4                 4        0       44  in sign-off's sample, counted there as stock
    LIG.LISD.S.7                    4        0        4  in sign-off's sample, counted there as stock
    LIG.S.4-5                       1        2     1451  broken by the stock block
    LIG.SDT.S.8                     1        0        2  in sign-off's sample, counted there as stock
    M1.S.2                       1524 (1525) 9     1848  broken by the stock block
    M1.S.6                        601 (606)  0  139 (140) in sign-off's sample, counted there as stock
    M4.S.3                         60        0       15  in sign-off's sample, counted there as stock
    M4.S.4                         34        0        7  in sign-off's sample, counted there as stock
    M4.S.5                       5036 (5076) 0 1573 (1583) in sign-off's sample, counted there as stock
    M5.S.5                        814 (818)  0      230  in sign-off's sample, counted there as stock
    V0.S.1                          7        0       42  in sign-off's sample, counted there as stock
    V1.S.4                       1455 (1457) 3  338 (340) broken by the stock block
    V2.M3.AUX.2                     1        1     4059  broken by the stock block
    V4.M5.AUX.2                     2        2     8531  broken by the stock block
    V5.M6.AUX.2                    14        2     6270  broken by the stock block
    V7.M8.AUX.2                    27        0     3111  in sign-off's sample, counted there as stock

The revision's counts are in brackets where they differ. The V1 section ran tiled and ACTIVE.LUP.1 in
its two-step form, as in ``e11_deck``; both are held to the shipped forms on the test cases of ``make
deck-drc-test`` only, not on the die.

Release runs and views
----------------------

With runs/signoff.csv of ``e10_release`` in the clone (the figures that this run's ``--record`` wrote
were set aside for the run and committed after), ``signoff run --release -j 6`` on this run's databases,
each with its own ``--out``::

    SIGNOFF PASS hasp_arb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hasp_arb_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``make views-check`` and ``make class-eco-views`` on this run's databases: ``VIEWS CHECK: PASS`` for
both. The read-back tables lie within 0.2 ps of ``e10_release``'s, the mean arrivals are the same to
0.1 ps, the models' clock-tree paths moved by under 0.1 ps, and the two LEF files are equal to each
other and to ``e10_release``'s. doc/integration.rst named this run at first, with the claim that none of its figures changed; the margins
computed from the read-back tables in fact give 184 ps, not 185, behind the AHB outputs at FF. It now takes its
figures from ``e12_clean`` (below).

A run from an empty build folder
--------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 3bb7242 with an empty build folder, started
at 23:10 beside this run's deck and release runs, did not give ``e10_release``'s layout. Synthesis,
floorplan, grid and placement gave the same databases byte for byte; in the tree stage, the detailed
placer's mirroring turned 37,946 cells where ``e10_release``'s turned 37,945, and the global route after
the tree read -28.7 ps where ``e10_release`` read -27.9 (``e9_routed_repair`` had also read -28.7). The
routed repair then read +8.1 ps setup and +5.0 ps hold on extracted parasitics (``e10_release``: +7.7,
+6.0). The flow is thus not repeatable to the byte from placement on, though ``e11_deck``'s rerun of the
tree and global route from ``e10_release``'s placement matched; what differs between runs was not
traced.

On that layout the access stage found three listed pins (``_099256_``, ``_131394_`` and a third cell,
``_138033_``, in place of ``_091787_``), round 1 left ``_016927_`` in its blockage, and round 2 failed
as above. The clone was moved to d1032c0 and then to 597ed38, whose earlier stages have the same inputs,
and ``make signoff`` went on from the access stage in the same build folder.

At 597ed38 round 1 again left ``_016927_`` in its blockage and named ``_099256_`` for round 2; in its
own session, round 2 moved ``_099256_`` by one site to the left, to (133.92, 73.17) um, routed its five
nets with the spot blocked in the new place, and the router left no marker (``rounds of routing: 2``).

Sign-off of that run's base (run ``e12_clean``), at 597ed38::

    SIGNOFF PASS hasp_arb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

================ =========================================================================
check            e12_clean
================ =========================================================================
slack, setup     +8.1 ps at SS, TT +295.8, FF +376.8
slack, hold      +19.4 SS, +13.4 TT, +5.0 FF
clocks           slew 31.1 ps at TT; port registers within 35.5 ps of the mean at SS
electrical       no pin over; worst slew 0.265 ns against 0.32
IR drop          0.913% VDD, 0.921% VSS (estimate)
power            112.4 mW (estimate)
drc              pass on 66 of 330 windows; 27,524 markers in the 16 rules that stock blocks break
placed cells     89,059
own checks       x-check, scan shift (17 chains, 1,581,645 comparisons), probe bench, layout (SLVT
                 0 of 89,059; LVT 28.1%), floorplan and scan: PASS; clock ``clk`` 291.0 to 353.3 ps
                 at SS (62.4 ps spread with the macro pins), 173.9 to 215.6 ps at FF; idle power
                 PASS, 10.6% (3.196 of 30.153 mW, estimate)
================ =========================================================================

The worst path of each mode of that run is in ``runs/e12_clean_paths.txt``, and its layout is
``runs/e12_clean_layout.png``. ``make cell-count`` on its base: 89,058 placed cells apart from the 16
register files (3,726 hold buffers, 127 of them in front of register-file inputs).

The class-1 ECO on that base added 165 cells and moved, removed and resized none (sign-off counts 440
nets rerouted); the revision's access stage found no listed pin::

    SIGNOFF PASS hasp_arb_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup +8.1 ps at SS; hold +19.2 SS, +13.3 TT, +5.0 FF; clock slew 31.1 ps; port registers within 35.5 ps.
Its own checks passed: x-check, scan shift (17 chains of 56 to 412 flops, 1,595,356 comparisons), layout
(SLVT 0 of 89,224), clock (``clk`` 291.0 to 353.4 ps at SS), idle power 10.6% (3.199 of 30.171 mW,
estimate). ``make signoff`` ended with status 0.

The whole deck on that run's base GDS (four copies at a time beside the revision's build, then again
with sign-off's sample, all 29 reports taken by their stamps)::

    DECK DRC: PASS

16 rules with markers (9,499), all broken by the stock block or in sign-off's sample; no M1.S.4-5.
On the revision's GDS, seven copies at a time after its sign-off (51.1 minutes)::

    DECK DRC: PASS

16 rules with markers (9,542), the same 16, none beyond the references. Both revisions of ``e12_clean``
thus pass sign-off, every own check and the whole deck, and runs/signoff.csv holds that run's figures.
``signoff run --release`` was not run on its databases (it was on ``e12_release``'s).

``make views-check`` and ``make class-eco-views`` on that run's databases: ``VIEWS CHECK: PASS`` for both,
and the two LEF files are equal to each other and to ``e12_release``'s. doc/integration.rst takes its
insertion delays, mean arrivals and boundary margins from these views. Against ``e12_release``'s, the
``clk`` insertion at SS ends at 312 ps instead of 316, and the margins change by a picosecond or less
except the hold margin behind the AHB outputs (379 ps at SS instead of 378, 188 at FF instead of 184).
The margins were computed by ``scripts/view_margins`` from the read-back tables of both revisions (largest
optimism of the model against the derated block in each group, rounded up); the same computation on ``e10_release``'s tables
gives the table that doc/integration.rst held before.
