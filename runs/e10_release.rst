make signoff on a clean checkout: both revisions
================================================

Run ``e10_release`` is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit cd76641 with an
empty build folder, on this machine alone: synthesis, the flow to GDS, the whole sign-off of the base
``hasp_arb`` and its own checks, then the class-1 ECO from that base's final database and the whole
sign-off of ``hasp_arb_eco`` and its own checks. The flow scripts are those of ``e9_routed_repair``
(df066ac) and the ECO script that of 1320ebb, which buffers the class-priority synchronizer beside its
flop. The run started at 11:39 and wrote the base GDS at 13:31.

Stages of the base
------------------

===================== ========= =========== ========= ========== ========== ===========================
stage                 setup ps  TNS ps      hold ps   cells      overflow   note
===================== ========= =========== ========= ========== ========== ===========================
cts                   +4.3      0           -21.4     87,822                as in ``e9_routed_repair``
route_global          -27.9     -670.3      +6.4      88,788     0          -28.7 ps in ``e9``
route, extracted      -36.9     -1,341.8    +1.3      88,788                0 markers, 27 min
eco_route, extracted  +7.7      0           +6.0      89,056                0 markers, one attempt
===================== ========= =========== ========= ========== ========== ===========================

The stages up to the tree gave the figures of ``e9_routed_repair`` to the picosecond and the cell. The
global route after the tree differs by 0.8 ps with the same scripts and thread counts, and the difference
grew through the routed repair, which here added 268 cells, resized 137 and moved 309, where ``e9`` added
one buffer and resized 183. Final setup is 0.4 ps below that run's and hold 5.1 ps (SS), 1.9 ps (TT) and
1.0 ps (FF) above it. Why the global route differs was not traced.

Sign-off of the base
--------------------

::

    SIGNOFF PASS hasp_arb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lies outside the project's folder, where sign-off finds no lock to compare, so ``lock`` was
not applicable. ``signoff run --only lock`` on the same files in the project's checkout passed for both
revisions. ``record`` is not applicable under ``--record``, which wrote the figures to runs/signoff.csv.

================ =========================================================================
check            e10_release
================ =========================================================================
slack, setup     +7.7 ps at SS (``grant_decode[20]`` index register to ``grant_arbiter[31]``
                 pointer), TT +298.3, FF +378.6
slack, hold      +24.5 SS, +15.3 TT, +6.0 FF (bank 13's register-file address)
clocks, slew     32.4 ps at TT, none of 6,616 pins over 60
clocks, port     36.6 ps at SS, 28.7 TT, 24.1 FF, none of 1,108 port registers over 60
electrical       no pin over; worst slew 0.264 ns against 0.32
IR drop          0.911% VDD, 0.921% VSS (estimate)
power            112.4 mW (estimate), 97.9 of it the register files
drc              pass on 66 of 330 windows; 27,657 markers in the 16 rules that stock blocks break
routing          0 violations, 0 opens of 90,381 nets
placed cells     89,056
================ =========================================================================

The worst path of each mode is in ``runs/e10_release_paths.txt``.

The own checks that ``make signoff`` runs after it all passed:

============== ===============================================================================
check          result
============== ===============================================================================
x-check        PASS, 1,589 grant messages
scan shift     PASS, 17 chains of 55 to 410 flops, 442 shifts, 1,581,645 comparisons
probe bench    PASS, 12 runs
layout         PASS, SLVT 0 of 89,056 cells (LVT 28.0%, RVT 72.0%), outline 1.500, 831 ports on
               their sides
clock          ``clk`` 290.7 to 357.7 ps at SS (67.1 ps spread with the macro pins), 173.4 to
               218.2 ps at FF; ``hclk`` 107.2 to 131.6 ps at SS
idle power     PASS, 10.6% (3.195 of 30.150 mW of standard-cell power at TT, estimate), limit 15%
floorplan      PASS, 10 checks on the flow's placement (47.4%, 17 chains, 16 macros facing
               their logic)
============== ===============================================================================

Release run of the base
-----------------------

On the same databases, started when the GDS was written and run beside ``make signoff``,
``signoff run signoff/hasp_arb.toml --release -j 6`` applied the release bars, with the figures held to
the committed runs/signoff.csv of ``e9_routed_repair``::

    SIGNOFF PASS hasp_arb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Placed cells by unit
--------------------

