Hasp-ARB plan
=============

Hasp-ARB is the scheduler of a 32-port cell switch with 400 Gb/s on each port, 12.8 Tb/s in all. Every port reports
each cell that it queues and gets back at most one grant per cell time. The block keeps the queue counts, decides which
input sends to which output, and gives the crossbar drivers the connection for each cell time. The control-link PCS is
outside the block and abuts its north and south edges.

Matching follows the pipelined parallel scheme of "Low-Latency Pipelined Crossbar Arbitration" (sections "FLPPR" and
"FLPPR Methods", method 3). Up to three matching engines each hold a partial matching. A matching starts empty in the
last engine, gains edges as it moves down one engine per slot, and is issued from engine 0. A queue asks no more
engines than it has cells that are not yet an edge (the request filter of section "Request and Grant Filtering"), so
no cell is granted twice.

The block is built flat in ASAP7 with 16 SRAM macros. What is seen at its ports and registers, cycle by cycle, is
specified in *Hasp-ARB interface* and is not repeated here.


Slot and throughput
-------------------

A cell is 240 bytes, or 1,920 bits, and takes 1,920 / 400 Gb/s = 4.8 ns on a port. We call this time a slot and run
``clk`` at 833.33 MHz, so that a slot is four cycles of 1.2 ns, numbered as phases 0 to 3.

The block must complete one full matching per slot, which at full load, with every VOQ backlogged, means 32 grants per slot. The workload run of
the testbench measures it (``bench_grants_per_slot``, at least 32). Each engine runs two iterations per slot, each a
grant cycle and an accept cycle, and a matching spends one slot in each engine. A matching therefore sees
2 x ENGINES iterations before it issues.

=======  ======================
ENGINES  Iterations per matching
=======  ======================
1        2
2        4
3        6
=======  ======================

The reference puts the number of iterations that a parallel matcher needs at log2 N, which is 5 for 32 ports (section
"OSMOSIS Arbitration").


Slot pipeline
-------------

A phase counter starts when core reset is released, and the edge after phase 3 is the slot boundary. Work moves
through the block in these steps.

* The link pin register catches a request. At the next boundary the arrival moves into the slot register of its bank
  and waits there for the bank operation. A request caught on the boundary edge itself moves one slot later.
* In phase 0 the count update forms the corrected ungranted count of each VOQ from the previous slot's arrivals and
  edges, and the filter turns it into requests to the engines. The requests are held for the slot.
* Each engine runs grant in phase 0, accept in phase 1, grant in phase 2 and accept in phase 3.
* At the boundary engine 0 passes its matching to the issue register, engine k takes the matching of engine k+1, and
  the last engine starts empty. The round-robin pointers stay with their engine.
* Each bank does four operations per slot. The arrivals of its two inputs come in phases 0 and 1, and the grants of the
  matching issued at the start of the slot in phases 2 and 3. An operation reads in its phase and writes at the end of
  the next cycle.
* The grant messages and the crossbar configuration leave together in phase 2 of the following slot, once all 32 bank
  results are known.

Latency
~~~~~~~

The uncontended latency runs from the cycle in which a request is driven to the cycle in which its grant is at the
pins. It depends on the phase k of the request.

=====================================  ==========  =====
Step                                   k = 0 to 2  k = 3
=====================================  ==========  =====
Wait for the boundary                  4 - k       5
Matching in engine 0                   4           4
Issue register to grant at the pins    6           6
Total                                  14 - k      15
=====================================  ==========  =====

The six cycles after the issue hold the bank's two arrival operations and two grant reads, the class choice of the
second read and the output register. The worst case is 15 cycles against the 18 that the specification allows
(``bench_max_latency_cycles``). The three spare cycles are room for one wire stage, should the layout need it (for
example between a bank row and its grant outputs). Such a stage would change the interface note first.


Units and size
--------------

=====================  =======  ==================================================================================
Unit                   Copies   Contents
=====================  =======  ==================================================================================
``link_input``         32       pin register, enable and overrun checks, arrival to its bank and its row of counts
``voq_bank``           16       ``voq_ram`` with one ``fakeregfile_64x64``, read-modify-write pipeline, ``class_select``
``ungranted_counts``   1        the 32 x 32 two-bit counts u(i,j), the count update and the request filter
``match_engine``       ENGINES  32 grant and 32 accept arbiters, pointers, the partial matching, new-edge flags
``grant_issue``        1        issue register, crossbar configuration, grant messages
``slot_timer``         1        phase counter, bank clear sweep after reset, the enables that govern each slot
``ahb_slave``          1        AHB-Lite slave and the registers in ``hclk``
``event_counters``     1        counters in ``clk`` and the held snapshot
=====================  =======  ==================================================================================

