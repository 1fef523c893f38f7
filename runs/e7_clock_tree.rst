Clock tree built from its bars
==============================

We rebuilt the clock tree stage of commit 69ac845 on its own placement (``place.odb`` of the full
run, 82,634 cells before the tree) and judged every version at the tree stage on placement
parasitics. Three bars drive the design: clock pin slew of at most 60 ps at the typical corner,
registers on port paths within 60 ps (5% of 1.2 ns) of their mean arrival at every corner, and idle
standard-cell power within 15% of the workload's. Slew at the typical corner, sink arrivals by kind
and the port registers were read in a scratch session a corner, with the kit's Liberty for that corner
alone and the same wire estimate as ``scripts/check_clock``. Port registers are those whose D input is
reached from an input port through logic, or whose output reaches an output port (1,099 on ``clk``).

The tree we started from
------------------------

The tree builder put the 397 gate clock pins of ``clk`` on a tree of their own and the 820 ungated
registers on another, and then built a tree again below each of the 400 gates and copies, with a root
buffer and two leaf buffers even for 16 registers within 7 um. It then put five delay buffers in front
of the ungated tree to meet the gated side. At the slow corner::

    ungated registers      10 buffers    377 to 464 ps
    gated registers        6 to 11 buffers and a gate    346 to 458 ps
    gate clock pins        4 to 10 buffers    239 to 426 ps
    register file pins     10 buffers    429 to 468 ps

The slew misses were on the ungated leaves and on the register file pins. ``clkbuf_leaf_37_clk_regs``
drove 22 registers and 75 fF, 60 ps at the buffer and 123.6 ps at ``u_counts.arrival_counted[27]_reg``
at the typical corner. Each register file clock pin is 25 fF, so a register leaf that took one
register file took 50 fF more. The early port registers (``g_link[27].u_link.move_class``) sat behind
a gate on the shallow side of the gate tree.

Sizes from the Liberty
----------------------

At the typical corner with 30 ps of input slew, a driver output slew of 45 ps leaves 15 ps of the
60 ps bar to the wire. The leaf load follows from the weakest driver that must meet it. Delays at the
slow corner are for 45 ps of input slew.

============ ================== ===================== ========================
cell          load at 45 ps      delay at 20 fF, TT    delay at 20 fF, SS
============ ================== ===================== ========================
ICGx1 (LVT)   5.7 fF             77.3 ps               118.6 ps
ICGx2         11.3 fF            47.2 ps               71.5 ps
ICGx3         16.6 fF            38.9 ps               58.2 ps
ICGx4         21.9 fF            35.6 ps               52.7 ps
BUFx8         39.4 fF            32.4 ps               46.8 ps
BUFx12        55.2 fF            29.4 ps               42.4 ps
BUFx16f       68.6 fF            23.9 ps               34.4 ps
============ ================== ===================== ========================

A scan flop's clock pin is 0.48 fF and the wire estimate is 0.172 fF/um, so 20 registers within 30 um
come to about 20 fF. A leaf therefore holds at most 20 registers, 20 fF and 30 um of half perimeter,
with the load counted as pins plus the half perimeter scaled for a Steiner tree. BUFx16f drives the two
register file pins (50 fF) in about 45 ps at the slow corner, close to BUFx8 at 20 fF.

The structure
-------------

Every register now ends exactly two stages below the tree that the tool builds:

- A leaf buffer (BUFx8) drives each leaf of gated and ungated registers, and BUFx16f drives each
  register file's ``rclk`` and ``wclk`` from just outside the macro.
- A branch driver drives up to eight leaf buffers within 80 um and 20 fF. For gated leaves it is a
  copy of the gate, so that the leaf buffers stop with the gate. For ungated leaves and register files
  it is a BUFx8 that stands in for the gate.
- ``clock_tree_synthesis -clk_nets`` builds the tree over the branch drivers only, in clusters of 12,
  since 20 gate clock pins of 2.27 fF each reached 65 ps.
