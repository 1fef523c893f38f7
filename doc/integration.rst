Hasp-ARB integration notes
==========================

Hasp-ARB goes to the chip top as a hard block, flat and one level, with its 16 SRAM macros inside. The control-link
PCS abuts its north and south edges, and its east edge drives the crossbar drivers across the die. It is delivered in
three revisions with the same outline, pins and supply: the base ``hasp_arb``, the class-1 rule ECO ``hasp_arb_eco``
and the metal-only ECO ``hasp_arb_metal``. The outline, fixed at RTL freeze, is 213.84 x 142.56 um (core 209.52 x
138.24 um with a 2.16 um margin).

The figures below that come from a layout are those of run ``e20_signoff`` (runs/e20_signoff.rst): one ``make
signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 4cb79e9 with an empty build folder built the base and
made the class-1 ECO from its final database, and the metal-only ECO was made from the same base at 15deaac. Sign-off
gave SIGNOFF OPEN for each (27, 28 and 28 checks passed), with only the standard-cell power goal open, and every
own check passed. The views of each revision were built from its routed database and read back by ``make
views-check``, ``make class-eco-views`` and ``make metal-views`` (VIEWS CHECK PASS; the three LEF files are equal
byte for byte), and the kit's deck ran over each whole die. A figure that names another run is that run's.

Items still open are marked open.


Views
-----

``make views`` writes the views of one revision into ``build/views/REVISION/``, and every file name starts with the
revision's name. The cell is ``hasp_arb`` in every view of every revision, so the top can swap one revision for
another.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - View
     - File
     - Contents and notes
   * - GDS
     - ``REVISION.gds``
     - layout as streamed by the flow. The SRAMs are ASAP7 ``fakeregfile_64x64`` abstracts with no layout of their
       own, and they are empty cells in the GDS.
   * - Netlist
     - ``REVISION.v``
     - final Verilog netlist, scan, fill and tap cells included
   * - SPEF
     - ``REVISION_SS.spef``, ``REVISION_FF.spef``
     - parasitics for flat timing at the top, the slow corner's file for SS and TT. The kit's extraction rules hold a
       single process corner, so both files come from one extraction and differ in nothing.
   * - LEF
     - ``REVISION.lef``
     - abstract with outline, signal pins, the M9 supply pins and obstructions over the whole outline on M1 to M8.
       M9 carries the supply pins and no obstruction.
   * - Liberty
     - ``REVISION_SS.lib``, ``_TT``, ``_FF``
     - timing model of the ``func`` mode at each corner, written in a session of its own with only that corner
       loaded (see `Timing models`_)
   * - SDC
     - ``REVISION_func.sdc``, ``REVISION_shift.sdc``
     - the block's port budgets, clocks and case analysis as the top reads them with the model (see `Port timing`_)

The integrator also gets the block's own constraints, ``constraints/func.sdc`` and ``constraints/shift.sdc``, which
are the ones that sign-off reads. Their input and output delays refer to a register clock pin inside the block, so
they serve only flat timing of the block itself.


Outline and pins
----------------

The macro is 213.84 x 142.56 um with its origin at the lower left corner. All 831 signal pins sit on the outline,
one rectangle each, and the LEF records their order along each edge. The counts below are read back from the LEF
of run ``e20_signoff``.

=====  ======================================================================================  ====  ====  ====  ====
Edge   Ports                                                                                   M4    M5    M6    M7
=====  ======================================================================================  ====  ====  ====  ====
North  ``link_req_*`` and ``link_gnt_*`` of ports 0 to 15 (256 pins)                                 160         96
South  ``link_req_*`` and ``link_gnt_*`` of ports 16 to 31 (256 pins)                                112         144
East   ``xbar_config``, ``xbar_load`` (193 pins)                                                           193
West   ``ahb_*``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``test_mode``, ``scan_en``,        18          108
       ``scan_in``, ``scan_out`` (126 pins)
=====  ======================================================================================  ====  ====  ====  ====

Each VOQ bank sits between the link pins of its two ports. Inside the block signals use M1 to M7, and M8 and M9 carry
its supply. The LEF obstructs M1 to M8 over the whole outline, so the top routes no signal over the block and reaches
its pins only at the edge.


Supply and IR drop
------------------

VDD and VSS are single nets with no power switching. Their pins are the block's vertical M9 straps, 1.6 um wide and
full height, ten per net at a pitch of 21.6 um.

=====  ====================================  ======
Net    Strap left edges (um)                 Straps
=====  ====================================  ======
VSS    4.36 + 21.6 k, k = 0 to 9              10
VDD    6.96 + 21.6 k, k = 0 to 9              10
=====  ====================================  ======