``make cell-count`` on the base's final database (``scripts/cell_count.tcl``). Synthesis keeps unit
names on registers and most clock gates, and every other cell is charged to the unit of the nearest
register or register file that it feeds, so the logic split between units is approximate, and the
totals are exact::

    unit                  flops    gates    logic     hold   repair    clock     total
    match_engine            929       21    17999      347     4891      110     24297
    ungranted_counts       2384       31    27023      731     1626      180     31975
    voq_bank                696       64     9097      737      638      140     11372
    grant_issue            1253       54     7957      592     2365      175     12396
    event_counters          907       25     4485      386      141       77      6021
    link_input              336       72      308      860      309      132      2017
    ahb_slave                51        2      425       44       96        5       623
    glue                     60        2      221       25       35       11       354
    total                  6616      271    67515     3722    10101      830     89055

    register-file macros: 16
    physical-only cells (taps, fill, decap): 125354
    hold buffers whose chain ends on a register-file input: 127

The tree and hold repair added 4,552 cells (830 tree buffers, 129 gate copies, 3,722 hold buffers).
Of the hold buffers, 127 sit in front of register-file inputs, against the up to 6,800 that the plan's
review feared. The register files' clock pins arrive at 324.7 to 344.0 ps at SS, near the flops' mean of
330.0 ps (``scripts/check_clock`` above), so their inputs need little hold repair.

Class-1 ECO from the base
-------------------------

``make class-eco`` then applied eco/class_priority.patch to a copy of the sources, synthesized the
revision (81,075 cells), and ran the ECO script on the base's final database. The script's count::

    cells_added 165, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 380
    bank_patch_points 76, bank_cells 144
    class_priority: 1 flops on chain 16 behind u_ahb.control_enable_reg
    class_priority: 2 flops on chain 2 behind control_enable_sync_reg

The 165 cells are those of ``e9_class_eco`` and the BUFx12f beside the synchronizer's second stage
that now drives the four group buffers. The incremental route took 11 minutes on 12 threads with one
attempt and no marker, and left setup +7.7 ps and hold +6.0 ps on extracted parasitics.

Sign-off of the revision
------------------------

::

    SIGNOFF PASS hasp_arb_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

================================ ===================================================================
check                            result
================================ ===================================================================
equiv                            pass: 483 outputs, 6,619 registers and 2,304 register-file inputs of
                                 the routed ECO netlist proved against the revision's RTL
frozen                           pass: ports, pins, pin order, outline and clock tree kept, with the
                                 three new sinks under ``except``
