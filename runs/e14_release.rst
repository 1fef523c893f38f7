Run e14_release: release 1.1 candidate, not signed off
=====================================================

Command: ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 5375675 with an empty build folder, on
a new machine, 156 minutes from synthesis to the end of the metal-only revision's own checks (exit status 2). The
figures below were read from that run's log; its databases were not kept past the session.

Verdicts
--------

::

    SIGNOFF FAIL hasp_arb (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics
    SIGNOFF FAIL hasp_arb_eco (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, frozen, power, ir, parasitics, goals
    SIGNOFF FAIL hasp_arb_metal (not signed off): 15 passed; failed: gatesim, equiv, rtl, structure, crossings, frozen, routing, power, ir, lvs, parasitics, slack, goals

What passed: in the base and the class-1 revision, timing at every corner in both modes (``slack`` 42 of 42; base
setup +13.7 ps, hold +3.7 ps at the worst corner), electrical, clocks, constraints, exceptions, SDC, routing, the
deck sample, LVS, bench, coverage and mutants; the floorplan and scan check (47.7% utilization, 6,612 scan flops,
56 tied spare flops counted apart), x-check, probe bench, layout check (0% SLVT of 89,935 cells) and idle power
(10.8%). CI at the same commit, on a fresh clone with an empty HOME: 14 steps passed, 0 failed.

Causes found
------------

1. Every check that reads the netlist through Yosys stopped on ``Cannot add cell \spare_g00_tie because a signal
   with the same name was already created``: the spare groups' tie cell and its output net had one name. This is
   the cause of the ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``power``, ``ir``,
   ``parasitics`` and ``frozen`` failures, and of the class-1 revision's and the metal revision's ``goals``, whose
   cell counts come from ``frozen``. Fixed at the next commit: the net is ``spare_gNN_low`` (flow/spares.tcl, with
   the names that eco/read_only_error.tcl and scripts/cell_count.tcl look for). Not yet run through the flow.
2. ``scripts/scan_shift`` counts the 56 tied spare flops as scan flops (6,668 against 6,612 in the chain list), and
   ``scripts/check_clock`` lists their tied clock pins as sinks reached by no clock. Both scripts must leave tied
   spare flops out, as the floorplan check does. Fixed at the commit after the name: both leave out spare flops
   whose every input is held by a low tie (scripts/tied_low.tcl, as the floorplan check) and print the count.
   Run on this run's base database and sign-off parasitics, ``scripts/check_clock`` gave CLOCK CHECK PASS with
   56 tied spare flops left out at each corner, and ``scripts/scan_shift`` passed the count and then stopped, as
   expected, on the old tie name when Icarus compiled the netlist.
3. The metal-only ECO (eco/read_only_error.tcl) left 90,468 of 90,482 signal nets with no wire: the nets held as
   special wiring lost their own wires in the detailed route, and only the changed and new nets kept theirs. The
   router reported 0 markers, and the script checked only the changed nets. Hence ``routing`` and ``lvs`` (opens)
   and hold misses of up to -23 ps from ``scan_in[10]`` on the unwired database. Open: the script must keep each
   held net's wire (or restore it from the special copy) and check that every net outside the change keeps its
   wire unchanged.

The run is not a release. Release 1.1 needs the next run from an empty build folder at a commit with all three
fixed.
