Class-1 ECO on the signed-off base
==================================

Run ``e9_class_eco`` is ``make class-eco`` on the final database of ``e9_routed_repair``, the signed-off
base, and ``make class-eco-signoff`` on its result. The revision's RTL is the base with
eco/class_priority.patch applied in ``build/eco/source``. Its synthesis gave 81,054 cells and the endpoint
values that the script must reproduce.

Patch
-----

In the revision only ``selected_class[0]`` of a bank changes (it is ORed with the threshold term T), so
each bank is patched on the nets that carry the class choice or its product with ``op_grant_q`` or
``op_valid_q``. The script simulates each bank against the revision's endpoint values and fails if any
bit differs after the edit.

========== ================================================================== ========
banks      patch points                                                       cells
========== ================================================================== ========
0 to 11    4 (two nets, two class-0 pins)                                     8 each
12         4                                                                  9
13 to 15   8                                                                  13 each
========== ================================================================== ========

The CONTROL bit joins chain 16 behind ``u_ahb.control_enable_reg``, and both synchronizer stages
join chain 2 behind ``control_enable_sync_reg``. The script's own count::

    class_priority: 164 cells added, 0 resized, 0 moved, 0 removed
    class_priority: 379 nets routed again, 76 patch points and 144 cells in 16 banks

The new cells were legalized with every other cell locked, so no existing cell moved. The 379 nets were
routed again incrementally (``flow/eco_route.tcl``, 12 threads).

The first attempt of this run wrote a netlist that sign-off could not read. The threshold gates and their
output nets had the same names (``class_priority_bank0_threshold0``), and Yosys stopped with ``Cannot
add cell ... because a signal with the same name was already created`` in rtl, structure and crossings.
The run was stopped, the nets were renamed (``..._out``), the script now refuses a new net or cell whose
name the other kind already holds, and the ECO was run again from the base.

Sign-off
--------

``make class-eco-signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` at 5cb2ff3, after the rerun from the base::

    SIGNOFF FAIL hasp_arb_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna,
    rebuilt, levels, faults, record

================================ ===================================================================
check                            result
================================ ===================================================================
equiv                            pass, the routed ECO netlist against the revision's RTL
frozen                           pass, ports, pins, pin order, outline and clock tree kept, with the
                                 three new sinks under ``except``
goals                            cells added 164, moved 0, removed 0, resized 0 (164 of 300);
                                 448 nets rerouted
bench, gatesim, rtl              pass (16 runs, with the class-1 run and the two extra benches)
coverage, mutants                100% lines, 99.2% branches; 93.3% and 90.0% in control
crossings                        pass, with ``control_class_priority`` through its synchronizer
slack                            setup +8.1 ps at SS, hold +19.2 SS, +13.4 TT, +5.0 FF
clocks                           slew 31.1 ps, port registers within 35.6 ps
IR drop, power                   0.92%, 112.4 mW
routing, drc, lvs                pass (deck on 66 of 330 windows)
electrical                       **fail**: slew 0.412 ns at SS against 0.32 on six pins
================================ ===================================================================

The slew miss is on the new synchronizer's output. The second stage, an SDFHx1 at (32.5, 79.1) um,
drove the four group buffers along the north row, the farthest at x = 175.6 um::

    fail slew/func/SS: 6 pins over; worst class_priority_sync_buffer_3/A 0.4121 ns (at most 0.32),
    class_priority_sync_buffer_2/A 0.4095 ns (at most 0.32)

The script now puts a BUFx12f beside the flop to drive the four group buffers, one cell more. The ECO
with that buffer was started from the base again (in ``build/eco2``) and had not finished routing when
this record was written, so it has no sign-off verdict yet.

The own checks on the same database, run by hand after the sign-off run, all passed:

============== ===============================================================================
check          result
============== ===============================================================================
x-check        PASS on the revision's RTL, 1,589 grant messages
scan shift     PASS, 17 chains of 56 to 412 flops, 1,595,356 comparisons
layout         PASS, SLVT 0 of 89,223 cells, outline 1.500, 831 ports on their sides
clock          ``clk`` 291.0 to 353.3 ps at SS (62.4 ps spread with the macro pins), 173.9 to
               215.6 ps at FF
idle power     PASS, 10.6% (3.199 of 30.170 mW at TT)
============== ===============================================================================

``make class-eco-signoff`` was stopped after the sign-off run: the scan target's prerequisites had
become older than the edited script, and make began the ECO again in ``build/eco``.

The views of this database were built and read back by ``make class-eco-views`` (VIEWS CHECK: PASS,
model within 0.8 ps of the block at every corner), and its LEF is equal byte for byte to the base's.

Unchecked
---------

- The ECO with the trunk buffer has not been routed or signed off.
- ``signoff run --release`` was not run on the revision, since it does not pass.
- The deck ran on sign-off's sample of 66 of the die's 330 windows.

Later
-----

The ECO with the trunk buffer was made again from a rebuilt base and signed off in run ``e10_release``
(runs/e10_release.rst), where electrical passed with a worst slew of 0.264 ns.
