Clock tree with gates at the leaves
===================================

We rebuilt the clock tree on the placement of commit 80e1fd1 (82,742 cells, the same figures as
``e1_rtl_d``), to learn why the first tree (``e2_cts``) was slow and skewed before the frozen RTL
went through it. These runs were scratch sessions on that database. None of them went on to
routing, and the frozen RTL's own tree is the stage ``cts`` of the full run.

What the tree builder does with clock gates
-------------------------------------------

The tree builder puts every clock gate on a tree of its own, as it does with macros, and delays the
ungated registers to meet the gated ones::

    [INFO CTS-0011]  Clock net "clk" for macros has 334 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 883 sinks.
    [INFO CTS-0037] Total number of delay buffers: 301

In ``e2_cts`` the engine, bank and count-row gates drove hundreds of registers each, so each gated
branch had a full subtree below its gate, and the ungated registers were padded to that depth. We now
split every gate with more than 20 registers into copies (``flow/clone_gates.tcl``), one per cluster
of its registers, cut in halves along the longer side, and place each copy at its cluster's centre.
26 gates became 286, and a leaf of more than eight registers gets ICGx4 in place of ICGx1. The gate
tree is clustered like the register tree (20 sinks, 40 um).

================================ ============== ==============
figure (placement estimate)       ``e2_cts``     gates at leaves
================================ ============== ==============
register clock arrival, slow      403 to 613     341 to 556
gate clock pins, slow             about 170      214 to 368
setup WNS before repair (ps)      -274.0         -229.1
setup TNS before repair (ps)      -13,939.8      -24,881.4
hold WNS before repair (ps)       -175.8         -105.8
macro clock minus bank flops      -29 to +84     +4 to +59
================================ ============== ==============

Figures are after ``repair_design`` and before timing repair, with both corners loaded and the
macro's typical view in both.

The gate enables
----------------

With the gates near their registers the tree is shallower, and the worst setup paths were the enables
of the copied gates::

    slack   -229.1 target_lat  327.6 _149896__leaf_1/ENA (ICGx4_ASAP7_75t_L)
    slack   -157.6 target_lat  327.7 _149895__leaf_5/ENA (ICGx4_ASAP7_75t_L)
    slack   -108.2 target_lat  224.9 g_engine[0].u_engine.u_clock_gate.u_cell/ENA (ICGx4_ASAP7_75t_L)

These are the issue register's ``issue_load`` and ``held_load`` and the engine's clock enable. Each
runs from a 32-bit OR of valid bits (four levels of OR4 and OR5 at about 100 ps each) into a buffer
tree that reaches the gate copies across the die, and the gate's clock pin is about 100 ps earlier
than the launching register. The RTL now takes the issue register's ORs from registers (exact at the
boundary, where they are used) and leaves the last engine's OR out of its enable, since that engine
gains edges only in a slot that formed requests, which ``activity`` covers. The bench passes
unchanged (32.000 grants per slot, 15 cycles).

Setup and hold repair
---------------------

Setup repair on 20% of the failing endpoints went from -229.1 ps to -46.1 ps in 300 iterations
(about 13 minutes) and stayed between -41 and -48 ps for the next 120, still on the gate enables that
the RTL change removes. The flow now stops setup repair after 300 iterations. Hold repair on the same
tree added 1,548 buffers in 900 iterations (9 minutes) and still read -81.8 ps on a scan input
(``g_link[17].u_link.reset_q_reg/SI``) with -35 ns of hold TNS, so it is bounded at 1,000 iterations
and the rest is left for the repair after global routing.

Rejected
--------

- ``-balance_levels`` put the register-file clock pins 135 to 370 ps after their bank flops and read
  -681.7 ps setup and -576.9 ps hold before repair.
- Hanging each register file one buffer above its leaf, to clock it earlier than its bank flops, put
  it on upper tree nets 50 to 80 um away and gave 1,016 ps of clock slew at ``g_bank[12]``'s ``rclk``.

Unchecked
---------

- The clock pin slew of 190 ps at the slow corner (``g_link[17].u_link.reset_q_reg/CLK``) was not
  traced to its cause, and typical-corner slew was not measured.
- Register spread inside ``clk`` is still about 200 ps at the slow corner, with the count-row
  registers latest (``u_counts.row_group[7].group_any_reg`` at 523 ps).