Each arbiter is a ``round_robin_arbiter`` of 32 ways, built as two 16-way halves. The SRAMs, clock gates and
synchronizers sit behind the wrappers ``voq_ram``, ``clock_gate``, ``synchronizer`` and ``reset_synchronizer``.

Cell estimate
~~~~~~~~~~~~~

These are plan estimates of placed instances per copy.

==================================================  =======  ========
Unit                                                Copies   Per copy
==================================================  =======  ========
``match_engine``                                    ENGINES  16,000
``ungranted_counts`` with the filter                1        18,000
``voq_bank``                                        16       700
links, issue, slot timer, AHB slave and counters    1        4,500
==================================================  =======  ========

The sum is 49,700 with one engine, 65,700 with two and 81,700 with three, which we round to 50,000, 66,000 and 82,000.
Not yet in these figures are the filter's edge decoders (about 1,000 per engine), the hold buffers at the macro inputs
and the clock tree and repair buffers.

Each macro has 142 data and control inputs. The write data is one 16-bit value repeated over the four class lanes,
and the write mask is four class enables. The inputs therefore come from 34 nets (16 data, 4 class enables, two 6-bit
addresses, two enables). At three to five hold buffers a net, that is 1,600 to 2,700 buffers over the 16 macros.

Engine count
~~~~~~~~~~~~

``ENGINES`` is the sizing parameter. It may be 1, 2 or 3 and is planned at 2. At the first synthesis we take, for each
value, the synthesized instance count plus the expected tree, hold and repair buffers, and set ``ENGINES`` to the value
whose placed-instance estimate lies nearest 50,000. Placement then confirms the count. The table and the choice below
are filled in from that run.

=======  =====================  =======================  ===============  ==================
ENGINES  Synthesized instances  Expected added buffers   Placed estimate  Run
=======  =====================  =======================  ===============  ==================
1        83,278                 8,600                    91,878           synth_engines
2        123,745                11,209                   134,954          synth_engines
3        170,998                14,159                   185,157          synth_engines
=======  =====================  =======================  ===============  ==================

We chose ``ENGINES`` = 1. It lies nearest 50,000, although 1.8 times above it. The engine came out at 27,000 cells
against the 16,000 planned, and the counts with their filter at 34,000 against 18,000, so that even one engine
exceeds the estimate. The first placement (run e1_place) confirmed 86,922 cells. The record is
runs/synth_engines.rst.

Planned size
~~~~~~~~~~~~

The specification's estimate of about 50,000 placed instances cannot be reached by any engine count. Without engines
the block is about 43,000 cells, and each engine adds about 40,000 (27,000 in the engine and 13,000 to 19,000 in the
request filter that serves it). The design is neither padded nor cut to meet the figure, so the planned size is the
count measured at ``ENGINES`` = 1: about 82,000 synthesized instances (81,833 on the frozen RTL) and about 91,000
placed ones (90,613 in the detailed route of run e6_route). The sign-off limit of 100,000 cells stands for that size.


Timing budgets
--------------

Setup is closed at the slow corner (SS, 0.63 V, 100 C) with 5% derates on cells and nets, early and late, and 10% on
the SRAM, which has only a typical view. Hold is also closed at the fast corner, with 10 ps of uncertainty. For a path
between two flops in ``clk`` we derive the room for logic and wire from the scan flop SDFHx1 (RVT, 20 ps slews, about
5 fF) of the kit's slow Liberty.

================================================  =========
Item                                              ps
================================================  =========
Period                                            1,200
Setup uncertainty                                 -30
Flop setup                                        -35
Skew and derate on the unshared clock tree        -25
Left for clock to output, logic and wire          1,110
Same before the 5% late derate (1,110 / 1.05)     1,057
Flop clock to output                              -110
Logic and wire                                    about 947
================================================  =========

