Hasp-ARB design review
======================

Before design work started, the plan was reviewed against the specification. The review
worked concrete cases through it step by step, recomputed its budgets and reported only faults that they could show
with a failing case. The plan was changed for each finding, and *Hasp-ARB plan* and *Hasp-ARB interface* carry the fixed
design.

The table keeps the result. Each row names the test or run that covers the finding, and its status changes from open
when that test or run passes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 22 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - ENGINES = 2, one cell for VOQ (0,5) with u = 1. Engine 0 makes the edge in slot t and issues it. The count
       update needed a cycle after the boundary, so at phase 0 of slot t+1 the filter still saw u = 1 and engine 0
       made a second edge. Its grant found no cell (``GRANT_UNDERFLOW``) and the crossbar joined input 0 to output 5
       for nothing.
     - serious
     - The count update takes phase 0 of the next slot, and the filter works from u corrected by the previous slot's
       arrivals and edges (a new-edge flag per engine and input, decoded against the matched output). Folding the
       update into the phase-3 accept cycle was rejected at about 1.36 ns against 1.2 ns.
     - ``test=review`` sends isolated single cells at each arrival phase and checks that each is granted exactly
       once. Every run reads ``GRANT_UNDERFLOW`` back as 0 at its end. ``test=workload`` and ``test=random`` compare
       the grants with the reference model every cycle.
     - passes (cce7cc8)
   * - R2
     - ENGINES = 2, VOQ (3,7) holds 2 cells with u = 2, and both engines make an edge in slot s. The first edge
       issues and its grant read returns a total of 1 while the second is still in an engine. The old refresh set
       u = 1 with no free cell left, a third edge followed and its grant underflowed. Cells a1, a2 on input 0 and b1,
       b2 on input 2, all for output 0 in slots 0 and 1, failed the same way in slot 4.
     - serious
     - The corrected count at phase 0 obeys cu <= min(3, Q + A - E), where E counts the edges held in all engines and
       the issued grants not yet read. The refresh uses the total T returned by the grant read, with arrivals and
       edges counted as at that read.
     - ``test=review`` runs both cases with ENGINES at its chosen value, and each VOQ at one, two and three cells.
       In ``test=random`` the model computes u exactly, and the testbench fails on a grant to a VOQ with no cell
       outstanding.
     - passes (cce7cc8)
   * - R3
     - Input 1 sends R1 (output 3) in phase 3 of slot s-1 and R2 (output 7) in phase 3 of slot s. The pin register
       held R1 only until the boundary, but bank 0 reads the arrival of input 1 in phase 1 of the following slot, when
       the register already held R2. R1 reached u but never the bank, and its grant underflowed.
     - serious
     - At the boundary an accepted arrival moves into the slot register of its bank and stays there until the bank
       operation.
     - ``test=review`` has every port send in every slot, once at each fixed phase 0 to 3, checked against the
       model.
     - passes (cce7cc8)
   * - R4
     - Operations on one word are two phases apart (the arrival and the grant of one input). With an operation split
       over two cycles, the arrival's write lands on the grant's read edge, the grant reads the old count and a
       queued cell is lost.
     - minor, serious if the operation is split
     - Bypass each pair of operations on one word whose read comes before the older operation's write. With the
       one-cycle operation of *Hasp-ARB interface* (read in its phase, write at the end of the next cycle), operations
       on one word are two phases apart. No read then comes before an older write, and the bypass set is empty.
     - ``test=review`` puts an arrival and a grant of one VOQ in the same slot, at one, two and three queued
       cells.
     - passes (cce7cc8)
   * - R5
     - ``hresetn`` rises and a write of 1 to ``CONTROL`` has its address phase at the next edge. The slave's
       synchronous reset was released two or three edges later, so the address phase was dropped while
       ``ahb_hreadyout`` was high, and the transfer completed with OKAY. Scheduling never started.
     - serious
     - ``ahb_hreadyout`` is high while ``hresetn`` is low. The address phase is captured whatever the state of the
       slave's own reset, and the first transfer is stretched with wait states until the logic behind it is out of
       reset.
     - ``test=ahb_reset`` writes in the first cycle after ``hresetn`` rises and reads the value back.
       ``test=core_reset`` does the same in the first cycle after core reset ends and after the bank sweep ends.
     - passes (cce7cc8)
   * - R6
     - After a completed snapshot both toggles are 1. Core reset alone cleared the core's toggle, the core saw a
       request when it left reset and copied freshly cleared counters. Reads after 0x01C then returned post-reset
       values while earlier reads had returned old ones. AHB reset alone gave the mirror case.
     - serious
     - The held data and the handshake synchronizers have no reset. A side in reset loads its toggle from the other
       side's synchronized toggle. A ``SNAPSHOT`` write while ``STATUS.ready`` is low gets the ERROR response.
     - ``test=core_reset`` and ``test=ahb_reset`` each assert their reset in the middle of a snapshot and in the
       middle of reading one.
     - passes (cce7cc8)
   * - R7
     - Yosys ``clockgate`` ties the ICGx SE pin low. During shift the ``CONTROL`` and ``PORT_ENABLE`` flops got no
       clock and the ``hclk`` chain stalled.
     - minor
     - The scan step connects each ICGx test-enable pin to ``scan_en`` by query, and the scan check fails on a tied
       one.
     - The scan shift simulation through every chain. The floorplan and scan check, run once on a netlist with one
       SE pin tied, to see it fail.
     - passes on the placed database (cce7cc8)
   * - R8
     - Each 32-way accept arbiter gathered 32 decoded bits from its row, so 16 per row and engine crossed the
       vertical centre line. With two engines about 1,936 wires crossed against about 1,781 usable M4 and M6 tracks
       in the 65 um field, and global routing would overflow.
     - serious
     - Each 32-way arbiter is two 16-way halves with the final choice at the centre line, and about 12 wires per row
       and engine cross (about 770 arbiter wires and 530 others, 1,300 in all).
     - The global route of the first placement, with zero overflow. Its congestion map and the layout picture are
       kept in runs/.
     - 0 overflow in run e1_place (2063a04)
   * - R9
     - Each macro input needs about 65 ps of hold at the fast corner, about 35 ps more than a scan flop gives. With
       2,272 macro inputs that was up to 6,800 buffers, not counted anywhere, and about 110 ps more on the bank write
       path at the slow corner.
     - minor
     - The write data is one 16-bit value repeated for the four classes and the write mask is four class enables,
       34 nets per macro. The buffers are counted in the placed-instance estimate and in the bank path budget, and
       ENGINES is chosen on the placed count.
     - The cell-count record in runs/, by unit, after the clock tree and hold repair (``make cell-count``).
     - closed in run e10_release (cd76641): 3,722 hold buffers in 89,055 cells, 127 of them in front of
       register-file inputs; the count by unit is in runs/e10_release.rst
   * - R10
     - At ENGINES = 1 the core is about 167 by 111 um, and eight macros with 14 um channels need
       8 x (8.36 + 14) = 179 um.
     - minor
     - The channel width is stated for each ENGINES value, 181.7 / 8 - 8.36 = 14.4 um with two engines and
       167.1 / 8 - 8.36 = 12.5 um with one.
     - The floorplan check on the chosen outline.
     - passes in CI on the placed database (cce7cc8)
   * - R11
     - ENGINES = 1, VOQ (1,5) holds 100 cells and nothing arrives. If the count refresh from the grant's returned
       total reached u a slot late, u would read 0 in every fourth slot and a draining permutation would get 28
       grants per slot instead of 32.
     - serious
     - None needed. The refresh of the grant issued at boundary s-2 enters the corrected count at phase 0 of slot
       s, in time for that slot's filter, and the invariant is stated as an upper bound.
     - ``test=drain``: 100 grants to (1,5) in 100 consecutive slots, and four draining permutations at exactly 32
       grants in every slot.
     - passes
   * - R12
     - The class-1 rule must put its three flops on existing clock-gate leaves after freeze. ``CONTROL`` was a
       single flop with no gate of its own, the ``PORT_ENABLE`` gate opens only on writes to 0x004, and the enable
       synchronizers were ungated.
     - serious
     - One gate in ``hclk`` clocks ``CONTROL`` and ``PORT_ENABLE`` and opens on a write to either and in AHB reset.
       One gate in ``clk`` clocks the enable synchronizers and opens in every cycle out of core reset.
     - ``test=registers`` and ``test=ahb_reset`` write, reset and read both registers through the shared gate.
       The rule itself is not built yet.
     - passes for the base
   * - R13
     - A ``SNAPSHOT`` write followed at once by a counter read. If the read could start before busy rose, or a
       second write could toggle the request back, the read could return a mixture of old and new bits.
     - serious
     - Already held before this review: busy rose at the edge of the request, counter reads wait while busy, and a
       second write could not reach the request. The four-phase handshake of R14 keeps both rules, and a second
       write now waits and takes its own copy.
     - ``test=snapshot``, and the probe run (``scripts/probe_bench``), which fails when the held data changes in
       the data phase of a counter read.
     - passes
   * - R14
     - Both toggles 0, a ``SNAPSHOT`` write sets the request and ``hresetn`` falls before the acknowledge returns.
       In reset the request loaded the synchronized acknowledge, so the toggles formed a ring that copied again and
       again, and a last copy could land in the first read after release.
     - serious
     - Four-phase handshake. A raised request stays until its acknowledge returns, no request is raised in reset,
       and the core copies only on a rising request outside reset. The request is cleared once the AHB side sees the
       core in reset, which sets the handshake after power-up.
     - ``test=ahb_reset`` asserts AHB reset at 16 times across a handshake, with the probe. ``scripts/xcheck``
       covers power-up.
     - passes
   * - R15
     - Core reset begins and a ``SNAPSHOT`` write is accepted before ``STATUS.ready`` falls on the AHB side. The core
       in reset acknowledged without copying, busy cleared and software read the old snapshot as new.
     - serious
     - The write waits until the acknowledge returns with a done flag that says whether the core copied. It gets
       OKAY after a copy and ERROR otherwise. Since ``clk`` may stop in core reset, the write also stops waiting
       with ERROR once the AHB side sees the core in reset.
     - ``test=core_reset`` asserts core reset at 20 times around the request. ``test=clock_stop`` stops ``clk`` in
       core reset across the handshake.
     - passes

