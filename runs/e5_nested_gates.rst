No clock gate behind another
============================

The clock tree of the frozen RTL (run ``e4_frozen``, commit b4bb6c6) came out 365 to 607 ps deep at
the slow corner, with the ungated event-counter flops latest::

    596.5 source latency u_counters.pending_q[2]_reg/CLK ^
   -198.0 target latency u_counters.u_counter_gate.u_cell/CLK ^
    428.6 setup skew

Cause
-----

Yosys ``clockgate`` gives every register group with a load enable a gate of its own. Where such a
group sits behind a gate of the RTL, the two gates end up in series: the ten event counters behind
``u_counter_gate``, the operation fields of each bank behind ``u_pipeline_gate``, and the engine's
``grant_input`` and ``matched_*`` registers behind its gate, 28 gates in all. The tree builder
clocks each gate from a tree of its own and delays every other register to meet the deepest gated
branch, so the two gates in series set the depth of the whole tree.

Fix
---

Each of those register groups now runs from ``clk`` with the RTL gate's enable written into its own
load condition, and the counters, whose own enables already imply the shared one, lose the shared
gate. Every register loads in the same cycles as before. The coarse gates of the engine and the banks
stay for their registers without a load enable. Synthesis then finds no gate behind another (28
before, 0 after), for 324 more cells (81,833).

The bench passed all twelve runs, and a per-cycle dump of every moved register matched the frozen RTL
exactly in all twelve.

Figures
-------

Both runs use the frozen outline and the same flow settings. Figures are placement estimates with
both corners loaded and the macro's typical view in both, after the bounded repairs of the stage.

================================== =================== ===================
figure                              ``e4_frozen``        ``e5_nested_gates``
================================== =================== ===================
cells after placement               83,721               82,634
setup WNS after placement (ps)      -11.5                +8.6
``clk`` latency, slow (ps)          365 to 607           296 to 468
worst clock pin slew, slow (ps)     258                  144
macro minus bank flop clock (ps)    14 to 124            8 to 110
setup WNS after the tree (ps)       -71.4                +3.0
setup TNS after the tree (ps)       -7,513.7             0.0
hold endpoints failing at start     4,794                3,133
hold WNS after the tree (ps)        -132.7               -69.8
cells after the tree                91,492               88,497
================================== =================== ===================

The change is an RTL change after freeze, made for the report above, and the full run continues
from it. The routing stage of ``e4_frozen`` was stopped an hour in, still in the global router's
extra iterations against overflow, while the same stage of ``e5_nested_gates`` had finished its
global route after seven extra iterations.

Unchecked
---------

- Skew inside ``clk`` is still about 170 ps, now set by the register-file clock pins (468 ps at
  ``g_bank[13]``'s ``rclk``) against the earliest link registers.
- Hold repair stopped at its bound with the worst miss at a register-file address input.

Routing
-------

The routing stage of ``e5_nested_gates`` routed globally with no overflow after seven of the
router's extra iterations, with M6 and M7 keeping a 10% reserve in place of 25%. Repair on
global-route parasitics then ran to its bounds, with the router in incremental mode, and ended with
these warnings::

    [INFO RSZ-0094] Found 292 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 1286 endpoints with hold violations.

================================== ===================
figure (global-route parasitics)    ``e5_nested_gates``
================================== ===================
setup WNS, slow (ps)                -39.1
setup TNS (ps)                      -1,464.9
hold WNS, slow / fast (ps)          -22.8 / -42.3
cells                               90,613
``clk`` latency, slow (ps)          301 to 483
macro minus bank flop clock (ps)    -2 to +98
worst clock pin slew (ps)           157
================================== ===================

The worst setup paths are the engine's accept step, from a grant decoder's index register through the
accept arbiter to the grant pointers and the issue register, 20 to 22 cells deep. Detailed routing
on 12 threads went from 36,401 violations after its first pass to 7,404, 6,149, and 223 by the
twelfth iteration, an hour in. After that it lost about five violations an iteration at over two
minutes each, and read 174 at its 34th iteration, two hours in, when this record was written. No
routed database, DRC report or GDS exists from this run. The flow now stops the detailed router at 24
iterations and leaves the remaining markers to sign-off, and the next step is to read those markers
by layer and rule before the run is repeated.
