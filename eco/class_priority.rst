Class 1 priority revision: RTL and bench
=========================================

The revision hasp_arb_eco serves class 1 ahead of class 0 in a VOQ of 1,024 or more class-1 cells while
``CONTROL.class_priority`` (bit 1) is set. Its behaviour at the ports and registers is given in Hasp-ARB
interface, section Class 1 priority (revision hasp_arb_eco). Here we keep how the revision is built from the base
sources and what its bench has shown.

Sources
-------

The base RTL, model, bench and design.json stay as they are, so the base database still rebuilds from them.
``class_priority.patch`` holds every change of the revision, and ``eco.mk`` applies it to a copy:

==================  ================================================================================
Target              Result
==================  ================================================================================
``eco-source``      ``$(ECO_BUILD)/source``: rtl, tb and models patched, and the revision's design.json
``eco-bench``       the twelve runs of that design.json and the two extra benches of the configuration
``eco-faults``      the class priority run on each wrong design in tests/cases/class_*.patch
``eco-synth``       ``$(ECO_BUILD)/synth/hasp_arb.v`` by the base synthesis rule on the patched files
==================  ================================================================================

``ECO_BUILD`` defaults to build/eco, which is where signoff/hasp_arb_eco.toml looks (its ``eco`` variable). The
patch must apply with no offset or fuzz, so any later edit of a patched base file shows up as a failed
``eco-source`` and not as a quietly different revision.

The RTL change is kept to what the layout change will add:

* ``u_ahb.control_class_priority``, one flop on the register clock gate that CONTROL and PORT_ENABLE share,
  reset by ``hresetn`` alone
* ``u_class_priority_sync``, two flops on ``enable_clk`` beside the enable synchronizers
* in ``class_select`` of each of the 16 banks, an OR of bits 15:10 of the class-1 count (16 bits, so 1,024 or
  more) and the changed priority of ``selected_class``

The bit has no slot register, so it takes effect at each grant's class choice and not at a slot boundary.

Bench
-----

The model chooses a grant's class in the cycle in which the bank does, phase 3 of the grant's slot for input 2b
and phase 0 of the next for input 2b+1, with its own copy of the two synchronizer flops. The total T does not
depend on the class, so only the decrement and the grant message's class field wait for that cycle. The
scoreboard keeps bit 1 of CONTROL, and both AHB reset helpers clear it.

Two base runs change:

* ``registers`` writes 0xFFFF_FFFD and 0xFFFF_FFFC to CONTROL where the base writes 0xFFFF_FFFF and
  0xFFFF_FFFE, so that the bit stays clear and the later expectations of that run hold. The class priority run
  covers writes of all ones.
* ``random +seed=2`` moves to an extra bench, since a bench has at most twelve runs. Sign-off's bench check runs
  only the twelve, and coverage and mutants run the extra benches too.

``+test=class_priority`` runs three parts, each from an empty core, because a port adds at most one cell a slot
and a VOQ takes 1,024 slots to fill:

* threshold: inputs 0 to 15 with the bit clear and 16 to 31 with it set, input i holding case i mod 6 of the
  table below. The first three grants of every VOQ must serve the classes listed.
* toggle: 600 slots with one arrival of class 0 or 1 a slot on every input and 37 writes that flip the bit at
  random hclk times. The model judges every grant. The run met 8,518 choices of class 1 and 10,259 of class 0
  between a queued class 0 and 1,024 or more class-1 cells, and fails below 200 of either.
* resets: AHB reset alone with the bit set, an AHB reset ended by a first access that sets it, and core reset
  alone with it set, each with an access in the first cycle after the reset ends.

====  ==========  ==========  ================  ================
Case  Class 0     Class 1     Bit clear         Bit set
====  ==========  ==========  ================  ================
0     0           1,023       1, 1, 1           1, 1, 1
1     3           1,023       0, 0, 0           0, 0, 0
2     0           1,024       1, 1, 1           1, 1, 1
3     3           1,024       0, 0, 0           1, 0, 0
4     0           1,025       1, 1, 1           1, 1, 1
5     3           1,025       0, 0, 0           1, 1, 0
====  ==========  ==========  ================  ================

Results
-------

All runs on the patched RTL, at 1.2 ns:

==========================================  ============================================================
Run                                         Result
==========================================  ============================================================
``make eco-bench``                          14 of 14 runs pass (12 of design.json, ``random +seed=2``,
                                            ``overflow``)
sign-off design                             14 of 14 items
sign-off bench                              16 of 16 items, the 12 runs among them
sign-off coverage                           lines 100.0%, branches 98.8%
sign-off mutants                            93.3% of 30 (survivors 12, 14), 90.0% of 20 in control
                                            (survivors 92, 95)
