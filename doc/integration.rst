Hasp-ARB integration notes
==========================

Hasp-ARB goes to the chip top as a hard block, flat and one level, with its 16 SRAM macros inside. The control-link
PCS abuts its north and south edges, and its east edge drives the crossbar drivers across the die. It is delivered in
two revisions with the same outline and pins, the base ``hasp_arb`` and the class-1 rule ECO ``hasp_arb_eco``. The
outline, fixed at RTL freeze, is 213.84 x 142.56 um (core 209.52 x 138.24 um with a 2.16 um margin).

The block is not signed off yet. Figures that a run must give are marked as not yet measured, and items still open
are marked open.


Views
-----

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - View
     - Contents
     - Notes
   * - GDS
     - layout of each revision
     - The SRAMs are ASAP7 ``fakeregfile_64x64`` abstracts with no layout of their own, and they are empty cells in
       the GDS.
   * - LEF
     - abstract with outline, pins, obstructions and the M9 supply pins
     - the same for both revisions
   * - Liberty
     - timing model of each revision at the slow, typical and fast corners
     - one file per corner. Figures that rest on the SRAM's typical-only view are estimates, and the models inherit
       that.
   * - Netlist
     - final Verilog netlist of each revision, scan included
     -
   * - SPEF
     - parasitics of each revision, one file per corner
     - for flat timing at the top
   * - SDC
     - the block's constraints for the ``func`` and ``shift`` modes
     - the constraints that sign-off reads

The Makefile builds these views from the routed database of each revision. None has been built yet.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Port
     - To provide
     - Notes
   * - ``clk``
     - 1.2 ns (833.33 MHz) in ``func``, 10 ns in ``shift``
     - core clock, enters on the west edge
   * - ``hclk``
     - 4.0 ns in ``func``, 10 ns in ``shift``
     - AHB clock, asynchronous to ``clk``, enters on the west edge
   * - ``rst_n``
     - active low, asserted at any time
     - released through a synchronizer inside. The block leaves reset on the fourth ``clk`` edge after release and
       is ready (``STATUS.ready``) 64 cycles later.
   * - ``hresetn``
     - active low, asserted at any time
     - released through a synchronizer inside. The AHB logic leaves reset two ``hclk`` edges after release.

Either reset can be asserted alone and in any order, and *Hasp-ARB interface* (section "Resets") gives what each one
does. Each clock must run while its reset is released, and ``clk`` must run through the 64-cycle bank sweep that
follows. At power-up both resets must be asserted together for at least four cycles of each clock, which sets the
snapshot handshake. In ``shift`` the reset synchronizers are bypassed, and the tester drives both resets straight to
the flops.

A ``SNAPSHOT`` write holds the AHB bus with wait states until the core has copied the counters, five wait states at
the nominal clocks, and a counter read right after it waits a few more cycles while the handshake returns. A
``SNAPSHOT`` write that meets core reset ends with ERROR, and software should then wait for ``STATUS.ready`` and
write again.


Port timing
-----------

============================  =====  ===============  ===============  ========
Ports                         Mode   Input delay      Output delay     Load
============================  =====  ===============  ===============  ========
``link_*``                    func   0 to 480 ps      0 to 480 ps      4 fF
``xbar_*``                    func                    0 to 600 ps      10 fF
``ahb_*``                     func   0 to 1.8 ns      0 to 1.8 ns      4 fF
``scan_in``, ``scan_out``     func   30% of period    30% of period    4 fF
all ports                     shift  0 to 3.0 ns      0 to 3.0 ns      as func
============================  =====  ===============  ===============  ========

Every input is driven by a BUFx4_ASAP7_75t_R in the block's constraints. The link ports, the crossbar ports and scan
chains 0 to 15 are timed to ``clk``, the AHB ports and scan chain 16 to ``hclk``. In ``func`` the scan budget is
360 ps for the ``clk`` chains and 1.2 ns for the ``hclk`` chain, and ``test_mode`` and ``scan_en`` must be held at 0.