The skew allowance is a plan figure. LVT cells are faster than these RVT figures. Synthesis maps to LVT and RVT, and
SLVT is used only on paths that miss, to keep it at or under 35% of cells (counted on the routed netlist).

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Path
     - Contents
     - Budget
   * - Grant cycle, phase 0
     - corrected count from the previous slot's edges and arrivals, engine filter, request mask, two 16-way halves,
       final choice at the centre line, encode, column wire
     - logic and wire under 0.95 ns
   * - Grant cycle, phase 2
     - held requests, request mask, halves, final choice, encode, column wire
     - under 0.95 ns, shorter than phase 0
   * - Accept cycle, phases 1 and 3
     - index decode, two 16-way halves, final choice, matching and pointer update, row wire
     - under 0.95 ns
   * - Count update, phase 0
     - edge decodes against each engine's matched output, refresh from the returned total, saturating sum into u
     - under 0.95 ns
   * - Bank read to write
     - macro read, class choice, 16-bit increment or decrement, hold buffers, write setup
     - about 0.88 ns of 1.145 ns
   * - Link input
     - input buffer and wire to the pin register, its setup
     - 690 ps inside
   * - Link output
     - flop at the pin, wire, output buffer into 4 fF
     - 690 ps inside
   * - Crossbar output
     - flop on the east edge, output buffer into 10 fF
     - 570 ps inside
   * - AHB input and output
     - address and data capture, read data mux behind the captured address
     - 2,100 ps inside
   * - Shift, both clocks
     - scan flop to scan flop, scan ports
     - 6.97 ns inside, hold binds

The port budgets are the period less the outside delay and the setup uncertainty: 1,200 - 480 - 30 = 690 ps for the
links, 1,200 - 600 - 30 = 570 ps for the crossbar, 4,000 - 1,800 - 100 = 2,100 ps for AHB and
10,000 - 3,000 - 30 = 6,970 ps for every port in shift. They count from the mean clock arrival at the port registers,
so the tree's insertion delay is not in them, but a port register clocked away from the mean loses the difference. We
keep the link and crossbar flops on leaves close to the mean.

Bank read to write
~~~~~~~~~~~~~~~~~~

This path starts at the macro's read clock and ends at its write clock one cycle later. There is no bypass on it,
because operations on one word are two phases apart (see *Hasp-ARB interface*, section "VOQ counts").

===============================================================  =========
Step                                                             ps at SS
===============================================================  =========
Macro read, 218 ps in the typical view with the 10% derate       240
Class choice, lane select, 16-bit increment or decrement         about 470
Hold buffers at the macro inputs, about 110 ps derated           116
Macro write setup                                                50
Sum                                                              about 876
Available, 1,200 - 30 uncertainty - 25 clock                     1,145
Margin                                                           about 270
===============================================================  =========

The logic figure is an estimate of about twelve gate levels. The margin is where the class-1 rule goes.

At the fast corner each macro input needs about 65 ps of hold, of which a scan flop's clock to output gives about
30 ps. Each flop-driven input therefore gets three to five buffers. The write data and class enables come from the
macro's read through the class choice, whose delay is far above the hold need. The exception is the clear sweep's
constant, which enters from a flop. If the hold repair buffers such a net at the macro pin, the delay lands on the bank
path, and the budget keeps the full 110 ps until the placed run shows where the buffers went.


Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The outline is a 3:2 rectangle with its long edges north and south, facing the SerDes rows. Utilization is 47%,
counted as standard cells and macros over the core area. We size it with these plan assumptions:

* 0.1 um2 per placed instance on average, scan flops included (SDFHx1 is 0.36 um2, most gates 0.04 to 0.1 um2)
* 16 macros of 8.36 x 28 um = 234 um2, 3,745 um2 in all
* core area A = (cell area + macro area) / 0.47, width W = sqrt(1.5 A), height H = W / 1.5

=======  =========  =========  ============  ==============  ============  ============
ENGINES  Instances  Cells um2  Core um2      W x H um        Channel um    Field um
=======  =========  =========  ============  ==============  ============  ============
1        50,000     5,000      18,600        167.1 x 111.4   12.5          55.4
2        66,000     6,600      22,000        181.7 x 121.1   14.4          65.1
3        82,000     8,200      25,400        195.3 x 130.2   16.1          74.2
=======  =========  =========  ============  ==============  ============  ============

The outline is fixed at RTL freeze from the placed scan netlist of the chosen ``ENGINES`` and does not move after that.
The RTL was frozen at commit b4bb6c6. The outline was computed from the placed scan netlist of the commit before it
(80e1fd1, 9,845 um2 of cells after placement repair, 3,745 um2 of macros), which gives 28,915 um2 of core at 47%.
On the 0.432 by 2.16 um grid with a 3:2 die that is a core of 209.52 x 138.24 um (28,964 um2) in a die of
213.84 x 142.56 um. The frozen RTL placed on it with 9,978 um2 of cells besides the taps after placement repair, which
with taps and macros is 47.9% of the core (run ``e4_frozen``). From the freeze on, an RTL change needs a reason from a report, a review or a failing test.
The one change since took the registers with load enables out from behind the coarse clock gates, for the clock
tree of run ``e5_nested_gates``. That RTL places at 9,795 um2, 47.3% of the core.

