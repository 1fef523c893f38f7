Idle power breakdown
====================

The own idle power check of ``e6_route`` read 15.03% on the final database with the typical-corner
extraction (5.178 of 34.445 mW of standard-cell power, limit 15%). We split both figures by kind of
cell and by unit to find out what keeps switching while the switch is idle.

Method
------

``scripts/power_breakdown`` reads the dumps and activity tables that ``scripts/idle_power`` writes, and
annotates them in the same way (register and macro outputs by RTL name, ports from the dump, the rest
propagated by the timer). Both runs gave the same totals as the check. Every leaf instance is then put
in one group:

* clock tree: buffers whose output net is a clock net, split into those behind a gate and the rest
* clock gates: the ICG cells
* flop clock pins: a register's internal power in a second pass in which register, macro and port
  activity is set to zero with every duty kept, so that each gate stays as open as before
* registers: the rest of the registers' dynamic power
* combinational: all other cells
* leakage: the leakage of all cells

Registers, gates and macros take their unit from their instance path. Other cells take the unit of
their loads when three quarters of them agree, and count as ``others`` when they do not, which puts
the trunk of the tree and the phase fanout there. Macro power (73.9 mW idle, 74.0 mW workload) is left
out, as in the check.

::

    scripts/power_breakdown -odb final.odb -spef TT.spef -activity <idle_power output>
    idle: standard cells 5.178 mW
    workload: standard cells 34.445 mW
    idle over workload 0.1503

Breakdown
---------

Idle run, mW:

================ ========== ======= ========== ========= ============== ======= =======
unit             clock tree gates   flop clock registers combinational  leakage total
================ ========== ======= ========== ========= ============== ======= =======
``g_link[*]``    0.056      0.010   0.068      0.000     0.008          0.002   0.145
``g_bank[*]``    0.157      0.034   0.035      0.101     0.671          0.010   1.009
``g_engine[*]``  0.042      0.018   0.001      0.015     0.308          0.008   0.391
``u_issue``      0.607      0.010   0.653      0.001     0.014          0.006   1.291
``u_counts``     0.097      0.045   0.071      0.001     0.022          0.016   0.253
``u_counters``   0.080      0.019   0.048      0.003     0.024          0.006   0.180
``u_ahb``        0.010      0.000   0.003      0.000     0.000          0.000   0.014
synchronizers    0.018      0.010   0.040      0.000     0.000          0.000   0.068
``u_slot_timer`` 0.000      0.001   0.001      0.000     0.000          0.000   0.002
others           1.527      0.000   0.045      0.004     0.232          0.015   1.824
total            2.594      0.148   0.966      0.124     1.280          0.064   5.178
================ ========== ======= ========== ========= ============== ======= =======

Workload run, mW:

================ ========== ======= ========== ========= ============== ======= =======
unit             clock tree gates   flop clock registers combinational  leakage total
================ ========== ======= ========== ========= ============== ======= =======
``g_link[*]``    0.474      0.049   0.128      0.161     0.346          0.002   1.159
``g_bank[*]``    1.189      0.136   0.447      0.367     4.654          0.008   6.802
``g_engine[*]``  1.444      0.144   0.669      0.799     5.524          0.005   8.587
``u_issue``      1.018      0.058   0.773      0.663     1.305          0.005   3.823
``u_counts``     1.567      0.223   0.674      0.469     0.534          0.014   3.481
``u_counters``   0.311      0.046   0.153      0.156     1.200          0.006   1.871
``u_ahb``        0.010      0.000   0.003      0.000     0.000          0.000   0.014
synchronizers    0.018      0.010   0.040      0.000     0.000          0.000   0.068
``u_slot_timer`` 0.000      0.001   0.001      0.000     0.000          0.000   0.002
others           1.527      0.000   0.045      0.004     7.047          0.013   8.637
total            7.558      0.666   2.934      2.619     20.611         0.053   34.445
================ ========== ======= ========== ========= ============== ======= =======

The clock network (tree, gates and flop clock pins) takes 3.71 of the 5.18 mW in the idle run (72%)
and 11.16 of 34.45 mW in the workload run. Leakage is 0.06 mW, so a change of threshold voltage
cannot move the ratio.

The tree by branch, mW with leakage (names as the tree builder gives them, ``N`` for an index):

================================ ======= ===== ========
branch                           buffers idle  workload
================================ ======= ===== ========
register tree leaves             47      0.892 0.892
  (``clkbuf_leaf_N_clk_regs``)
delay buffers on the gate tree   54      0.736 0.736
  (``delaybuf_N_clk``)
gate tree leaves                 31      0.532 0.532
  (``clkbuf_leaf_N_clk``)
trunks of both trees             15      0.212 0.212
behind a gate                    1,197   0.211 5.172
``hclk`` tree                    10      0.026 0.026
================================ ======= ===== ========

Activity in the idle run
------------------------

With the links up and no requests, the phase counter, the ``SLOTS`` counter (``slot_counter`` and its
``pending_q`` bit) and the gate enables were expected to toggle. The enable synchronizers do not toggle
in this window, since the enables stay constant. Outside that set, these registers toggle:

============================ ==== =================== ======================================
register                     bits toggles per bit/us  what it is
============================ ==== =================== ======================================
``u_issue.xbar_load``        1    417                 crossbar load strobe, once per slot
``u_counts.first_phase``     1    417                 phase decode of the count gates' enable
============================ ==== =================== ======================================

These RTL nets toggle as well, besides the phase copies in each unit and the clocks:

===================================================== ===== ===================
net                                                   bits  toggles per bit/us
===================================================== ===== ===================
``u_counts.count_row[*].tile[*].free_start``          1,024 417
``u_counts.row_free_start``, ``column_free_start``    64    417
``g_link[*].u_link.phase``                            64    625
``g_bank[*].u_bank.phase``, ``sweep_address[1:0]``    64    625
``g_bank[*].u_bank.u_ram.u_macro.raddr_in`` (bit 5)   16    833
``g_link[*].u_link.boundary_edge``                    32    417
``g_bank[*].u_bank.boundary_edge``                    16    417
===================================================== ===== ===================

The ``free_start`` terms follow ``row_free_start = first_phase ? row_free : row_free_held``. The held
copies load only when a request source is present, so in idle they keep their reset value while
``row_free`` is high, and every tile's term rises and falls once a slot. The bank read address carries
``phase[0]``, so each RAM sees a new read address every cycle. In all, 1,562 combinational cells switch
for 1.28 mW, mostly the phase fanout buffers, the bank address logic and the tile terms.

The clock pins of the 838 ungated registers take 0.878 mW, 17.0% of the idle power (18.7% with the
gated ones). By register:

====================================================== ========= =====
register                                               registers mW
====================================================== ========= =====
``u_issue.xbar_config``                                192       0.204
``u_issue.link_gnt_output``                            160       0.170
``u_issue.link_gnt_class``                             64        0.068
``u_issue`` issue, held and grant valid flags          192       0.204
``u_counts.arrival_counted``, ``refresh_valid``        64        0.068
``g_link[*].u_link.event_overrun``, ``reset_q``        64        0.068
``u_counters.slot_counter``, ``pending_q``             43        0.045
others (reset stages, synchronizers, phase)            59        0.051
====================================================== ========= =====

Largest idle consumer
---------------------

The largest consumer is the part of the ``clk`` tree that no gate can stop: 2.37 mW, 46% of the idle
power, and the same in the workload run. Within it, the register tree and the ungated flop
clock pins together take 1.90 mW (0.89 mW leaves, 0.13 mW trunk, 0.88 mW clock pins).

The cause is in ``grant_issue``. Its registers with a synchronous reset ahead of the load enable
(``xbar_config``, ``link_gnt_*``, ``issue_*``, ``held_*_valid``, ``issue_new_edge``, 608 flops) get no
gate from Yosys ``clockgate``, while the registers of the same unit with a plain load enable
(``issue_output``, ``held_output``) do. They land on the register tree beside the 32 macro clock pins
(25 fF each), which runs every cycle. The second cause is the tree itself: the 54 ``BUFx16f`` delay
buffers that the tree builder put on the gate tree to balance latency take 0.74 mW in both runs.

The fixes, each at its cause:

* RTL gating: fold ``reset_q`` into the load enable of the 608 ``grant_issue`` flops
  (``else if (reset_q | load) x <= reset_q ? '0 : d``), so that ``clockgate`` gates them like the rest
  of the unit.
* Tree structure: build the latency of the gate tree from smaller delay cells, or match the two trees'
  latencies less tightly, so that fewer ``BUFx16f`` delay buffers are needed.
* RTL: load ``row_free_held`` and ``column_free_held`` at every first phase, so that the ``free_start``
  terms hold while no request arrives.

Expected savings, estimated from the tables above (none of the fixes was run), mW:

================ =========== ================ =================
fix              idle        workload         idle over workload
================ =========== ================ =================
RTL gating       0.65 to 0.9 0 to 0.77        12.4 to 13.4%
tree structure   up to 0.74  up to 0.74       13.2%
``free_start``   up to 0.33  small            14.1%
================ =========== ================ =================

The first fix removes the flop clock pins of ``u_issue`` (0.653 mW) and part of the register tree's
leaves, less the clock pins of the new gates. Its workload saving depends on how often those registers
load, which this run does not give. The ratio column applies each fix alone. Any of the three brings
the ratio under 15%. The first is the fix at the cause and also keeps the register tree short.

Unchecked
---------

* None of the fixes was made or run, so the savings are estimates from this breakdown.
* The unit of a combinational cell comes from its loads, so cells that feed several units (the phase
  fanout) sit in ``others``, and the unit split of combinational power is approximate.
* The flop clock pin figure comes from a pass with zero data activity. It leaves out the clock net's
  own switching, which stays with the driving buffer or gate.
* Gate enables follow the timer's propagation of duty from the annotated registers, as in the check,
  not the dump.
* Only the typical corner and the two bench windows of the check were run.
* The cause of the missing gates was read from the RTL and the register list, not from the Yosys log.