The top feeds the straps from above. The SRAMs take their supply from the block's grid through their M4 pins, which
are crossed by M5 straps of their own at a pitch of 1.44 um.

Static drop adds across the levels of the chip. The block's share is 1% of the supply per rail, from its M9 pins down
to the cell rails and macro pins, at the typical corner with the workload's power and each SRAM at 1.5 mW. With the
specification's 3% per rail as the chip limit, that leaves 2% to the chip grid and bumps down to the M9 pins. The
chip limit is taken from the block specification and is still to be confirmed for the chip (open).

==========================  ==========================  ====================================================
Figure                      Plan estimate               Measured
==========================  ==========================  ====================================================
Block power, sustained      about 64 mW                 116.9 mW with the register files, sign-off on run
                                                        ``e20_signoff``, each revision
Static drop per rail        about 0.56% (3.9 mV)        0.95% VDD (6.62 mV), 0.92% VSS (6.44 mV), sign-off
                                                        on run ``e20_signoff``, each revision
==========================  ==========================  ====================================================

The measured figures use the register files' stated 1.5 mW, so they are estimates (see `Estimates`_). Both rails
lie within the block's 1% share. The worst point of VDD is a standard cell, the leaf buffer ``clk_macro_leaf_3`` of
the register files' clock near the north edge. The worst point of VSS is the register file of bank 7.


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
     - core clock, enters on the west edge on M4 at y = 110.3 um
   * - ``hclk``
     - 4.0 ns in ``func``, 10 ns in ``shift``
     - AHB clock, asynchronous to ``clk``, enters on the west edge on M6 at y = 70.8 um
   * - ``rst_n``
     - active low, asserted at any time
     - released through a synchronizer inside. The block leaves reset on the fourth ``clk`` edge after release and
       is ready (``STATUS.ready``) 64 cycles later. A low pulse shorter than a ``clk`` period still resets the core
       in full.
   * - ``hresetn``
     - active low, asserted at any time
     - released through a synchronizer inside. The AHB logic leaves reset two ``hclk`` edges after release.

Each clock pin drives its own tree inside the block, with the SRAM clock pins on the ``clk`` register tree. The
insertion delay below runs from the clock pin, with no driver in front of it, and the models carry it. The mean
arrival is the average over the registers of the time midway between their early and late arrivals, with the
sign-off derates. It is the point that the port budgets count from. Both come from the base's models of run
``e20_signoff``. The insertion delay is the smallest and the largest of each model's ``min_clock_tree_path`` and
``max_clock_tree_path`` values over the rising and falling edge. The other two revisions' models differ from the
base's by at most 0.3 ps in mean arrival. The ``clk`` figures are estimates as far as the SRAM clock pins load the
tree (see `Estimates`_).

======  ======  ==========================  ================
Clock   Corner  Insertion, min to max (ps)  Mean arrival (ps)
======  ======  ==========================  ================
clk     SS      229 to 307                  268.0
clk     TT      177 to 237                  205.8
clk     FF      145 to 198                  170.0
hclk    SS      84 to 117                   101.2
hclk    TT      62 to 82                    73.5
hclk    FF      49 to 63                    58.0
======  ======  ==========================  ================

Note that sign-off measures the mean arrival behind the SDC's BUFx4_ASAP7_75t_R at the clock port. For the base
of run ``e20_signoff`` it gives 303.9, 225.5 and 182.6 ps for ``clk`` and 112.8, 80.7 and 63.3 ps for ``hclk`` at
SS, TT and FF. The top drives the pin with its own cells, so the figures above are the ones to use with the model.

Either reset can be asserted alone and in any order, and *Hasp-ARB interface* (section "Resets") gives what each one
does. Each clock must run while its reset is released, and ``clk`` must run through the 64-cycle bank sweep that
follows. ``clk`` may stop while ``rst_n`` is low, once three rising edges of ``clk`` have passed with ``rst_n`` low,
because core reset reaches the outputs and the ready flop only at the third. With fewer edges a grant or
``xbar_load`` can stay high and ``STATUS.ready`` can read 1. At power-up both resets must be asserted together for at least four cycles of each clock, which sets the
snapshot handshake. In ``shift`` the reset synchronizers are bypassed, and the tester drives both resets straight to
the flops. Both resets are asynchronous inputs, so the top needs only to bound their delay, to one ``clk`` period for
``rst_n`` and one ``hclk`` period for ``hresetn``.