- A gate copy takes the cell whose delay at its load comes nearest to BUFx8 at its loads: ICGx1 in RVT
  up to 3.5 fF, then ICGx1, ICGx2, ICGx3 and ICGx4. ICGx1 in RVT serves the many gates that drive
  a single leaf, where every LVT gate runs 8 to 20 ps ahead of a branch buffer.
- The tree builder hangs a few branch drivers on an upper net of its tree. Two gate copies of
  ``g_engine[0].u_engine.u_clock_gate`` came one buffer up and 60 ps early, so the stage pads such
  drivers with tree buffers to the depth of the rest.

In the first trials the gates drove their registers directly. That met the slew and port bars but
raised the idle ratio to 0.162, because the idle clock then reached 582 gate clock pins while the
workload lost the 1,200 buffers below the old gates. With the gate one stage up, 232 gates run in
idle, and the ungated leaves are allowed 30 fF within 50 um, since they run in idle too.

Trials of the tree alone
------------------------

Each idea was first tried on the tree alone, without timing repair, in a scratch copy of the stage.

======================================== =============== =============== ======== ============
change                                    ``clk`` SS      ``clk`` FF      slew TT  idle ratio
======================================== =============== =============== ======== ============
gates at the leaves, ungated leaf            313 to 372      185 to 227      58.7     not run
buffers, register file leaves
tree clusters of 12                          308 to 376      181 to 227      58.5     not run
leaf span of 30 um, ICGx1 for light          310 to 362      186 to 218      51.3     0.162
leaves, BUFx16f for register files
gate one stage up, BUFx4 branches            314 to 397      186 to 240      30.6     0.145
gate cells by delay, BUFx8 branches          314 to 381      186 to 233      30.3     not run
larger branches, BUFx12 ungated leaves       317 to 386      189 to 233      30.3     0.142
of 30 fF, ICGx1 in RVT
BUFx8 ungated leaves, tree buffers in         329 to 383      194 to 231      30.3     not run
front of shallow branch drivers
======================================== =============== =============== ======== ============

Latencies are in ps with the register file pins, slew is the worst register or register file clock
pin in ps. The fifth row is run 1 below and the last is run 2. ``-balance_levels`` left the two
shallow gate copies where they were.

Runs
----

================================== ================ ================ ================
figure (placement estimate)         start            run 1            run 2
================================== ================ ================ ================
``clk`` latency with macros, SS     346 to 468 (122) 311 to 380 (69)  326 to 382 (56)
``clk`` latency with macros, FF     210 to 294 (84)  184 to 233 (48)  193 to 231 (38)
register file pins, SS              429 to 468       356 to 380       350 to 382
clock pin slew, TT, worst (ps)      123.6            30.9             30.9
clock pins over 60 ps, TT           278              0                0
gate clock pin slew, TT (ps)        61.9             46.5             49.1
port registers from mean, SS (ps)   -65.4 (12 over)  -33.2            -33.2
port registers from mean, TT (ps)   -47.1            -26.6            -25.6
port registers from mean, FF (ps)   -36.9            -23.0            -20.8
setup WNS / TNS before repair (ps)  -290.1 / -57,216 -187.8 / -8,701  -257.6 / -6,920
hold WNS before repair (ps)         -99.8            -45.2            -40.7
hold endpoints failing at start     3,133            2,146            2,282
setup WNS / TNS after repair (ps)   +3.0 / 0         +1.7 / 0         -0.2 / -0.2
hold WNS after repair (ps)          -69.8            -19.0            -13.3
hold buffers in the database        3,876            2,621            2,713
clock gates                         400              265              232
tree buffers and dummy loads        1,354 and 308    45 and 33        40 and 26
branch, leaf and register file
buffers                             none             754              701
idle over workload                  0.142            0.146            0.136
idle / workload power (mW)          4.633 / 32.538   4.201 / 28.800   3.876 / 28.442
cells after the stage               88,503           86,244           86,238
stage run time                      about 24 min     12 min 47 s      12 min 7 s
================================== ================ ================ ================