``make eco-synth``                          82,143 cells, flops 50 in ahb_slave and 122 at the top
==========================================  ============================================================

We also ran the unchanged base bench, with its own model, on the patched RTL. Twelve of its 13 runs pass.
``registers`` fails only where it reads CONTROL back after writing all ones, which now sets bit 1:

::

  BENCH FAIL CONTROL read 0x00000003, expected 0x00000001 (cycle 104, time 158300)
  BENCH FAIL CONTROL read 0x00000002, expected 0x00000000 (cycle 117, time 174300)

The base synthesis has 81,833 cells with 49 and 120 of those flops. The cell difference is mostly ABC's, since
units that the patch does not touch (match_engine) move by about as much as the banks. The mutant draw put one
mutant in class_select (a zero detect of class 2, caught by ``drain``) and none in the new logic.

Wrong designs
-------------

Each patch in tests/cases/class_*.patch breaks the patched RTL in one way and names the failures that the class
priority run must print. ``make eco-faults`` applies each to a copy of the patched sources:

================================  =========================================  ======================================
Patch                             Wrong design                               Failures seen
================================  =========================================  ======================================
class_threshold_1023              class 1 first from 1,023 cells             threshold with the bit set (8),
                                                                             link_gnt_class (20)
class_threshold_1025              class 1 first only from 1,025 cells        threshold with the bit set (5),
                                                                             link_gnt_class (20)
class_priority_ignored            class 1 first whatever the bit holds       threshold with the bit clear (7),
                                                                             after AHB reset (96)
class_priority_no_reset           bit not reset by hresetn                   link_gnt_class (20), CONTROL read (1)
class_priority_core_reset         bit also cleared by core reset             CONTROL read (2), after core reset (32)
class_priority_late               a third synchronizer flop                  link_gnt_class (20)
class_priority_data_bit           bit written from ``ahb_hwdata[2]``         threshold with the bit set (8), before
                                                                             AHB reset (96), bit set by the first
                                                                             access after AHB reset (96), after
                                                                             core reset (32), CONTROL read (3)
================================  =========================================  ======================================

Every named check of the run thus failed on at least one wrong design. The model's link_gnt_class comparison
prints at most 20 differences.

Two checks first passed on their wrong designs, because the access after each reset wrote CONTROL and so set the
bit afresh. After a core reset the run now refills VOQs to outputs that are disabled and starts the grants with a
PORT_ENABLE write, so CONTROL is not written between the reset and the grants. After an AHB reset a CONTROL write
is needed to resume scheduling, so a bit that survives the reset shows only in the CONTROL read before that write
and in the grants of edges still in flight, which the model judges.

Physical ECO
------------

``make class-eco`` patches the routed base database (build/flow/final.odb) with eco/class_priority.tcl and
finishes it with the base flow's own finish.tcl and gds.py into ``$(ECO_BUILD)``: final.odb, final.def,
final.v, final.spef and final.gds. ``make class-eco-scan`` shifts the new chains. No cell of the base is
addressed by its synthesized name. The script finds every object by a register name, a port or by simulation:

=====================================  ==========================================================================
Object                                 How it is found
=====================================  ==========================================================================
CONTROL.class_priority                 next to ``u_ahb.control_enable_reg``, on its leaf clock net and scan enable
its next state                         the D cone of CONTROL.enable copied, ``ahb_hwdata[0]`` (past its input
                                       buffers) swapped for ``ahb_hwdata[1]`` and the flop's own QN for the new one
synchronizer                           D cones of ``u_enable_sync.stage1[0]_reg`` and ``control_enable_sync_reg``
                                       copied, each new flop on the clk leaf of its counterpart
read-back                              the bit-0 read mux copied with CONTROL.enable swapped for
                                       enable XOR class_priority, XORed with the original, ORed into bit 1
bank class choice                      the nets of each bank that carry the class choice, by simulation
=====================================  ==========================================================================

The read-back needs no search for the read strobe. Bit 0 of the read mux is R & enable | T, where R is the
CONTROL read strobe and T the other registers' terms, which are 0 while R is 1. The copy with enable XOR
class_priority XORed with the original is therefore R & class_priority.

In the banks we patch on a functional cut at the class choice. While T (the synchronized bit AND bits 15:10 of
the class-1 count) is 1, class 1 is not empty, so found and ``selected_class[1]`` keep their base values and
``selected_class[0]`` becomes its base value OR T. Every endpoint of a bank therefore changes only through
``selected_class[0]``, which reaches the operand select (``op_grant_q ? selected_class[0] : op_class_q[0]``) and
the result_class flops.