A ``SNAPSHOT`` write holds the AHB bus with wait states until the core has copied the counters, five wait states at
the nominal clocks, and a counter read right after it waits a few more cycles while the handshake returns. A
``SNAPSHOT`` write that meets core reset ends with ERROR within six ``hclk`` cycles, whether or not ``clk`` runs,
and software should then wait for ``STATUS.ready`` and write again.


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

The link ports, the crossbar ports and scan chains 0 to 15 are timed to ``clk``, the AHB ports and scan chain 16 to
``hclk``. In ``func`` the scan budget is 360 ps for the ``clk`` chains and 1.2 ns for the ``hclk`` chain, and
``test_mode`` and ``scan_en`` must be held at 0. In ``shift`` both are held at 1.

The block counts these budgets from the mean clock arrival at its registers. Every link and crossbar output comes
straight from a flop, and every link input goes straight to one. The block's own constraints drive every input with a
BUFx4_ASAP7_75t_R.

The model times its ports from its clock pins, so the mode constraints in the views (``REVISION_func.sdc`` and
``REVISION_shift.sdc``) add the mean arrival of the corner to each input delay and take it off each output delay.
Each file begins with the arrival table that the models measured. A session names its corner in the Tcl variable
``views_corner`` (or, under sign-off, ``SIGNOFF_CORNER``) before it reads the file. The files also hold the clocks,
the loads, the case analysis of the mode, the reset bounds and the bound of one ``hclk`` period on the held snapshot,
whose ``clk`` registers reach ``ahb_hrdata``.

The model must be timed with propagated clocks, which the mode constraints set. With ideal clocks OpenSTA takes the
model's insertion delay off its checks and arcs, and the budgets no longer line up.


Timing models
-------------

Each model is written by ``write_timing_model`` from the routed block with its extracted parasitics, under the
``func`` constraints without their driving cells and port loads, one corner a session. With several corners in one
session the fast model would get the slow corner's clock-to-output. A driving cell on the clock port would be counted
into every arc, and the SDC's port loads would be counted twice, once inside the arc and once by the top's load.

* Inputs have one setup and one hold value against their clock, independent of slew.
* Outputs have one clock-to-output arc against their clock, a table over load, which stands for the late path.
* The model carries no derate. Every figure is the block's timing without the 5% (10% on the SRAMs) that sign-off
  applies.
* ``test_mode`` and ``scan_en`` have no arcs, since the ``func`` constraints hold them constant. ``VDD`` and ``VSS``
  appear as inputs without arcs.
* ``rst_n`` and ``hresetn`` have a setup arc only. Their bound in the mode constraints is a ``set_max_delay``, which
  the model's check does not take up, so they show as unconstrained endpoints of the model.

No port path passes through a register file. Inputs end at flops, and outputs start at flops.

Read back in OpenSTA in a wrapper, every model of the three revisions of run ``e20_signoff`` gave setup, hold and
late clock-to-output within 1.0 ps of the flat block without derates, at every port and corner. Against the block as sign-off times it, with derates, the model is optimistic,
and the top must leave the margins below.


Margins at the boundary
-----------------------

The margins are the largest amount, over the ports of a group, by which the model is optimistic against the flat
block with the sign-off derates, rounded up to the picosecond (``scripts/view_margins``). They come from the views
of the base, the class-1 and the metal-only revision of run ``e20_signoff``, the largest of the three. Hold at the outputs
is the gap between the model's single arc and the block's early clock-to-output.

=======================  ======================  ======  ======  ======
Ports                    Check at the top        SS      TT      FF
=======================  ======================  ======  ======  ======
``link_req_*``           hold into the block     26 ps   20 ps   17 ps
``scan_in``              hold into the block     24 ps   18 ps   15 ps
``ahb_*`` inputs         hold into the block     12 ps   8 ps    6 ps
``link_gnt_*``           hold from the block     46 ps   33 ps   26 ps
``xbar_*``               hold from the block     46 ps   33 ps   25 ps
``scan_out``             hold from the block     58 ps   43 ps   33 ps
``ahb_h*`` outputs       hold from the block     406 ps  290 ps  224 ps
inputs, all              setup into the block    28 ps   22 ps   18 ps
outputs, all             setup from the block    42 ps   30 ps   23 ps
=======================  ======================  ======  ======  ======

The top must keep at least these margins at the boundary, at each corner it closes. Every AHB output has paths of
very different length behind its one arc (on the base of ``e20_signoff`` at SS, the model's arc stands 249 to 396 ps above
the derated early clock-to-output of the AHB outputs), so hold from them must not be judged from the model
at all. Time them flat with the netlist and its SPEF, or give the AHB master's capture a hold margin of 406 ps at SS.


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