Latency, slew and port figures come from the stage's database. The start is the database of the
current scripts, built on four threads, while runs 1 and 2 had three. Run 1 had branches of at most
six leaves within 60 um and 16 fF, ungated leaves like gated ones, LVT gates only and no padding to
equal depth. Run 2 is the flow in this change. ``scripts/idle_power -estimate`` took about five
minutes a run.

In run 2 every register of ``clk`` ends six stages below the pin: four tree buffers, the branch
driver and the leaf buffer (two tree buffers for ``hclk``). At the slow corner the gate clock pins see
251 to 284 ps, the leaf buffers 298 to 334 ps, and the leaf stage adds 26 to 54 ps, so most of the
remaining spread is in the branch and leaf loads. Idle power fell by 0.76 mW against the start. The
clock buffers, dummy loads and gates drew 2.32 mW of the idle power at the start and 1.62 mW in run 2,
and the hold buffers 0.15 and 0.04 mW.

The worst setup path before repair is a gate enable, ``phase[0]_reg`` to ``_151739__branch_2/ENA``,
since the gate's clock is now two stages ahead of the registers and ICGx1 in RVT has a long setup
time at a slow enable. Repair cleared it, and run 2 ended 0.2 ps short on one endpoint after the last
detailed placement.

Global route
------------

Run 2 went on through ``make route-global`` (15.5 minutes on three threads). The router left no
overflow, and repair on global-route parasitics found 71 setup and 696 hold endpoints failing, against
200 and 1,705 for the start's tree::

    [INFO RSZ-0094] Found 71 endpoints with setup violations.
    [INFO RSZ-0046] Found 696 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 768 hold buffers.

================================== ================ ================
figure (global-route parasitics)    start            run 2
================================== ================ ================
setup WNS / TNS (ps)                -15.7 / -71.5    -12.8 / -83.7
hold WNS (ps)                       -62.0            +7.0
hold buffers in the database        6,360            3,481
cells                               91,018           87,029
overflowing gcells                  1                0
macro clock minus bank flops (ps)   18.9 to 114.8    5.9 to 36.9
worst clock pin slew, SS or FF (ps) 156.5            45.7
================================== ================ ================

The start's figures are those of its own global route. On the routed database of run 2, a scratch
session a corner (the same router settings, parasitics from the global route) read ``clk`` at 341 to
403 ps at the slow corner and 201 to 246 ps at the fast one, a worst typical clock pin slew of
35.5 ps, and port registers within 35.7, 28.7 and 24.8 ps of their mean at the slow, typical and fast
corners. Idle over workload was 0.136 (3.881 over 28.608 mW) on the placement estimate of that
database, against 0.142 (4.691 over 32.985 mW) for the start's.

Unchecked
---------

- Nothing here was extracted or routed in detail, and sign-off was not run. The bars were read with
  the wire estimate or the global route only.
- The register file pins stay 4 to 39 ps after their bank's flops (6 to 37 ps at global route). Hold at
  their inputs was met only after the repair at global route.
- Setup at global route still misses by 12.8 ps on the engine's accept step (``grant_decode`` index
  registers to ``issue_output_valid`` and the arbiter pointers, 19 to 22 cells), as with the start's
  tree. No gate enable is among the failing paths.
- Two guards for gates without loads were added to ``flow/clone_gates.tcl`` after run 2, and comments
  were reworded. The tree alone from the final scripts gave the same counts as run 2 (232 gates, 701
  branch, leaf and register file buffers, 40 tree buffers, 26 dummy loads, two padding buffers), but
  the stage was not run again in full.
- The new ``CLOCK_*`` settings were set in ``flow/settings.mk`` for these runs. In the flow they are
  exported and in the tree stage's stamp, and ``CLOCK_GATE_LEAF_SINKS``, ``CLOCK_GATE_WEAK_SINKS`` and
  ``CLOCK_GATE_STRONG_CELL``, no longer read, are gone.