Macro rows and channels
~~~~~~~~~~~~~~~~~~~~~~~

Banks 0 to 7 stand in a row along the north edge and banks 8 to 15 along the south edge, so that each bank sits between
the pins of the two ports whose counts it holds (bank b holds inputs 2b and 2b+1). A macro stands with its 28 um side
running north to south and has all its pins on that long side, on M4. Each bank faces its pins into its channel,
which holds the read-modify-write logic and the registers of its two ports.

A row is eight equal slots of one macro and one channel, and the channel width is W / 8 - 8.36 um.

* 181.7 / 8 - 8.36 = 14.4 um with two engines, which the plan calls about 14 um
* 167.1 / 8 - 8.36 = 12.5 um with one engine
* 195.3 / 8 - 8.36 = 16.1 um with three engines

A 14 um channel at one engine would need 8 x (8.36 + 14) = 179 um of edge against 167 um. The channel width goes
with ``ENGINES``. At 47% every channel keeps spare room beside its bank logic, which the class-1 rule uses.

Crosspoint field
~~~~~~~~~~~~~~~~

The field between the macro rows is H - 2 x 28 um high and spans the width. It holds the 32 x 32 crosspoints, with
input rows 0 to 15 in the north half, rows 16 to 31 in the south half and output columns 0 to 31 from west to east.
Each engine is spread over the whole field, and a crosspoint tile holds its VOQ's count and filter and its slice of
each engine.

A 32-way arbiter is built as two 16-way halves, one in each half of its column (grant) or row (accept), with the final
choice at the centre line. From each half only a valid bit, a 4-bit index and a wrap bit reach the final choice, and
the result returns as a valid bit and a 5-bit index that the tiles decode. About 12 wires per row and engine thus
cross the vertical centre line, on the horizontal layers M4 and M6.

We count three quarters of those tracks as usable, because the via stacks from the M5 straps down to the rails cut the
M4 tracks above the rails and the M6 straps take part of M6. With the ASAP7 pitches of 48 nm on M4 and 64 nm on M6, a
field of height F has F x (1 / 0.048 + 1 / 0.064) tracks.

=======  =======  ======  ======  ===========  ======  =====  ====
ENGINES  F um     Tracks  Usable  Arbiter      Other   Total  Use
=======  =======  ======  ======  ===========  ======  =====  ====
1        55.4     2,019   1,514   384          530     914    60%
2        65.1     2,375   1,781   768          530     1,298  73%
3        74.2     2,704   2,028   1,152        530     1,682  83%
=======  =======  ======  ======  ===========  ======  =====  ====

The arbiter wires are 32 rows x ``ENGINES`` x 12. The 530 other wires are the plan's allowance for signals that cross
for other reasons, such as the crossbar configuration on its way east, enables and counter events from the west, and
scan and reset distribution. We take it as the same for every ``ENGINES``. Three engines leave the least room. The grant
columns cross the horizontal centre line on M5 and M7 over the full width, which gives about 5,000 usable tracks at two
engines for a similar demand. That line does not bind. The global route of the first placement checks these counts,
and it must show no overflow.

Pins
~~~~

=====  ==============================================  =====  ======  ===================================
Edge   Ports                                           Pins   Layers  Room at two engines
=====  ==============================================  =====  ======  ===================================
North  links of ports 0 to 15, 16 pins a port          256    M5, M7  32 pins on each 14.4 um channel top
South  links of ports 16 to 31                         256    M5, M7  as north
East   ``xbar_config``, ``xbar_load``                  193    M4, M6  65 um beside the field
West   AHB (86), clocks and resets (4), test (36)      126    M4, M6  121 um
=====  ==============================================  =====  ======  ===================================

A link pin group has 0.45 um a pin at two engines and 0.39 um at one, eight or more M5 tracks of 48 nm a pin. The east
edge has 0.34 um a pin beside the field at two engines and 0.29 um at one, six or more M4 tracks. The edge above the
macros is free on M5 and M7 as well, because the macro obstructs only M1 to M4. The link registers sit at the channel
tops and the crossbar output flops along the east edge. The AHB slave, synchronizers, counters, clock entry and test
ports sit on the west edge.