The models are written in ``func`` only, so at the top they give the scan ports their functional arcs and
``scan_en`` none. Shift at the top is timed with the ``shift`` mode constraints on the same model (open, see below).
Capture is not yet timed as a mode of its own (open).


Revisions
---------

==================  ================================  ================================================================
Revision            Sign-off configuration            Function
==================  ================================  ================================================================
``hasp_arb``        ``signoff/hasp_arb.toml``         as in *Hasp-ARB interface*
``hasp_arb_eco``    ``signoff/hasp_arb_eco.toml``     adds the class-1 rule behind a new ``CONTROL`` bit, reset to 0
``hasp_arb_metal``  ``signoff/hasp_arb_metal.toml``   answers a write to a read-only register with ERROR
==================  ================================  ================================================================

The three revisions have the same outline, pins and supply, and all are held to the same sign-off targets. The
class-1 ECO adds or moves at most 300 cells beside the macros and keeps the floorplan, macros, clock tree and scan
order. Its GDS, netlist, SPEF, Liberty and mode constraints (through the mean arrival) differ from the base. ``make
views`` writes a LEF for each revision. The LEF files of the three revisions written in run ``e20_signoff`` are
equal byte for byte (``cmp``). The base ships until the storage customer qualifies the rule.

With the rule's bit at 0 the class-1 revision behaves as the base. The base reads every other ``CONTROL`` bit as 0 and
ignores writes to it, so software can tell the revisions apart by writing the new bit and reading it back. The bit,
its reset and the slot from which a change takes effect are given in *Hasp-ARB interface*, section "Class 1 priority
(revision hasp_arb_eco)".

The metal-only revision is made from the base's final database and changes metal alone. Its script
(``eco/read_only_error.tcl``) rewires 6 of the base's spare cells on M2 to M4 into the AHB slave's address-phase
check. No cell is added, removed, moved or resized, and every other net keeps its base wire. The base carries 56
spare groups of 15 cells, 840 cells in all (103.7 um2), as *Hasp-ARB plan*, section "Spare cells", describes. The
masks that may change are M1, V1, M2, V2, M3, V3 and M4. Every other mask is the base's, the front-end layers and M5
to M9 with their vias from V4 up included. ``make metal-masks`` compares the revision's GDS with the base's mask by mask
(``scripts/mask_diff``). The revision is signed off against the same targets as the base, and ``make metal-views``
builds and reads back its views. In run ``e20_signoff`` its views passed the read-back, and its LEF is equal
byte for byte to the base's.

The metal-only revision answers a write to a read-only register (``STATUS`` at 0x008 and ``SLOTS`` to
``GRANT_UNDERFLOW`` at 0x010 to 0x038) with the two-cycle ERROR response, and the write has no effect. Every other
transfer behaves as in the base. Software can tell it from the base by writing a read-only register, which gets
ERROR in the metal-only revision and OKAY in the base. A write to ``STATUS`` is a safe probe, since it changes
nothing in either revision. The response in bursts and around reset is given in *Hasp-ARB interface*, section
"Read-only write error (revision hasp_arb_metal)".


Estimates
---------

The SRAM has a typical view only, which sign-off derates by 10% at every corner. These figures rest on it and are
estimates:

* the block's own setup and hold slack on the bank paths (macro read, class choice, write) and the hold at the macro
  inputs, at every corner
* block power and the static drop, which also take each SRAM at a stated 1.5 mW
* the insertion delay and the mean arrival, as far as the SRAM clock pins load the ``clk`` tree (the mean itself
  counts registers only)

The port figures of the models do not pass through an SRAM and rest on the kit's corner libraries alone.


Rebuilding the views
--------------------

The views are written from a routed revision that the flow has finished, and ``make views`` never starts the flow's
own stages. For the base, after ``make gds``::

    make views
    make views-check

For the class-1 revision, after ``make class-eco``, one target builds and reads back the views from
``build/eco/``::

    make class-eco-views

For the metal-only revision, after ``make metal-eco``, one target does the same from ``build/metal/``::

    make metal-views

``VIEWS_DIR`` moves the output folder, and ``VIEWS_CORNERS`` narrows the corners. ``views-check`` reads every view
back with the tool that consumes it and compares the models with the flat block. In run ``e15_release`` the build
of each revision's views took about 5 minutes on two threads, most of it in the three model sessions, and
``views-check`` about 2.5 minutes.


Open items
----------

* The M9 strap pitch and offset, to be matched to the chip grid.
* The chip's own IR-drop limit, taken here as 3% per rail.
* Chain lengths and order, from scan stitching.
* Capture timing, and a ``shift`` mode model with arcs on ``scan_en``.
