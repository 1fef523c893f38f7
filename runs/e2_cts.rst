First clock tree
================

We built the clock tree on the placed database of ``e1_place`` (commit 2063a04, ``ENGINES`` = 1,
86,922 cells) with ``flow/cts.tcl``. The tree uses BUFx12 in LVT with a BUFx16f root, clusters of
20 sinks within 40 um, and clock wires estimated on M5. The 32 clock pins of the register files are
taken off ``clk`` before the tree is built and hung on the nearest leaf of the ungated register
tree afterwards, 3 to 29 um from its buffer. No run reached detailed routing.

================================== ============== ============== ==============
figure (placement estimate)         run 1          run 2          tree only
================================== ============== ============== ==============
clock buffers                       799            not read       811
setup WNS, slow corner (ps)         not read       -288.7         -274.0
setup TNS (ps)                      not read       -24,449.6      -13,939.8
hold WNS, worse corner (ps)         not read       -179.0         -175.8
hold endpoints failing                             8,860
``clk`` latency, slow (ps)                                        403 to 613
``clk`` latency, fast (ps)                                        224 to 376
``hclk`` latency, slow (ps)                                       114 to 150
macro clock minus bank flops (ps)                                 -29 to +84
hold at macro inputs (ps)                                         -60 to -158
worst clock pin slew, slow (ps)                                   172
result                              stopped        stopped        tree only
================================== ============== ============== ==============

Figures are from the tree before any timing repair, with both corners loaded and the macro's typical
view in both. The three trees differ a little, since the tree builder does not give the same tree
from one run to the next.

What failed
-----------

Run 1 repaired setup with ``-repair_tns 100``. After 45 minutes on four threads it was still in
``rsz::RepairSetup::repairSetup_Legacy`` (read from the running process), and we stopped it. Run 2
skipped setup repair after the tree (``CTS_REPAIR_SETUP`` = 0) and began hold repair::

    [INFO RSZ-0046] Found 8860 endpoints with hold violations.

It was still in ``rsz::RepairHold::repairEndHold`` after 45 minutes, without a first iteration
line, and it was stopped too. Neither run wrote
a database.

Global route of the unrepaired tree
-----------------------------------

To learn whether the tree routes, we gave the tree-only database its trunk rule (339 nets that drive
only tree buffers, at double width and spacing on M4 to M7) and ran ``flow/route.tcl`` on it without
the repair step. Global routing left no overflow::

    M2              674440        375178           55.63%             0 /  0 /  0
    M3              887018        476969           53.77%             0 /  0 /  0
    Total          3981379       1361836           34.21%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 947026 um

On global-route parasitics the slow corner read -272.4 ps setup WNS and -52,133 ps TNS, and hold WNS
was -178.9 ps (-160.9 ps at the fast corner). On the routed lengths ``clk`` reached its registers
415 to 645 ps after the pin at the slow corner (230 ps of skew) and 228 to 415 ps at the fast corner,
the macro clock pins stood -40 to +119 ps from their bank's flops, and the worst clock pin slew was
204 ps. The stage then stopped as it should, because the
tree-only database had not been legalised after the tree::

    [WARNING DPL-0005] Overlap check failed (3).
     delaybuf_105_clk (BUFx16f_ASAP7_75t_L) overlaps _097657_ (INVx1_ASAP7_75t_R)
    [ERROR DPL-0033] detailed placement checks failed.

``flow/cts.tcl`` runs detailed placement before it writes its database, so this does not arise in
the flow.

Why the tree is slow and skewed
-------------------------------

The tree builder put the 105 clock gates on a tree of their own and the 868 ungated sinks on
another, then delayed the ungated registers to meet the gated ones with BUFx16f delay buffers
(``delaybuf_*_clk``). The gated branches end 472 to
612 ps after the clock pin, so every register of ``clk`` sits 400 to 613 ps deep at the slow
corner, against about 300 ps expected for this size. Two things follow:

- The gate's own clock pin is 170 ps deep while the registers that drive its enable are at about
  600 ps. Every clock-gate enable loses some 400 ps of its period, and these checks head the setup
  list (``-170.3 target latency g_engine[0].u_engine.u_clock_gate.u_cell/CLK``).
- Spread within ``clk`` is 210 ps at the slow corner and 152 ps at the fast corner, which gives the
  hold misses across the whole design, not only at the macros. Hold at the macro inputs is 60 to
  158 ps short, so hold repair there needs far more than the expected five buffers an input.

The macro clock pins land within 84 ps of their bank's flops (most of them 20 to 80 ps later), so
the leaf choice works as intended. The worst clock pin slew at the slow corner is 172 ps, at
``u_issue.link_gnt_output[155]_reg/CLK``, well over the 60 ps that sign-off allows at the typical
corner.

Next
----

- Rebuild with the clock gates on the register tree, clustered with the flops that they gate, so
  that a gate sits one or two levels above its own leaves. Starting points are
  ``-sink_clustering_levels``, a smaller ``-sink_clustering_max_diameter`` and the gates' placement
  next to their registers.
- Repair setup after the tree with a bounded effort (``-repair_tns`` below 100) once the
  structural gate skew is gone.
- Check clock pin slew at the typical corner in a session of its own.

Unchecked
---------

- No database was written after repair, so detailed route, final extraction and GDS were not run
  on this tree. The GDS script was run once on the placed DEF, and it wrote all 156 cells with the
  register file as its only empty cell.
- Clock slew at the typical corner was not measured; the session loads the slow and fast views only.