The block counts these budgets from the mean clock arrival at its port registers. Every link and crossbar output comes
straight from a flop, and every link input goes straight to one. The Liberty models carry the block's clock insertion
delay, so the top times its side to the block's clock pins.


Pins
----

=====  ======================================================================================  ======
Edge   Ports                                                                                   Layers
=====  ======================================================================================  ======
North  ``link_req_*`` and ``link_gnt_*`` of ports 0 to 15                                      M5, M7
South  ``link_req_*`` and ``link_gnt_*`` of ports 16 to 31                                     M5, M7
East   ``xbar_config``, ``xbar_load``                                                          M4, M6
West   ``ahb_*``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``test_mode``, ``scan_en``,        M4, M6
       ``scan_in``, ``scan_out``
=====  ======================================================================================  ======

Each VOQ bank sits between the link pins of its two ports. The order of the pins along each edge is set by the pin
placement and recorded in the LEF (open). Inside the block signals use M1 to M7, and M8 and M9 carry its supply. The
top routes no signal over the block.


Supply and IR drop
------------------

VDD and VSS are single nets with no power switching. Their pins are the block's vertical M9 straps, 2.0 um wide at a
pitch of 21.6 um per net over the full height (plan figures). The top feeds them from above. The SRAMs take their
supply from the block's grid through their M4 pins.

Static drop adds across the levels of the chip. The block's share is 1% of the supply per rail, from its M9 pins down
to the cell rails and macro pins, at the typical corner with the workload's power and each SRAM at 1.5 mW. With the
specification's 3% per rail as the chip limit, that leaves 2% to the chip grid and bumps down to the M9 pins. The
chip limit is taken from the block specification and is still to be confirmed for the chip (open).

==========================  ==========================  =================
Figure                      Plan estimate               Measured
==========================  ==========================  =================
Block power, sustained      about 64 mW                 not yet measured
Static drop per rail        about 0.56% (3.9 mV)        not yet measured
==========================  ==========================  =================

The measured figures will come from the power and drop analysis of the routed run of each revision.


Scan and test
-------------

=======  ======  ================  =================
Chain    Clock   Input             Output
=======  ======  ================  =================
0 to 15  clk     ``scan_in[k]``    ``scan_out[k]``
16       hclk    ``scan_in[16]``   ``scan_out[16]``
=======  ======  ================  =================

Shift runs both clocks at 10 ns with ``test_mode`` = 1 and ``scan_en`` = 1. With ``scan_en`` high every clock gate is
open. The scan flops (SDFH) have only an inverted output, so a cell holds the bit from ``scan_in`` inverted once for
each cell ahead of it, and ``scan_out`` gives the last cell's bit inverted. The test program takes the inversion of
each cell from its position in the chain. Chain lengths and order come from scan stitching after placement (open).

Capture is not yet timed as a mode of its own (open).


Revisions
---------

================  ==============================  ====================================================================
Revision          Sign-off configuration          Function
================  ==============================  ====================================================================
``hasp_arb``      ``signoff/hasp_arb.toml``       as in *Hasp-ARB interface*
``hasp_arb_eco``  ``signoff/hasp_arb_eco.toml``   adds the class-1 rule behind a new ``CONTROL`` bit, reset to 0
================  ==============================  ====================================================================

Both revisions have the same outline, pins, LEF and supply, and both are signed off at the same targets. The ECO adds
or moves at most 300 cells beside the macros and keeps the floorplan, macros, clock tree and scan order. Its GDS,
netlist, SPEF and Liberty differ from the base. The base ships until the storage customer qualifies the rule.

With the rule's bit at 0 the ECO revision behaves as the base. The plan puts the rule on ``CONTROL`` bit 1, which the
base reads as 0 and ignores on write, so software can tell the revisions apart by writing the bit and reading it back.
The bit position is fixed by the ECO patch (open).


Open items
----------

* The pin order along each edge.
* The M9 strap pitch and offset, to be matched to the chip grid.
* The chip's own IR-drop limit, taken here as 3% per rail.
* Block power and drop, from the routed run.
* Chain lengths and order, from scan stitching.
* Capture timing.
* The ``CONTROL`` bit of the class-1 rule.