Clocks, resets and test
-----------------------

Clocks
~~~~~~

Two clocks enter on the west edge, ``clk`` at 1.2 ns for the core and ``hclk`` at 4.0 ns for the AHB slave. They are
asynchronous. Only the enables, the ready level and the snapshot handshake cross between them, each through a
``synchronizer``, and the held snapshot is read only after its handshake has crossed back. The snapshot handshake is
four-phase: a request level in ``hclk``, an acknowledge level and a done flag in ``clk``. The done flag changes only at
the edge at which the acknowledge changes, so the AHB side reads it, like the held data, only after the acknowledge has
crossed. A copy needs a rising request and a core out of reset, so no reset alone starts one, and the rules in reset
are in the Hasp-ARB interface, section Resets.

The ``clk`` tree serves the whole block. The SRAM clock pins (``rclk`` and ``wclk``, both on ``clk``) are kept off the
separate macro tree that the tree builder would make and join the register tree next to their bank flops, because the
bank read-to-write path and the macro input hold both assume that a macro is clocked with its bank. The ``hclk`` tree
stays in the west region.

Clock gating
~~~~~~~~~~~~

* Coarse gates are written in the RTL through the ``clock_gate`` wrapper, one per engine, one per bank pipeline and one
  per group of count rows.
* Fine gates come from Yosys ``clockgate`` on register enables, for groups of four flops or more.
* A register with a synchronous reset takes the reset into its load enable
  (``if (reset_q || load) x <= reset_q ? '0 : d``). A reset written ahead of the enable must act while the gate is
  closed, so ``clockgate`` leaves such flops on ``clk``. In run ``e6_route`` this kept 608 flops of ``grant_issue``
  clocked in every idle cycle.
* No register with a load enable of its own is clocked behind a coarse gate. Synthesis would give it a second gate
  in series, and the tree builder delays every other register to meet the deepest gated branch. Such registers run
  from ``clk`` with the coarse enable in their load condition (run ``e5_nested_gates``).
* The flow copies each gate that drives more than 20 registers once per cluster of its registers and places each
  copy at its cluster's centre, so that every gate drives one leaf of the tree.
* Two RTL gates are kept as leaves for the class-1 rule, whose new flops must join an existing gate after netlist
  freeze. In ``hclk``, one gate clocks ``CONTROL`` and ``PORT_ENABLE`` together and opens on a write to either
  register and in AHB reset, so a later ``CONTROL`` bit is loaded by every write to offset 0x000 and cleared by
  reset. In ``clk``, one gate clocks the enable synchronizers and opens in every cycle out of core reset, so a later
  synchronizer on it samples continuously. Each leaf has room for the three flops of the rule.
* All gates are ICGx cells with ``scan_en`` on the test enable. Yosys ties the test enable of the gates it inserts low,
  so the scan step connects every ICGx SE pin to ``scan_en`` by query, and the scan check fails on a tied one.

With the links up and no requests, only the phase counter, the ``SLOTS`` counter, the enable synchronizers and the gate
enables toggle, besides the clock trunk up to the gates. This is how the idle standard-cell power is to stay at or under
15% of the sustained run's. The ratio comes from two power runs on the routed netlist, one with the activity of the
idle testbench run (``test=idle``) and one with the workload run (``test=workload``).

Resets
~~~~~~

Each domain has its own reset, and either can be asserted alone.

* ``rst_n`` is asserted asynchronously and released through a ``reset_synchronizer`` of two flops and then two
  registered stages, the second copied per region so that no single reset net spans the block. The core logic uses
  synchronous reset, because the ASAP7 scan flops have no reset pin. The block leaves reset on the fourth ``clk`` edge
  after release.
* ``hresetn`` is released through its own ``reset_synchronizer``, and the AHB logic leaves reset two ``hclk`` edges
  after release.
* The synchronizer flops are not scanned. In test mode they are bypassed and the tester drives both resets.

Test modes and scan
~~~~~~~~~~~~~~~~~~~

=====  =============  ===========  =======  =======  ====================================
Mode   ``test_mode``  ``scan_en``  clk      hclk     Outside delay at the ports
=====  =============  ===========  =======  =======  ====================================
func   0              0            1.2 ns   4.0 ns   480 ps links, 600 ps crossbar, 1.8 ns AHB
shift  1              1            10 ns    10 ns    3.0 ns at every port
=====  =============  ===========  =======  =======  ====================================

Full scan uses SDFH flops. They have only an inverted output, and each scan cell inverts the bit that it passes on.
Chains stay in one clock domain, 16 balanced chains in ``clk`` on ``scan_in[15:0]`` and ``scan_out[15:0]``, and one in
``hclk`` on bit 16. They are stitched after global placement, in placement order. No chain ends on the first stage of
a synchronizer, and the reset synchronizers stay out of the chains. Each ``clk`` chain holds about a sixteenth of the
``clk`` flops, a count that the scan netlist gives. Yosys would map some flops to DFFHQx4, which has no scan twin,
and that cell is kept out of synthesis. No multicycle path is planned.


Power grid
----------

Signals use M1 to M7, and M8 and M9 carry power only. VDD and VSS have the same grid.

=====  =======================================  ========  ====================================
Layer  Use                                      Width um  Pitch per net um
=====  =======================================  ========  ====================================
M1     rails on the cell rows                   0.018     0.54
M2     rails over M1                            0.018     0.54
M5     vertical straps                          0.12      5.4, and 1.44 over the macros
M6     horizontal straps                        0.288     21.6
M8     horizontal mesh                          1.6       5.4
M9     vertical mesh, the block's supply pins   1.6       21.6
=====  =======================================  ========  ====================================

Via stacks join the rails to the M5 straps, and each M5 strap joins the M6 and M8 straps that it crosses. M6 and M8
run the same way and meet only through M5. M8 and M9 join where they cross. Each macro joins through its M4 supply
bars, which M5 straps of its own cross at a pitch of 1.44 um. The pitches follow from these loads:

* M6 stays sparse, since it carries signals across the centre.
* The macros' 1.5 mW each is the worst load, so M8 runs at the M5 pitch over them. The flow's estimate of the drop
  fell from 2.7% to 0.9% when M8 went from 10.8 to 5.4 um.
* With the M5 to M8 stacks held to eight rows of cuts, the drop at the macros rose to 1.13% (VDD) and 1.24% (VSS)
  at sign-off, over the block's share. Twice the macro straps, and so twice the stacks over each macro, took the
  flow's estimate to 0.93% and 1.06%, and set the 1.44 um pitch.
* The field's M5 straps stay at 5.4 um rather than the stock 2.16 um, because each via stack cuts the M4 tracks
  above the rails, and M4 is the scarce layer at the centre line.

Drop estimate
~~~~~~~~~~~~~

The sign-off drop is the static drop at the typical corner (0.7 V) with the workload's power, fed from the M9 pins,
with each SRAM at 1.5 mW. The block's share is 1% per rail (7 mV at 0.7 V), which leaves 2% of the specification's
3% to the chip grid above the M9 pins. Before a routed run gave the power, we sized the grid for about 0.6 uW per
placed instance in the sustained run, most of it clock:

* Standard cells, 66,000 x 0.6 uW = 40 mW, 57 mA at 0.7 V, or 3.1 uA/um2 over the 18,300 um2 outside the macros. We
  design for twice that, 6.2 uA/um2, in the crosspoint field.
* SRAM, 1.5 mW each, 2.1 mA over 234 um2, 9.2 uA/um2.
* Block, about 64 mW, 91 mA per rail.

The drop analysis of the routed run replaces the estimate. Run ``e20_signoff`` measured 0.95% (6.62 mV) on the
worst rail, VDD, inside the share (an estimate, since the register files' power is their stated 1.5 mW).

Hierarchy
---------

The block is one flat level with no hardened sub-block. Sign-off times it whole, and no flat-timing script across a
hierarchy is needed.


Verification
------------

The testbench checks every grant, crossbar load and register access against a cycle-exact reference model, on the
runs that design.json lists. The probe bench adds a white-box check that the held snapshot never changes under a
counter read. Sign-off's mutation check leaves these mutants alive, and we found no port-level effect for any of
them:

* ``u_enable_gate`` always open. The enable synchronizers then also sample during core reset, but their outputs are
  used only in phase 3, and from cycle 1 on they match those of the gated version.
* ``sched_enable_slot`` reset to 1. It is used only together with ``port_enable_slot``, which is 0 until boundary 1
  in both versions, so no request can form before both hold the synchronized values.
* The load condition of ``refresh_column`` inverted. The column is read only at phase 0 of a slot with a refresh, and
  the value that it copies changes only at a boundary, so it holds the same value at phase 0 either way.
* The load condition of a bank's ``op_local_q`` inverted (at ba0a901). It only picks which of the bank's two
  overflow-event bits is set, and ``COUNT_OVERFLOW`` adds both, so the count at the port is the same.

These arguments come from reading the RTL and from the twelve main runs passing on each mutant. They are not
proved formally.

Spare cells
-----------

A change found after the masks are made can be made in metal alone only if gates wait for it in the layout. We place
spare groups in the base for that. Their mix follows the changes that this block is likely to take: a decode term
or a qualifier added to an AHB response or a register load, an inverted or gated enable, a compare bit in a bank's
read-to-write logic, a counter or status bit, or a register stage on a late path.

=================  ==========================  ======  =============================================================
Function           Cell                        Count   Use
=================  ==========================  ======  =============================================================
NAND2, NOR2        NAND2x1, NOR2x1 (RVT)       1 + 1   decode terms and qualifiers
Inverter           INVx1                       2       polarity, and the select of the multiplexer
AOI21, OAI21       AOI21x1, OAI21x1            1 + 1   an extra term on an existing AND or OR
AOI22, OAI22       AOI22x1, OAI22x1            1 + 1   two terms at once
XOR2, XNOR2        XOR2x1, XNOR2x1             1 + 1   compares, parity and counter bits
Multiplexer        AO22x1 with one inverter    1       a load enable or a bypass
Buffers            BUFx2, BUFx4                1 + 1   a stronger or a longer net
Scan flop          SDFHx1                      1       a register stage or a status bit
Low tie            TIELOx1                     1       holds every input of the group
=================  ==========================  ======  =============================================================

The kit has no multiplexer cell, so AO22 with one of the group's inverters on its select serves as one. The kit's
AOI and OAI cells with one two-input term are AOI21 and OAI21, which have three inputs, and AOI22 and OAI22 take two
such terms. Only the x1 drives and larger are used, as in synthesis, and RVT keeps their leakage low.

A group is 15 cells and 1.85 um2. The routed base of run ``e12_clean`` holds 10,456 um2 of standard cells, so 1%
is 105 um2, or 56 groups (103.7 um2). That adds 0.36 points to the utilization at placement, which the floorplan
check reads as 47.7% against the band of 46% to 48%.

Placement
  The groups are placed after global placement, when the logic has found its place. Each of the 16 banks first
  gets one group at the centroid of its own cells, which stand in its channel beside the macro, since the bank's
  read-to-write logic is where a counting or class rule would change. The other 40 are spread by area: the core is
  cut into 12 by 8 tiles of about 17.5 um, the tiles are visited row by row in a serpentine, and each tile takes
  the groups that its running share of the placed cell area rounds to. A group starts at its bank's or its tile's
  logic centroid, as two short rows of cells, and detailed placement then finds it legal sites. So the AHB slave
  and counters in the west, every channel, the engine field, and the grant issue and crossbar registers in the
  east all get groups, the field in proportion to its cells. No row lies inside a macro halo, and the place stage
  stops if a spare cell lands in one. The stage writes the spare cells and their places to reports/spares.txt.

Ties and protection
  * Every input of a group is tied to the group's own low tie, the flop's clock, data, scan input and scan enable
    included. Every output is open.
  * The gates and the tie are ``dont_touch``, and so is the tie net, so that buffer removal and repair leave them
    alone. The flop is not, since the clock tree builder stops on a ``dont_touch`` flop.
  * A tied flop has no clock, so no timing check and no clock tree sink. The floorplan and scan check counts tied
    spare flops apart and leaves them out of the chains and of the scan enable. Once a change uses one, it is judged
    as every other scan flop.
  * A change that needs a register takes a spare flop's clock pin off its tie and joins it to an ungated leaf net
    of its clock, or to the leaf of the clock gate whose enable suits the new register, as the new flops of
    ``hasp_arb_eco`` joined existing leaves. Its scan enable moves to ``scan_en``, and it is threaded into a chain
    of its own clock next to a flop of the same leaf, with the chain's length and inversion taken from the netlist
    by the scan checks. Hold in shift must then be met by the group's two buffers, since no delay cell can be
    added. All of these are metal changes.

Equivalence and timing see no spare, since a tied cell with open outputs drives nothing. ``make cell-count`` counts
the spares apart from the logic.

Class-1 rule (ECO)
------------------

The class-1 rule arrives after netlist freeze and ships as a second revision, ``hasp_arb_eco``, beside the base
``hasp_arb``. A new ``CONTROL`` bit (bit 1 in the plan), reset to 0, turns it on. With the bit set, each bank's
grant-time class choice serves class 1 ahead of class 0 once the class-1 count is 1,024 or more, which is an OR of
count bits 15 to 10.

The change consists of:

* the ``CONTROL`` bit in ``hclk`` and a two-flop ``synchronizer`` in ``clk``, three flops in all,
* in each of the 16 banks, the threshold detect and the changed priority in the ``class_select`` cone, about 100 gates
  over the block,
* the buffers that carry the synchronized bit from the west edge to both bank rows.

It may add or move at most 300 cells. Floorplan, macros, clock tree and scan order stay frozen. The new flops join an
existing clock-gate leaf (that of the ``CONTROL`` register in ``hclk`` and that of the enable synchronizers in ``clk``)
and an existing chain (chain 16, and a ``clk`` chain away from its end). The rule needs a few cells per bank, well
within the spare room of each channel.

The added logic sits on the bank read-to-write path, inside its margin of about 270 ps. The threshold detect runs
beside the zero detects, and the path grows by about two gate levels, under 100 ps (estimate).

The base RTL and scripts stay as they are, so that make still rebuilds the frozen database. The RTL change is a patch
in ``eco/`` that make applies to a copy, and the ECO is a script on the routed database. The ECO netlist is proved
equivalent to the patched RTL and signed off at the same targets under the ECO's configuration, which lists what
is frozen.

Read-only write error (metal-only ECO)
--------------------------------------

The third revision, ``hasp_arb_metal``, answers a write to a read-only register (``STATUS`` and the counters,
0x008 and 0x010 to 0x038) with the two-cycle ERROR response, as it answers a transfer to an unmapped address.
*Hasp-ARB interface* specifies it. It is made after the base masks, so it uses spare cells only: no cell is added,
removed, moved or resized, the base layers and fill stay, and only routing masks change.

The change adds one term to the address-phase check that the slave registers in ``data_illegal``:

    read_only = (haddr[5:2] == 2) || (haddr[5:2] >= 4)
    data_illegal_next = base check || (hwrite && read_only)

``data_illegal`` already blocks the register write, the snapshot start and the read data, and drives the ERROR
response, so nothing else changes. It loads only at a selected NONSEQ or SEQ address phase (``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]``), which qualifies the new term as it qualifies the base check: an IDLE or BUSY
beat, or a transfer to another slave, leaves it alone whatever the address and ``ahb_hwrite`` show.

In gates, with w the word address ``ahb_haddr[5:2]`` and t one input term of the base check's OR:

=========  ===================================  ================================
Spare      Inputs                               Output
=========  ===================================  ================================
INV        w[0]                                 not w[0]
NAND2      w[1], not w[0]                       not (STATUS decode of w[1:0])
NOR2       w[3], w[2]                           w below 4
NAND2      w below 4, not STATUS                ``read_only``
AOI21      ``ahb_hwrite``, ``read_only``; t     not (t or the new term)
INV        AOI21 output                         t or the new term, into the OR
=========  ===================================  ================================

``data_illegal`` sits behind the address-phase clock gate of the slave, so its D input is the check itself, an OR of
terms, and the six gates go in front of one input of that OR. The inputs come from the buffered ``ahb_hwrite`` and
``ahb_haddr`` nets, which already run through the slave. The path is an AHB input path with 1.8 ns of outside delay
in the 4 ns ``hclk`` period, so six more gates are well inside it.

The script picks the spares by query: for each function, the nearest free spare to the cells that it joins. Only
the nets whose pins change are routed again, each whole: the net of the pin that the new term joins, the new nets,
the input nets that gain a load, and the tie nets of the groups used. Every other net is held as fixed wiring, so
the router moves nothing else. ASAP7 pins are on M1, M2 runs across and M3 up and down, so a join between rows
needs at least V1 with its M1 landing, M2, V2 and M3. The script therefore takes each input from the net of the
port's buffer chain that already runs on the change's layers only, and joins the new term where the base check's OR
takes an input whose net does so too, where the flop's D net runs higher. The change's layers are M2 to M4, since
every net that carries ``ahb_haddr[3]`` or ``ahb_haddr[4]`` on the base reaches M4. So M1, V1, M2, V2, M3, V3 and
M4 are the only masks that can change. M5 to M9 and their vias from V4 up are never touched.
