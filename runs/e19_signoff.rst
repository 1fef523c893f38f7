Run e19_signoff: the base of 14d898c, redone from the first routed ECO of run e18_signoff
=========================================================================================

A copy of the folder of run ``e18_signoff`` (runs/e18_signoff.rst), moved to 14d898c, whose changed
``flow/eco.tcl`` and ``constraints/eco_slew.sdc`` made both routed ECO rounds and the later stages run again.
Synthesis to the detailed route are e18's, whose inputs 14d898c leaves unchanged.

* Round 1 came out as in e18: 271 cells added, 103 resized, 109 moved, and setup -3.6 ps after its route. Its
  extra slew repair found nothing to repair.
* Round 2 repaired 20 nets to its 288 ps slew limit before its sizing and 2 more after it. It added 57 cells,
  resized 80 and moved 58. After its route of every net, the flow's extraction read setup +7.1 ps and hold
  +9.5 ps, with 0 markers.
* The first attempt at that route was killed by the kernel for want of memory. Run e18's class-1 route and
  sign-off were running beside it, and the route was started again.
* Pin access ran its two rounds as in e18, moving _135455_ by one site, and left no marker.
* The final database has 87,711 cells, setup +7.0 ps and hold +9.5 ps on the flow's extraction, and no pin over
  its slew or capacitance limit there.

``make signoff``, its first 15 checks, as printed when this record was written:

::

    PASS  size, placement, structure, grid, crossings, design, equiv, bench, macros, coverage, lvs
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed

The rest of the run, among it power, ir, drc, routing, clocks and goals, had not ended when this record was
written. The goal ``cell_power_mw`` is expected to stay open, since it is on the pending list. The class-1 and
metal-only revisions were not made on this base, no own check ran on it, and no deck ran.

The whole run ended after this was first written:

::

    SIGNOFF FAIL hasp_arb (not signed off): 26 passed; failed: record; open: goals; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults
    OPEN  goals    cell_power_mw 19.047 (at most 17.4), on the pending list
    FAIL  record   runs/signoff.csv still holds release 1.1's figures (power_mw 112.36 against 116.91,
                   wire length 618,870 against 604,490 um) and has no cell_power_mw

Setup slack is +7.0 ps at SS and hold +7.3 ps, and every other check passed. ``record`` fails because this run
was started without ``--record``, so the committed figures are still e16_release's. A run with
``SIGNOFF_ARGS=--record`` that commits runs/signoff.csv is still to be done.

Metal-only revision on this base
--------------------------------

``make metal-eco`` in the run's folder, as committed at 14d898c (change on M2 and M3), stopped at once::

    Error: read_only_error.tcl, 193 read_only_error: no net of ahb_haddr[3] stays on M2, M3

On this base each of ``ahb_haddr[3]`` and ``ahb_haddr[4]`` runs through two buffers, and all three nets of each
reach M4 (the port net M4 to M6). With ``METAL_LAYERS`` set to M2 M4 the same script took its inputs from
``net8200`` (``ahb_hwrite``) and ``net8153``, ``net8154``, ``net10968`` and ``net10949`` (``ahb_haddr[2]`` to
``[5]``), joined the new term at ``u_ahb.data_illegal_reg/D`` (its net on M1 to M3), used spares of groups 35 and
36, and routed 14 nets with 88,241 held. Its four checker rounds left no marker on a changed net, and no held wire
was gone or changed. The changed nets run on M1 to M4 and V1 to V3.

``make metal-signoff SIGNOFF_CORES=4``, with ``METAL_MASKS`` and the ``frozen`` layers of
signoff/hasp_arb_metal.toml widened to match (V4 and up frozen):

::

    SIGNOFF FAIL hasp_arb_metal (not signed off): 27 passed; failed: record; open: goals; not applicable: lock,
    antenna, rebuilt, levels, faults
    OPEN  goals   cell_power_mw 19.047 (at most 17.4), on the pending list
    FAIL  record  runs/signoff.csv holds release 1.1's figures and no cell_power_mw
    XCHECK PASS, SCAN PASS, LAYOUT CHECK: PASS (SLVT 0 of 87,711), CLOCK CHECK PASS (figures only),
    IDLE POWER PASS 0.110 (3.245 over 29.620 mW), MASK DIFF: PASS (every change within M1 to M4 and V1 to V3),
    CELL COUNT: PASS, METAL SPARES: PASS 6 spares in use

``frozen``, ``routing``, ``drc`` (its sample windows), ``lvs``, ``equiv``, ``gatesim`` and the revision's bench
passed. The mask comparison found XOR polygons on M1 (19), V1 (62), M2 (437), V2 (225), M3 (464), V3 (77) and M4
(113), and none on any other mask. This revision was made in the scratch folder with the settings given on the
command line, ahead of the commit that sets them; no deck ran on it.

Global-route overflow test on this base
---------------------------------------

``make -j2 grt-overflow-test`` in the run's folder, with the target as committed after this record (each global
route's input with M2 to M7 blocked over a 4 um square at the core's centre, over 111 signal pins of the placed
database and 127 of the tree's, ``tests/cases/overflow_block.tcl``):

* At placement (``flow/grt.tcl``, two rounds of congestion repair) the first route left a total overflow of 218
  (99 on M2, 112 on M3, 7 on M4), and the incremental route after repair stopped the run with ``[ERROR GRT-0232]
  Routing congestion too high``, in 8 min 39 s.
* After the tree (``flow/route_global.tcl``, repair off, fifty rounds) the route ended with a total overflow of
  186 and the flow's own judgement stopped it: ``Error: route_global.tcl, 53 global route left 83 congested
  cells``, in 5 min 56 s.

Earlier tries of the test with tracks withheld by layer adjustment instead took longer or did not fail: at 45% on
M2 to M5 and 30% on M6 and M7 the route after the tree cleared all overflow in its fifty rounds (3 min), at 60% and
45% it had not ended after 45 minutes and was stopped, and a 20 um square made the router at placement stop on
its own edge counter (GRT-0228, usage 65,535), which the test does not take as an overflow stop.
