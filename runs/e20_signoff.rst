Run e20_signoff: the whole sign-off of the mended RTL from an empty build folder
================================================================================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 4cb79e9 beside the project, so that sign-off compared
the locked limits, with an empty build folder, on 15 cores (4 flow threads, 12 for detailed routing, 8 for
sign-off). It built the base to GDS, signed it off with its own checks, then made and signed off the class-1
revision. The metal-only revision's step in that run used the ECO's layers as committed at 4cb79e9 (M2 and M3),
which no net of ``ahb_haddr[3]`` keeps to on this base (runs/e19_signoff.rst), so it was made and signed off
instead from a copy of this run's base folder in a fresh clone of 15deaac, which widens the change to M4, with
``make metal-signoff SIGNOFF_ARGS=--record``.

Base
----

Synthesis to GDS took 131 minutes (05:00 to 07:12 UTC). The stages read:

=========================  =========  ==========  =========  ========  ===============================================
Stage                      setup ps   TNS ps      hold ps    cells     note
=========================  =========  ==========  =========  ========  ===============================================
place                      -4.8       -10.9       -7.8       82,730    47.0% in the floorplan check
cts                        +1.1       0           -15.5      86,316
route_global               -10.0      -96.0       +7.1       87,383    no overflow
route                      -23.7      -287.2      -0.5                 0 markers; on the flow's extraction
eco, round 1               -3.6       -9.3        +8.8                 271 added, 103 resized, 109 moved, every
                                                                       net routed again, 0 markers
eco, round 2               +7.1       0           +9.5                 57 added, 80 resized, 58 moved, 469 nets
                                                                       routed again, 0 markers
final                      +7.0       0           +9.5       87,711    0 markers
=========================  =========  ==========  =========  ========  ===============================================

The figures are the flow's; from eco on they rest on its own extraction. The final DEF is equal byte for byte to
that of run e19_signoff (runs/e19_signoff.rst), which was made at 14d898c from e18's detailed route, and the
detailed-route database is too.

Sign-off, as printed:

::

    PASS  lock         2 of 2 items passed
    PASS  size, placement, structure, grid, design, crossings, equiv, macros, bench, coverage, lvs, electrical,
          parasitics, slack, corners, power, rtl, gatesim, constrained, clocks, exceptions, sdc, ir, drc, routing,
          mutants
    OPEN  goals        3 of 4 items passed
            fail cell_power_mw: 19.047 (at most 17.4) [open: on the pending list]
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN hasp_arb (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

=====================================  ==================================================================
Figure                                 Value
=====================================  ==================================================================
setup slack, SS                        +7.0 ps (TT +263.4, FF +354.8)
hold slack                             +20.8 ps SS, +16.0 ps TT, +7.3 ps FF
clock pin slew, TT                     36.7 ps (at most 60)
port register skew, SS                 30.6 ps ``clk``, 14.4 ps ``hclk`` (at most 60 and 200)
static drop                            0.946% VDD, 0.920% VSS (estimate: register files' typical view)
power, workload window, TT             116.9 mW, of which 97.9 mW register files (estimate)
cell power, sustained window, TT       19.047 mW (goal at most 17.4): 11.53 combinational, 3.84
                                       sequential, 3.68 clock network
placed cells                           87,711; cell area 10,381 um2; utilization 49.3%
wire length                            604,488 um, 985,781 vias
deck sample                            258 rules on 66 of 330 windows, no judged marker (26,780 in the 16
                                       rules that stock blocks break)
coverage, mutants                      lines 100%, branches 99.2%; mutants 96.7%, control 90.0%
=====================================  ==================================================================

The own checks of the base, as printed: XCHECK PASS; SCAN PASS (17 chains of 55 to 410 flops, 442 shifts);
PROBE BENCH PASS (12 runs); LAYOUT CHECK PASS (0 of 87,711 cells SLVT, LVT 32.2%, RVT 67.8%; die 213.84 x 142.56
um; 831 ports on their sides and layers); CLOCK CHECK PASS, figures only (``clk`` 292.2 to 351.7 ps at SS, 59.6 ps
spread over 6,591 register and macro pins; 173.3 to 210.1 ps at FF); IDLE POWER PASS (idle over workload 0.110,
3.246 over 29.620 mW, estimate); FLOORPLAN AND SCAN CHECK PASS (10 checks, 47.0% utilization at placement).

``make cell-count`` on the final database: 86,870 cells in the table (6,616 flops, 261 clock gates, 67,264 logic,
3,839 hold buffers, 8,054 other repair buffers, 836 clock-tree cells), 16 register files, and 840 spare cells
(103.7 um2), none in use; 87,726 placed instances with macros and spares.

Class-1 revision
----------------

``make class-eco-signoff`` in the same run, on the base's final database: the ECO script added 167 cells (76
patch points in the banks, 144 bank cells) and moved, removed and resized none, and 383 nets were routed again,
with 0 markers; the flow read setup +6.9 ps and hold +9.3 ps on its extraction.

::

    SIGNOFF OPEN hasp_arb_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt,
    levels, faults, record
    OPEN  goals   cell_power_mw 19.069 (at most 17.4), on the pending list; eco_cells_added_moved 167 (at most 300)

``frozen`` (ports, pins, pin order, outline, clock tree) and ``equiv`` (483 outputs, 6,619 registers and 2,304
macro inputs against the patched RTL's netlist) passed. Setup +6.9 ps at SS; hold +22.0 ps SS, +16.0 ps TT, +9.3
ps FF; clock slew 36.7 ps; port skew 30.6 ps; drop 0.947% VDD, 0.920% VSS (estimate); 87,878 cells; coverage 100%
and 99.2%, mutants 96.7% and 90.0%. Own checks: XCHECK PASS, SCAN PASS (17 chains of 56 to 412 flops), LAYOUT
CHECK PASS (SLVT 0 of 87,878), CLOCK CHECK PASS (``clk`` 292.4 to 352.0 ps at SS), IDLE POWER PASS (0.110,
3.249 over 29.639 mW, estimate).

Metal-only revision
-------------------

The run's own metal-only step, at 4cb79e9, stopped at once, as run e19_signoff had found on the same base::

    Error: read_only_error.tcl, 193 read_only_error: no net of ahb_haddr[3] stays on M2, M3

The revision was then made in a fresh clone of 15deaac beside the project, whose base inputs are those of 4cb79e9,
with a copy of this run's base folder (``build/flow``, stamps included, so no base stage ran again), by ``make
metal-signoff SIGNOFF_ARGS=--record``. The ECO took the same nets and spares as in e19's folder (groups 35 and 36,
6 spares), routed 14 nets with every other wire held and unchanged, and its four checker rounds left no marker on
a changed net.

::

    SIGNOFF OPEN hasp_arb_metal (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt,
    levels, faults, record
    OPEN  goals   cell_power_mw 19.047 (at most 17.4), on the pending list; cells added, removed, moved and
                  resized 0; nets_rerouted 14 (at most 20)

``frozen`` passed with its 11 layers (V4 to V9 and M5 to M9) and the ports, base layers, pins, pin order, outline
and clock tree unchanged. Setup +7.0 ps at SS; hold +19.8 ps SS, +16.0 ps TT, +9.3 ps FF; drop 0.946% VDD, 0.920%
VSS (estimate). Own checks: XCHECK PASS, SCAN PASS, LAYOUT CHECK PASS, CLOCK CHECK PASS, IDLE POWER PASS (0.110,
3.245 over 29.620 mW, estimate), MASK DIFF PASS (XOR polygons on M1 19, V1 62, M2 437, V2 225, M3 464, V3 77, M4
113, none on any other mask), CELL COUNT PASS, METAL SPARES PASS (6 in use: ``spare_g35_nand2``,
``spare_g35_nor2``, ``spare_g35_inv_a``, ``spare_g35_inv_b``, ``spare_g35_aoi21``, ``spare_g36_nand2``).

runs/signoff.csv holds the figures that these three runs recorded: the base and class-1 rows from 4cb79e9's clone,
the metal-only rows from 15deaac's.

Views
-----

``make views-check`` and ``make class-eco-views`` in the run's folder and ``make metal-views`` in the metal-only
revision's folder built each revision's views and read them back: VIEWS CHECK PASS for all three. Every model gave
setup, hold and late clock-to-output within 1.0 ps of the block without derates at SS, TT and FF, and the three LEF
files are equal byte for byte (``cmp``). ``scripts/view_margins`` over the three read-back logs gave the boundary
margins now in the integration notes (at SS: ``link_req_*`` hold 26 ps, ``ahb_h*`` outputs hold 406 ps, setup
into the block 28 ps and from it 42 ps).

Whole-die deck
--------------

``make deck-drc``, ``make class-eco-deck-drc`` and ``make metal-deck-drc`` (``DECK_JOBS=3``), started one
after another while the run went on, each three copies at a time: DECK DRC: PASS on each GDS. All 258 rules ran on the
whole of each die; 17 rules have markers, each broken by the flow's stock block or with markers in sign-off's
sample, and no marker lies on a rule that neither reference shows. Markers: 8,281 on the base, 8,302 on the
class-1 revision, 8,280 on the metal-only revision. Each took 69 to 72 minutes. On the base:

::

    rule                  markers  stock  sample  verdict
    GATE.ACTIVE.S.4             4      0      40  in sign-off's sample, counted there as stock
    GATE.S.1                   11     22       0  broken by the stock block
    LIG.LISD.S.7                8      0      44  in sign-off's sample, counted there as stock
    LIG.S.4-5                   2      2    1367  broken by the stock block
    LIG.SDT.S.8                 1      0       3  in sign-off's sample, counted there as stock
    M1.S.2                   1393      9    1710  broken by the stock block
    M1.S.6                    606      0     146  in sign-off's sample, counted there as stock
    M4.S.3                     71      0      11  in sign-off's sample, counted there as stock
    M4.S.4                     31      0       9  in sign-off's sample, counted there as stock
    M4.S.5                   3992      0    1314  in sign-off's sample, counted there as stock
    M5.S.5                    620      0     196  in sign-off's sample, counted there as stock
    V0.S.1                      8      0      54  in sign-off's sample, counted there as stock
    V1.S.4                   1490      3     313  broken by the stock block
    V2.M3.AUX.2                 1      1    4025  broken by the stock block
    V4.M5.AUX.2                 2      2    8563  broken by the stock block
    V5.M6.AUX.2                14      2    5777  broken by the stock block
    V7.M8.AUX.2                27      0    3208  in sign-off's sample, counted there as stock

Release 1.0's table (runs/e12_release.rst) lists the same rules but GATE.S.1, which the stock block breaks
itself (22 markers there); release 1.1's records give the count of rules with markers (16) but not the list.

CI
--

``.ci/run`` on a fresh clone of 8cbedbc, the commit that first recorded this run, with an empty HOME: 14 passed, 0
failed, 969 s.

Not run
-------

* ``signoff run --release``.

The picture runs/e20_signoff_layout.png is the base's final database of this run, drawn by ``make picture
PICTURE_ODB=build/flow/final.odb PICTURE_WIRES=1``.