Spare cells and the metal-only revision
---------------------------------------

The spare cells and the revision ``hasp_arb_metal`` changed the plan, so the changed plan and *Hasp-ARB interface*
were reviewed again against the specification alone, in the same way, before the layout work. The review worked
spare flops in the scan, four-state and equivalence checks, utilization and timing, the ERROR response at each
register and across ``hresetn``, and the masks that the change can reach.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 28 22 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A BUSY beat at 0x008 with ``ahb_hwrite`` 1 inside a write burst, an IDLE left at 0x010, or a write to
       another slave whose address decodes as read-only. If the new term were ORed outside the transfer qualifier,
       each would set ``data_illegal`` and get ERROR.
     - serious (if so)
     - No fault in the design: ``data_illegal`` loads only at a selected NONSEQ or SEQ address phase, behind the
       address-phase clock gate, so the term is qualified with the base check. The plan now says so.
     - The revision's bench drives BUSY and IDLE beats and a deselected write at read-only addresses and expects a
       zero-wait OKAY; sign-off ``equiv`` proves the routed netlist against the patched RTL. Both passed in the
       revision's sign-off of runs ``e15_release`` and ``e16_release`` (release 1.1) and ``e20_signoff``.
     - passes
   * - S2
     - A spare SDFHx1 with its clock tied low. OpenSTA's ``check_setup`` reports an unclocked register pin for each,
       which sign-off's constrained check could count.
     - serious (if so)
     - Kept tied. The whole sign-off of the base with its 56 tied spare flops passed ``constrained``, ``sdc`` and
       timing in both modes at every corner (runs ``e15_release``, ``e16_release`` and ``e20_signoff``). The scan-shift and clock checks leave tied spare
       flops out and print their count, as the floorplan check does.
     - Sign-off ``constrained`` and ``timing`` on the base with spares, ``e15_release``, ``e16_release`` and ``e20_signoff``.
     - passes
   * - S3
     - A change that takes a spare flop into use: the SE pin still tied, the nearest ``hclk`` leaf gated by the
       register write, the nearest chain on the other clock, and shift hold with no delay cell to add.
     - moderate
     - The plan gives the rule: SE to ``scan_en``, an ungated leaf or the gate whose enable suits the register, a
       chain of the flop's own clock next to a flop of the same leaf, and the chain's length and inversion read
       from the netlist. This revision uses no flop.
     - Not exercised by this revision. The floorplan and scan check fails a spare flop that is taken off its tie and
       left out of the chains (``tests/cases/untie_spare_flop.tcl`` in CI).
     - open, not exercised
   * - S4
     - A net that gains a load but already runs on M5 or M6, such as the port side of ``ahb_haddr``. Routed again
       whole on the change's layers (M2 to M4), its old upper wiring goes, so V4 and up change as well.
     - moderate
     - The script takes each input from the net of the port's buffer chain that already runs on M4 and below, and
       joins the new term at an input of the check's OR whose net does so too. Every other net is held as fixed
       wiring.
     - ``scripts/mask_diff`` on the base and revision GDS, and sign-off ``frozen`` with the unchanged layers
       listed. In ``e15_release`` and ``e16_release``, with the change on M2 and M3, only M1, V1, M2, V2 and M3 changed; in ``e20_signoff``, on M2 to M4, only M1 to M4 and V1 to V3 changed; ``frozen`` passed in each. The ECO also compares
       every other net's wire with the base's, shape by shape (``eco/wire_guard.tcl``).
     - passes
   * - S5
     - ``dont_touch`` on the spare gates and tie nets stops the edit (ODB-0370, ODB-0372), and a connect on a pin
       still on its tie can leave it there silently.
     - moderate
     - The script lifts ``dont_touch`` from each cell and net it edits, disconnects before it connects, reads every
       pin back and stops on a mismatch, and sets ``dont_touch`` again.
     - The metal ECO stage; ``make cell-count`` lists the spares in use (6 in ``e15_release``, ``e16_release`` and ``e20_signoff``, ``make
       metal-spares``).
     - passes
   * - S6
     - A write to 0x010 sampled while ``hresetn`` is low. The Resets section gives OKAY there, while the new section
       said the write is held and then gets ERROR.
     - moderate
     - The revision's reset text now follows the base: nothing gets ERROR while ``hresetn`` is low, and only a
       transfer between the rise of ``hresetn`` and the slave leaving reset is held and then gets ERROR, with its
       check taken at its own address phase.
     - The revision's bench, with read-only and ``CONTROL`` writes at each of those edges; sign-off ``bench`` and
       ``gatesim`` of the revision in ``e15_release``, ``e16_release`` and ``e20_signoff``.
     - passes
   * - S7
     - A counter write while ``STATUS.busy`` is 1, right after a ``SNAPSHOT`` write. The outcome was not stated.
     - moderate
     - Stated: ERROR at once, since only reads wait for busy.
     - The revision's bench, with the cycles counted; sign-off ``bench`` of the revision in ``e15_release``, ``e16_release`` and ``e20_signoff``.
     - passes
   * - S8
     - Groups by area alone put about two thirds of them in the engine field and left some bank channels with
       none, although the plan's likely changes sit in the AHB slave, the channels and the counters.
     - minor
     - One group per bank at the centroid of its cells, in its channel, then the other 40 by area.
     - reports/spares.txt of the place stage, and the layout picture with the spares marked
       (``runs/e15_release_spares.png``), which shows a group in each bank channel.
     - passes
