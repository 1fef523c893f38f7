Detailed route, routed ECO and the first whole sign-off run
===========================================================

Run ``e6_route`` takes the global route of ``e5_nested_gates`` (RTL of ba0a901, frozen outline) through
detailed routing, finishing, GDS and the whole ``signoff run`` in both modes. The stages up to the global
route were not run again in this session. A fresh clone of 15edfe7 with an empty build folder rebuilt
synthesis, floorplan, grid, placement, clock tree and global route, and its ``cts.odb`` and
``route_global.odb`` came out with the same SHA-256 as the cached ones, so the cached databases stand
for the committed scripts. That rebuild was then stopped to free the cores for routing.

Detailed route
--------------

The router ran its 24 iterations on 12 threads in two hours, at a peak of 17.6 GB::

    36401 7404 6149 993 449 361 317 283 271 244 238 223 223 214 199 193 190 317 203 180 168 168 162 150 147

It left 147 markers, all of one kind, on clock nets only (18 on M4, 129 on M5)::

    violation type: Rect Only
        srcs: net:clknet_0__031763_
        bbox = (56.4960, 134.3890) - (56.5200, 134.4160) on Layer M5

All 23 nets with markers carry the clock tree's trunk rule, which doubles width and spacing on M4 to
M7. Where a double-width wire meets a via, the router leaves notches that are not rectangles.

First whole sign-off run
------------------------

``make signoff`` on the detailed route gave ``SIGNOFF FAIL`` in 37 minutes at 8 cores. The GDS step had
first stopped, since KLayout takes the format from the file name and refused ``final.gds.tmp``;
``flow/gds.py`` now gives the format. Fourteen checks failed only because their pending rows had
nothing left to cover. Those rows are gone, and the run was repeated with ``--record`` at commit
cf6b85a (``runs/signoff.csv``), in an hour at 4 cores beside other runs::

    SIGNOFF OPEN hasp_arb (not signed off): 23 passed; open: routing, drc, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The open checks found these, with the same figures in both runs:

============== =====================================================================================
check          finding
============== =====================================================================================
slack          setup -77.5 ps at SS (293 of 15,900 endpoints, TNS -7.35 ns); hold -13.2 ps at SS,
               -33.4 ps at TT, -42.9 ps at FF
clocks         clock pin slew 113 ps at TT (limit 60, 233 of 6,616 pins); port registers up to
               70.7 ps from the mean arrival at SS (limit 60, 22 of 1,109)
electrical     slew up to 0.59 ns (limit 0.32) on 54 pins, the clock-gate SE pins of one ``scan_en`` branch
routing        the 147 Rect Only markers
drc            M4.W.3 (88) and M5.W.3 (14), double-width trunk wires on M4 and M5, which must be an odd
               multiple of the minimum width; M5.AUX.3 (16), the notches; M6.W.2 (413) and V7.M7.EN.1
               (96) in the power grid, on a 5.4 um grid where M5 straps reach M8 through stacked vias
               (66 of 330 windows judged)
============== =====================================================================================

Equivalence, RTL against netlist, structure, crossings, placement, macros, grid, power, IR
drop, LVS (metal and vias traced to the cells' pins), corners, parasitics, gate-level simulation,
bench, coverage and mutants passed. The own checks on the final database read 0% SLVT, a 1.500
outline, pins on their sides, a ``clk`` tree of 334 to 467 ps at SS with the macro pins, and idle
power at 15.03% of the sustained run's (5.178 of 34.445 mW at TT), just over the limit. The antenna check was not
applicable, since the kit has no antenna rules, as the verdict line says.

The setup misses are the engine's accept step again, 16 to 20 cells from a grant decoder's index
register to the grant pointers and the issue register. On extracted parasitics the long nets of the
index registers' fanout cost more than the global route estimated (-39.1 ps there). The launching
register's clock arrives 48 ps after the capturing one's on the worst path.

The worst paths of each mode are in ``runs/e6_route_paths.txt``. The worst hold path is a scan path
(``SI``) inside the issue register, launched from the ungated register tree at 200 ps and captured
behind a copied clock gate at 295 ps (FF).

Repair on the routed database
-----------------------------

A scratch ECO script, not committed, was tried on this detailed route. On parasitics extracted from
the routed wires it read the same slack as sign-off (setup -77.5 ps, hold -42.9 ps). Setup repair
reached +20.3 ps against its 20 ps margin, mostly by moving 1,046 cells from RVT to LVT (118
upsized, 7 buffers, one clone), and hold repair reached +10.0 ps with 708 buffers. 2,511 cells were
new, resized or moved, and 5,175 nets lost their wires for the router. The process stopped without a
message 15 minutes into the detailed route, at 21 GB and rising while a sign-off run shared the
machine, most likely out of memory, so no figure after rerouting exists. The LVT moves would also
raise leakage, which counts against idle power.

Causes and fixes for the next run
---------------------------------

- Trunk rule. ASAP7 wants M4 and M5 wires at an odd multiple of the minimum width, so the trunk rule
  keeps double spacing and drops the double width.
- Power grid. Where 0.12 um M5 straps cross 1.6 um M8 straps, the stacked vias had 20 rows of V5 and
  V6 and 21 of V7, so the M6 and M7 pads were 1.54 um tall (M6 may be 640 nm), and the extra V7 row
  lay past the M7 pad. On a grid-only layout, clips of 40 by 44 um and 22 by 20 um read 124 and 28
  M6.W.2 markers before and none with the M5 to M8 connection held to eight rows (600 nm pads), and
  no rule gained a marker. The drop with 8 cuts in place of 20 has not been computed yet.
- ``scan_en``. Under the functional case analysis the net is a constant and the timer gives it no
  slew, so the repair after the tree left the branch to the copied clock gates unbuffered. Repair after
  the tree and after global route now frees ``scan_en`` and ``test_mode``, as placement already did.
- Clock pin slew and port skew, setup in the accept step and hold at the gated leaves are not
  addressed yet. Idle power sits on its limit, so a stronger or finer leaf level must not add much
  clock power.

Unchecked
---------

- The deck judged 66 of the 330 windows, so the layout-rule counts are a sample.
- Power and drop use the register file's typical view and sign-off's stated 1.5 mW a macro
  (estimates).
- The register file has no layout, so LVS took it as its LEF pins.