The script simulates each bank (512 patterns a bit, in four rounds with other register values, with counts drawn
to reach the clip, the threshold, borrows across whole bytes and saturation) and lists the nets that carry one of
four signals or its inverse: ``selected_class[0]``, ``operand_class[0]``, ``op_grant_q & selected_class[0]`` and
``op_valid_q & selected_class[0]``. The smallest set of these nets, up to four, whose loads all move to the net
OR T, OR ``op_grant_q & T`` or OR ``op_valid_q & T`` is chosen, the cheapest in cells where several serve. An
inverted net gets AND NOT of its term instead. Each patch point costs one OR2, AND2 or OA21 on the flop's QN, and
T costs two NOR3 on bits 26 to 31 and an AOI21 or AO21 with the synchronizer's QN.

In every bank the nets alone fall short in the decrement, because synthesis also relies on class 0 being empty
whenever class 1 is chosen and reads class-0 data beside the class choice. The closest set is then completed by
pins where a net of class-0 data alone enters other logic. Each such pin is moved to its class-0-empty value
under ``op_grant_q & T`` or ``op_valid_q & T``, and the pins are added one at a time, best first, until the bank
matches. The log names each patch point, net or pin.

Every endpoint of the bank (flops, clock gates, register file inputs) is compared with the same simulation of
the synthesized revision, build/eco/class_priority_reference.txt, and the script fails if any bit of any round
differs after the edit. The D pins of the three new flops and ``ahb_hrdata[1]`` are checked the same way. Logic
that lost all its loads is removed. The synchronizer reaches the banks through one BUFx4 for each four banks.

==========  ================================================================================  =====
Banks       Patch points                                                                      Cells
==========  ================================================================================  =====
0 to 11     ``selected_class[0]``, inverse of ``op_grant_q & selected_class[0]``, two         8
            class-0 pins of one gate
12          ``operand_class[0]`` and its inverse, ``op_valid_q & selected_class[0]``, one     9
            class-0 pin
13 to 15    the same three nets, five class-0 pins                                            13
==========  ================================================================================  =====

The whole edit adds 164 cells and moves, resizes and removes none, against the budget of 300 for cells added
plus moved. Of them, 144 are in the banks, 4 are the synchronizer buffers and 16 are the new flops, their next
state and the read-back. The edit reroutes 379 nets and took 7 minutes on the routed base.

A T built from bits 25 to 30 instead is caught by the endpoint check at the first bank patched:

::

  class_priority: g_bank[8].u_bank differs from the revision after the patch (405 endpoint bits)

We also proved the bank logic of the edited database against the synthesized revision, outside the flow. For
each bank a script wrote the cone of its 144 endpoints, cut at flops, register files and ports, from
build/eco/class_eco.v (write_verilog of the edit's database) and from the revision's netlist, and Yosys
(miter of the two, sat -prove) found them equal in all 16 banks. The same comparison with the unpatched base
failed in banks 0, 8 and 12, the three that were tried.

The new flops join existing chains and keep the order of the other cells: CONTROL.class_priority behind
CONTROL.enable on chain 16 (hclk), and both synchronizer stages behind ``control_enable_sync_reg`` on its clk
chain, so that the first stage never ends a chain. The chain list is written to
``$(ECO_BUILD)/reports/scan_chains.txt``.

The routing follows the base flow's routed repair. Fillers are removed, new cells are legalized by
detailed_placement with every other cell locked, the wires of every net whose pins changed are destroyed, and the
incremental global route gives them guides. The base flow's eco_route stage (flow/eco_route.tcl) then routes them
in a process of its own, as in the base, and extracts. Its counts go to ``$(ECO_BUILD)/reports/eco_metrics.txt`` and
those of the edit to ``$(ECO_BUILD)/reports/class_eco_metrics.txt``.

signoff/hasp_arb_eco.toml keeps ports, pins, pin order, outline and the clock tree from the base database, and
bounds cells added plus cells moved at 300.

Open
----

* ``make class-eco`` has not run to the end. The edit ran on the routed base (build/flow/final.odb), but
  eco_route, finish and the GDS have not, so no routed ECO database, SPEF or GDS exists yet.
* The bank proof is combinational, with the flops as free inputs, and against the synthesized revision rather
  than its RTL. Sign-off's equiv has not run on the new edit.
* Not run: gatesim, rtl, equiv, crossings and every layout and timing check of hasp_arb_eco. The crossing entry
  for the new flop is written but untried.
* Mutants were drawn with the default seed only.