goals                            cells added plus moved 165 of 300
sign-off's ECO figures           cells added 165, removed 0, resized 0, moved 0; nets rerouted 439
electrical                       pass; worst slew 0.264 ns against 0.32 (0.412 ns on the
                                 synchronizer's output in ``e9_class_eco``)
slack                            setup +7.7 ps at SS; hold +24.5 SS, +15.3 TT, +6.0 FF
clocks                           slew 32.4 ps, port registers within 36.7 ps
IR drop, power                   0.911% VDD, 0.921% VSS, 112.4 mW (estimates)
routing, drc, lvs                pass; deck on 66 of 330 windows, 27,668 markers in stock rules
bench, gatesim, rtl, coverage,   pass
mutants, crossings
================================ ===================================================================

The own checks of the revision all passed:

============== ===============================================================================
check          result
============== ===============================================================================
x-check        PASS on the revision's RTL, 1,589 grant messages
scan shift     PASS, 17 chains of 56 to 412 flops, 444 shifts, 1,595,356 comparisons
layout         PASS, SLVT 0 of 89,221 cells (LVT 28.2%), outline 1.500, 831 ports on their sides
clock          ``clk`` 290.7 to 357.8 ps at SS (67.1 ps spread with the macro pins), 173.5 to
               218.2 ps at FF; ``hclk`` 106.9 to 132.1 ps at SS
idle power     PASS, 10.6% (3.198 of 30.169 mW at TT, estimate), limit 15%
============== ===============================================================================

Release run of the revision
---------------------------

``signoff run signoff/hasp_arb_eco.toml --release -j 6`` on the revision's databases, started when its
sign-off above had ended, with the figures held to the committed record of ``e9_class_eco``::

    SIGNOFF PASS hasp_arb_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Hand-off views
--------------

``make views-check`` and ``make class-eco-views`` built the views of both revisions from this run's
final databases in the clone, beside the runs above, and read them back::

    VIEWS CHECK: PASS   (hasp_arb and hasp_arb_eco)

Each model lay within 0.8 ps of its block's underated setup, hold and late clock-to-output at SS, TT
and FF, and the two LEF files are equal byte for byte. doc/integration.rst takes its mean arrivals
and boundary margins from these views.

End of the run and the whole-die deck
-------------------------------------

At cd76641 the last step of ``make signoff`` ran ``scripts/deck_drc`` (its first version, the deck as
shipped and the stock block alone as reference) on each revision's whole GDS. The first version would
have failed on rules that sign-off counts as stock (of the 16 rules with markers in sign-off's
sample, the stock gcd breaks only 5; GATE.ACTIVE.S.4, M1.S.2 and nine more it does not), and the deck as shipped was expected to run for hours,
so ``make`` was stopped at 15:28, when it had begun the revision's deck. Every sign-off run and own
check before it had ended and passed, and ``make signoff`` no longer runs the deck (from the commit that adds this record).

The deck then ran three ways on the base's whole GDS, with sign-off's sample of the same layout as the
second reference:

========================== ====================================================================
run                        progress
========================== ====================================================================
as shipped (deep, one      started 14:25; on ACTIVE.LUP.1 from 15:09, still at 16:50
core)
tiled flat, 20 um tiles,   stopped after 35 minutes on one rule, WELL.GATE.EX.2
8 threads
six copies side by side    started 14:59; two copies ended by 15:26, a third at 16:00 after 50
                           minutes on LIG.LISD.S.9B, a fourth at 16:42; at 16:50 one copy had
                           been on ACTIVE.LUP.1 since 15:07 and one was in the V1 section
(``-parts 6``), deep
========================== ====================================================================

The copies that finished held these rule sections, and their markers::

    LISD, V2, M7, M8, V9    V2.M3.AUX.2   1    (stock block 1, sign-off's sample 4,059)
    WELL, M3, V3, V7, M9    V7.M8.AUX.2   27   (stock block 0, sign-off's sample 3,111)
    LIG, M2, M5, V5         LIG.LISD.S.7  4    (stock block 0, sign-off's sample 4)
                            LIG.S.4-5     1    (stock block 2, sign-off's sample 1,451)
                            LIG.SDT.S.8   1    (stock block 0, sign-off's sample 2)
                            M5.S.5        804  (stock block 0, sign-off's sample 230)
                            V5.M6.AUX.2   14   (stock block 2, sign-off's sample 6,270)
    GATE, SDT, V0, M6, V8   GATE.ACTIVE.S.4  4 (stock block 0, sign-off's sample 44)
                            V0.S.1        13   (stock block 0, sign-off's sample 42)

All nine rules are among the 16 that sign-off counts as broken by stock blocks. Seventeen of the
deck's outputs lack the comma between rule name and text, so KLayout names those categories
``LIG.LISD.S.7LIG.LISD.S.7 : ...``; ``scripts/deck_drc`` was first reading them as rules of their own,
and now takes the name alone, as sign-off's markers give it. M5.S.5 has more markers on the whole die
(804) than any other finished rule; sign-off's sample counts its 230 as stock, and whether stock blocks
break it as often was not checked. The whole die has fewer
of their markers than sign-off's 66 windows, which suggests that the windows' cut edges make most of
the sample's via-enclosure markers; this was not traced. The rest of the deck had no verdict when
this record was written, and the revision's whole GDS was not run through the deck.

CI
--

``.ci/run`` on a fresh clone of 62eb7e1 with an empty HOME, beside the deck runs: 10 passed, 0 failed,
its new step ``make deck-drc-test`` (the stock block's DRC step, then a legal and a narrow M2 wire)
among them in 187 s.

Unchecked
---------

- The whole die has no verdict from the kit's deck (above); run ``e11_deck`` later gave it on this run's GDS
  (runs/e11_deck.rst).
- Paths through the register files, the power and the drop rest on the register file's typical view
  and are estimates.
- Hold at FF has 6.0 ps of margin, which a top-level flat timing of the block may take.
- Why the global route after the tree differs by 0.8 ps from ``e9_routed_repair`` was not traced.
  Run ``e11_deck`` later ran the tree and global-route stages again from this run's placement: their
  reports equal this run's byte for byte, and ``e8_gated_tree_grid2`` read the same global-route figures,
  so the 0.8 ps is ``e9_routed_repair``'s own (runs/e11_deck.rst).
