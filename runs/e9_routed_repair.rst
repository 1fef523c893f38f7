Routed repair with a full reroute, and the first sign-off pass
==============================================================

Run ``e9_routed_repair`` is the flow of ``e8_gated_tree`` (gated RTL, rebuilt tree, calibrated wire
estimates, macro straps at 1.44 um) with the tree's net names fixed (df066ac), taken through the
routed repair, the full reroute, finishing, GDS and ``make signoff``. The checkout was at 64d0056.
Synthesis to placement are the databases of the second pass of ``e8_gated_tree``, whose stamps match
these scripts, and the tree stage and all after it ran again.

Stages
------

===================== ========= =========== ========= ========== ========== ===========================
stage                 setup ps  TNS ps      hold ps   cells      overflow   note
===================== ========= =========== ========= ========== ========== ===========================
cts                   +4.3      0           -21.4     87,822                as in ``e8_gated_tree``
route_global          -28.7     -690.9      +6.4      88,788     0
route, extracted      -35.9     -1,639.7    +1.3      88,788                0 markers, 45 min on 12
                                                                            threads
eco, estimate         +21.7     0           +10.0     89,059                before the reroute
eco_route, extracted  +8.1      0           +5.0      89,059                0 markers, 40 min on 12
                                                                            threads
===================== ========= =========== ========= ========== ========== ===========================

The detailed route went from 31,188 violations to none in eight iterations (5,716, 4,638, 165, 9, 2,
2, 0). The names of the new tree's nets moved the global route by under 1 ps against
``e8_gated_tree`` (-27.9 ps), and the extracted setup of -35.9 ps is close to the -37.5 ps there.

Routed repair
-------------

``make eco`` repaired setup and hold on the extracted parasitics of the detailed route, with both
corners loaded. Setup took 183 resizes (164 of them to a faster Vt, 19 to a larger drive) and 4 pin
swaps, and hold a single buffer::

    final |       0 |     183 |        0 |      0 |     4 |    +0.0% |   21.730 |        0.0 |        0.0 |      0 |
    [INFO RSZ-0051] Resized 183 instances: 19 up, 0 up match, 0 down, 164 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.

With ``ECO_REROUTE`` = all (2da926a), every one of the 90,384 nets then lost its wires and kept its
guides. ``make eco-route`` routed them again in 39 minutes 35 seconds on 12 threads (violations
31,060, 5,641, 4,507, 293, 41, 4, 0), at a peak of 15.2 GB, with one attempt and no marker. On e7 the
same repair with only the changed nets rerouted had crashed the router four times
(runs/e7_route.rst). The reroute cost 13.6 ps of the repair's estimate and left +8.1 ps.

Sign-off
--------

``make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--record``, with slack and clocks taken off the pending
list before the run (d4b95b5). The ``signoff run`` took 37 minutes::

    SIGNOFF PASS hasp_arb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================ ======================================= =================================================
check            e7_route                                e9_routed_repair
================ ======================================= =================================================
slack, setup     -63.6 ps, 175 endpoints, -2.96 ns       +8.1 ps at SS (``grant_decode[20]`` to
                                                         ``matched_input[23]``)
slack, hold      -42.1 SS, -44.6 TT, -44.1 FF            +19.4 SS, +13.4 TT, +5.0 FF
clocks, slew     117.7 ps at TT, 248 of 6,616 pins       31.1 ps at TT, none over 60
clocks, port     72.9 ps at SS, 24 of 1,109              35.5 ps at SS, 27.6 TT, 23.0 FF, none over 60
IR drop          1.13% VDD, 1.24% VSS                    0.91% VDD, 0.92% VSS
power            116.1 mW                                112.4 mW
drc              pass, 66 of 330 windows                 pass, 66 of 330 windows
placed cells     91,018                                  89,059
================ ======================================= =================================================

The worst hold paths are a scan input in ``u_counts`` at SS, a scan input in a bank at TT and the
write address of bank 13's register file at FF (+5.0 ps). The worst paths of each mode are in
``runs/e9_routed_repair_paths.txt``.

The own checks of ``make signoff`` all passed:

============== ===============================================================================
check          result
============== ===============================================================================
x-check        PASS, 1,589 grant messages
scan shift     PASS, 17 chains of 55 to 410 flops, 1,581,645 comparisons
probe bench    PASS, 12 runs
layout         PASS, SLVT 0 of 89,059 cells (LVT 28.1%), outline 1.500, 831 ports on their sides
clock          ``clk`` 291.0 to 353.3 ps at SS (62.3 ps spread with the macro pins), 173.9 to
               215.6 ps at FF
idle power     PASS, 10.6% (3.196 of 30.152 mW of standard-cell power at TT), limit 15%
============== ===============================================================================

The drop is now inside the block's 1% share and idle power inside its 15%, so both rows left
``signoff/pending``.

Release run
-----------

On the same databases, at commit 574c602, ``signoff run signoff/hasp_arb.toml --release -j 6`` applied the
release bars (coverage by the design's own bench alone, no open item, the figures held to runs/signoff.csv)
and took 41 minutes::

    SIGNOFF PASS hasp_arb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of ``record`` lay within 2% of the sign-off run above.

Unchecked
---------

- The kit's deck ran on sign-off's sample of 66 of the die's 330 windows. The whole die has not been
  judged by the deck.
- Paths through the register files, the power and the drop rest on the register file's typical view
  and are estimates.
- Hold at FF has 5.0 ps of margin, which a top-level flat timing of the block may take (the block's
  views carry the same figure).
