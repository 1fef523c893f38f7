Gated issue registers, the rebuilt tree and calibrated wire estimates, to global route
=====================================================================================

Run ``e8_gated_tree`` (commit 2ed0b10, first pass with ``MACRO_STRAP_PITCH`` = 2.88) puts four changes, each judged on its own before, into one flow and takes it
from synthesis to global route:

- RTL: the registers with a synchronous reset ahead of their load enable take the reset into the
  enable, so that Yosys ``clockgate`` gates them. That is 608 flops in ``grant_issue``, 32 in
  ``ungranted_counts`` (``refresh_valid``) and 32 in ``event_counters`` (``slot_counter``), the cause
  of the largest idle consumer found in runs/e7_idle_power.rst.
- Clock tree: the tree of runs/e7_clock_tree.rst, with leaves and branches sized from the 60 ps slew
  bar and every register two stages below the built tree.
- Wire estimates: the per-length and layer values fitted in runs/e7_rc_calibration.rst.
- Power grid: macro straps at 1.44 um in place of 2.88 um, for the drop at the register files
  (runs/e7_route.rst). This came after the first pass below, which had the old grid.

Function
--------

On the changed RTL, in a worktree of its own, ``signoff run --only design,bench,coverage,mutants``
passed: bench 16 of 16, lines 100.0%, branches 98.8%, mutants 93.3% and 90.0% in control, with the
same four survivors as the base. One new control mutant on a new enable was drawn and caught. The
slot pipeline and latency are unchanged (15 cycles). The ``rtl``, ``equiv`` and ``gatesim`` checks
need a final netlist and were not run on this RTL.

Synthesis
---------

============================== ========= =========
figure                         before    after
============================== ========= =========
cells                          81,833    80,997
clock gates                    135       142
flops behind a gate            5,778     6,450
ungated flops of 6,616         838       166
============================== ========= =========

First pass, old grid
--------------------

============= ========= ======== ======== ======== ===========================================
stage         setup ps  TNS ps   hold ps  cells    note
============= ========= ======== ======== ======== ===========================================
place         -4.1      -9.0     -7.8     84,300   calibrated estimate (+8.6 ps uncalibrated
                                                   on the RTL of e7_route)
cts           +4.3      0        -21.4    87,822   ``clk`` 324 to 393 ps at SS (68 ps with the
                                                   macro pins), 192 to 238 ps at FF
route_global  -10.4     -137.0   +2.5     88,789   no overflow
============= ========= ======== ======== ======== ===========================================

The tree figures are ``scripts/check_clock -estimate`` on ``cts.odb``. Against ``e7_route`` at the
same stage (-15.7 ps, hold -62.0 ps, 91,018 cells) the global route reads better although its wire
estimate is now the calibrated one, which read the worst path of ``e6_route`` 37 ps worse than the
old one did. The remaining setup misses are the engine's accept step, as before.

Idle power was estimated on placement databases only: 9.2% on the RTL of ``e6_route`` and 6.3% on
the gated RTL (1.545 of 24.583 mW; neither has a tree), and 0.142 against 0.136 for the old and new
trees at the tree stage on the old RTL.

Second pass, macro straps at 1.44 um
------------------------------------

The second pass started again from the power grid stage with the grid of 2ed0b10. The flow's drop
estimate at placement read 0.94% (VDD) and 1.05% (VSS), against 1.35% and 1.47% on the old grid.
Placement and the tree came out with the same figures as in the first pass.

============= ========= ======== ======== ======== ===========================================
stage         setup ps  TNS ps   hold ps  cells    note
============= ========= ======== ======== ======== ===========================================
route_global  -27.9     -670.3   +6.4     88,788   no overflow
============= ========= ======== ======== ======== ===========================================

Setup at global route is 17.5 ps worse than with the old grid. The doubled straps take about a fifth
of the M5 tracks over the register files, but whether that is the cause was not looked into.

Detailed route and sign-off of the second pass
----------------------------------------------

The detailed route took 55 minutes on 12 threads and left no marker (violations by iteration: 31,427,
5,803, 4,711, 253, 7, 2, 2, 0). The flow's extraction read -37.5 ps setup (TNS -1.34 ns) and -2.4 ps
hold. ``make signoff ROUTED_ECO=0`` then ran on it, in a worktree outside the checkout, so that its
``lock`` check found no lock to compare::

    SIGNOFF FAIL hasp_arb (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure,
    crossings, power, ir, parasitics; open: slack; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

Every failure but slack has one cause. The new tree's ``add_driver`` gave each leaf, branch and
padding buffer's output net the buffer's own name, and a Verilog module cannot hold both, so Yosys
stopped on the written netlist (``Cannot add cell `\_000804__leaf_0' because a signal with the same
name was already created``), Icarus did so in the scan shift, and the 757 nets had no parasitics at
sign-off. ``flow/clone_gates.tcl`` now names the driven net ``NAME_clk``. The tree stage and all after
it must run again.

On this layout sign-off's routing, deck (66 of 330 windows), LVS, electrical, clocks, bench, coverage
and mutants passed. Setup reads -37.5 ps at SS (87 endpoints, TNS -1.34 ns), again the accept step
(``grant_decode[19]`` to ``grant_arbiter[27]``'s pointer), and hold -2.4 ps on one scan path. The
clocks check read port registers within 32.4 ps of their mean at SS (25.4 at TT, 21.4 at FF), and
clock pin slew at most 16.9 ps at TT. ``scripts/check_clock`` read ``clk`` at 291 to 351 ps at SS (60
ps spread with the macro pins) and 174 to 213 ps at FF. The slew and arrivals lack the wires of the
757 leaf nets, so they are optimistic and are not taken as a result.

The own idle power check on the same database read 10.4% (3.093 of 29.633 mW at TT), against 15.05%
on ``e7_route``. It too lacks the leaf wires, whose load every clock edge charges in both runs, so it is
low by an amount not known, but the gating and the new tree take about 2 mW off the idle power.

Unchecked
---------

- The sign-off run of the second pass could not read the netlist, so nothing of this flow has a
  valid sign-off verdict yet.
- The idle power figures above are placement or tree-stage estimates.
