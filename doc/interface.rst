Hasp-ARB interface
==================

Hasp-ARB schedules a 32-port cell switch. Every port sends request messages to the block and receives grant
messages from it, and the block sends one crossbar configuration per slot to the crossbar drivers. A slot is
four cycles of ``clk`` (4.8 ns). Control and status are reached over a 32-bit AHB-Lite slave on ``hclk``, which
is asynchronous to ``clk``.

This note gives what can be seen at the ports and registers, cycle by cycle, so that the block can be verified
from it. Internal registers are named only where their value decides an outcome.

Ports
-----

=====================  ===  =====  ============================================================
Port                   Dir  Width  Description
=====================  ===  =====  ============================================================
``clk``                in   1      Core clock, 1.2 ns
``rst_n``              in   1      Core reset, asserted low asynchronously, released through a synchronizer
``hclk``               in   1      AHB clock, 4.0 ns, asynchronous to ``clk``
``hresetn``            in   1      AHB reset, asserted low asynchronously, released through a synchronizer
``link_req_valid``     in   32     Request valid, one bit per port
``link_req_output``    in   160    Requested output, bits 5p+4..5p for port p
``link_req_class``     in   64     Request class, bits 2p+1..2p for port p
``link_gnt_valid``     out  32     Grant valid, one bit per port
``link_gnt_output``    out  160    Granted output, bits 5p+4..5p
``link_gnt_class``     out  64     Granted class, bits 2p+1..2p
``xbar_config``        out  192    Per output j: bit 6j+5 valid, bits 6j+4..6j the input connected to j
``xbar_load``          out  1      One-cycle pulse with each new configuration
``ahb_hsel``           in   1      AHB-Lite slave select
``ahb_haddr``          in   12     Byte address
``ahb_htrans``         in   2      Transfer type (IDLE, BUSY, NONSEQ, SEQ)
``ahb_hwrite``         in   1      Write
``ahb_hsize``          in   3      Transfer size, only word (2) is legal
``ahb_hwdata``         in   32     Write data
``ahb_hready``         in   1      Previous transfer complete
``ahb_hrdata``         out  32     Read data
``ahb_hreadyout``      out  1      Slave ready
``ahb_hresp``          out  1      Response, 1 for ERROR
``test_mode``          in   1      Test mode, 0 in functional operation
``scan_en``            in   1      Scan shift enable, 0 in functional operation
``scan_in``            in   17     Scan chain inputs, chains 0-15 on ``clk`` and chain 16 on ``hclk``
``scan_out``           out  17     Scan chain outputs
=====================  ===  =====  ============================================================

Every link output and every crossbar output comes straight from a flop. Ports 0-15 sit on the north edge and
ports 16-31 on the south edge. Input p of the switch is port p, and output j is port j.

Slot timing
-----------

Cycles are counted from the release of core reset. ``rst_n`` is synchronized by two flops and distributed through
two further register stages, so the block leaves reset on the fourth rising edge of ``clk`` after ``rst_n`` rises
(``rst_n`` changing away from a rising edge). The cycle that this edge starts is cycle 0. Cycle n has phase
n mod 4, and slot s consists of cycles 4s to 4s+3. The rising edge that starts slot s is called boundary s.

After core reset every VOQ bank writes zero to its 64 words, one word in each of cycles 0 to 63. ``STATUS.ready``
is 0 until then, and the block is ready from cycle 64 (slot 16) on. Before that, link requests are ignored and
counted nowhere.

Requests
--------

A request message is a one-cycle pulse of ``link_req_valid[p]`` with its output and class. A port may send at most
one request in any four cycles, at any phase of the slot. The block samples the link inputs on every rising edge
into a pin register per port.

* A request sampled on boundary s+1 (driven in the last cycle of slot s) is held in the pin register through slot
  s+1 and moves at boundary s+2.
* A request sampled on any other edge of slot s moves at boundary s+1.
* A request sampled while the pin register still holds an earlier request that has not moved is dropped and
  counted in ``REQUEST_OVERRUN``. On a boundary edge the held request moves out in the same edge, so a request
  sampled there is never an overrun.
* Requests are sampled only in cycles in which the block is ready (cycle 64 on), so the first request that can be
  taken is one driven in cycle 64.

At the boundary a held request is judged by the port enables that govern the new slot (see `Enables`_). If
``PORT_ENABLE[p]`` is set, the arrival is accepted: it moves into its bank's slot register and is counted in
``ARRIVALS``. Otherwise it is discarded and counted in ``DROPPED``. The scheduling enable does not drop arrivals.

VOQ counts
----------

The block keeps, for every input i, output j and class c, the number of queued cells Q(i,j,c), as a 16-bit count in
VOQ bank b = i div 2. The word address is {i mod 2, j}, and bits 16c+15..16c hold class c. Each slot a bank performs
four operations, in this order:

=====  =====================  ==========================================
Phase  Operation              Effect
=====  =====================  ==========================================
0      arrival of input 2b    arrival accepted at the boundary that started this slot
1      arrival of input 2b+1  the same
2      grant of input 2b      grant issued at the boundary that started this slot
3      grant of input 2b+1    the same
=====  =====================  ==========================================

An operation reads its word in its phase and writes the changed class at the end of the next cycle. Two operations
on one word are at least two phases apart, so every read sees every earlier write and no operation depends on the
memory's read-during-write behaviour.

* An arrival adds one to Q(i,j,c). A count at 65,535 holds its value, and the arrival is counted in
  ``COUNT_OVERFLOW``.
* A grant serves the lowest-numbered class whose count is not zero and takes one from it. The grant message carries
  that class. A grant that finds all four counts of (i,j) at zero sends no grant message, leaves the crossbar
  output unconnected and is counted in ``GRANT_UNDERFLOW``. This never happens in correct operation.
* A grant also returns the remaining total T(i,j), the sum of the four counts after its own decrement, clipped at 8.
  It is 0 after an underflow.

Ungranted counts
----------------

The block keeps u(i,j), a two-bit count of cells of VOQ (i,j) that are queued and not yet an edge of any matching
engine, saturated at 3. At phase 0 of every slot s the block forms a corrected count cu(i,j), uses it to form
requests, and writes it into u at the end of phase 0. With

* a(i,j) = 1 if an arrival of input i for output j was accepted at boundary s, else 0,
* e(i,j) = the number of edges (i,j) made by all engines during slot s-1,

the corrected count is

* cu(i,j) = min(3, X(i) + a(i,j) - e(i,j)) for the one output j = J(i) whose grant to input i was issued at
  boundary s-2, if there was one, and
* cu(i,j) = min(3, u(i,j) + a(i,j) - e(i,j)) otherwise.

Here X(i) = T(i,J) + a'(i,J) - E'(i,J), where T is the total returned by that grant's bank operation, a' is the
arrival of (i,J) accepted at boundary s-1, and E' is the number of edges (i,J) held at phase 0 of slot s-1 in the
issue register and in all engines. X(i) is the exact count Q + a - E at phase 0 of slot s-1, and adding the later
arrivals and edges keeps it exact at phase 0 of slot s.

The count obeys cu(i,j) <= min(3, Q(i,j) + A(i,j) - E(i,j)) at phase 0 of every slot, where Q is the bank's total for
(i,j), A counts accepted arrivals not yet written to the bank, and E counts edges held in every engine plus issued
grants not yet read by their bank. The filter never asks for more edges than cu, so no cell is granted twice. The
saturation at 3 can make u fall below the true count, and the next grant of that VOQ restores it.

Matching engines
----------------

``ENGINES`` engines, numbered 0 to ENGINES-1, each hold a partial matching of inputs to outputs, 32 grant pointers
g(j) and 32 accept pointers p(i), all 5 bits. Pointers and matchings are 0 after core reset.

Requests
  At phase 0 of slot s, with both the scheduling enable and ``PORT_ENABLE`` bits i and j set, VOQ (i,j) requests
  the lowest-numbered engines in which input i and output j are both unmatched, at most cu(i,j) of them. With
  either enable clear, it requests no engine. The requests are held for the slot.

Iterations
  Each engine runs two iterations in each slot: grant in phase 0 and accept in phase 1, then grant in phase 2 and
  accept in phase 3. In the grant step every unmatched output j picks, among the unmatched inputs that request it,
  the first in the order g(j), g(j)+1, ... 31, 0, ... g(j)-1. In the accept step every unmatched input i picks,
  among the outputs that granted it, the first in the order p(i), p(i)+1, ... 31, 0, ... p(i)-1, and the pair
  (i,j) becomes an edge of the engine's matching.

Pointers
  In the first iteration only, an accepted pair (i,j) sets g(j) = i+1 and p(i) = j+1, both mod 32. Grants that are
  not accepted move no pointer.

Shift and issue
  At every boundary, engine 0's matching moves into the issue register, engine k takes the matching of engine k+1,
  and engine ENGINES-1 starts empty. Pointers stay with their engine. With one engine, engine 0 starts every slot
  empty.

A single cell in an idle switch therefore becomes an edge in engine 0 and issues at the end of the slot in which its
request was formed.

Grants and crossbar configuration
---------------------------------

The matching issued at boundary s is read by the banks in phases 2 and 3 of slot s. All its grant messages and its
crossbar configuration appear together in cycle 4s+6 (phase 2 of slot s+1):

* ``link_gnt_valid[i]`` is 1 for one cycle for each input i that has an edge (i,j) whose grant found a cell, with
  ``link_gnt_output`` = j and ``link_gnt_class`` = the class served. The output and class fields of a port without a
  grant are 0, and in every other cycle all ``link_gnt_*`` outputs are 0.
* ``xbar_config`` holds, for each output j, valid = 1 and the input i for every such grant, and valid = 0 with input
  field 0 otherwise. It is loaded in the same cycle and holds its value until the next load.
* ``xbar_load`` pulses for one cycle in cycle 4s+6 for the matching issued at every boundary s from boundary 16 (the
  first ready slot) on, including matchings with no grant.

A request driven in cycle 4t+k (phase k of slot t) and granted without contention appears as a grant in cycle
4t+14 for k = 0, 1 or 2, and in cycle 4t+18 for k = 3. The latency from request to grant is therefore 14, 13, 12
and 15 cycles for phases 0 to 3, against the 18 that the specification allows.

Enables
-------

``CONTROL.enable`` and ``PORT_ENABLE`` are AHB registers. Each bit reaches ``clk`` through its own two-flop
synchronizer and takes effect at a boundary: the value that governs slot s is the synchronizer output just before
boundary s, which is the register value from before the second-last rising edge of ``clk`` ahead of boundary s. A write
takes effect at the rising edge of ``hclk`` that ends its data phase. Bits of ``PORT_ENABLE`` written together can
therefore take effect one slot apart.

* Disabling a port discards its later arrivals, and VOQs of that input and to that output stop requesting. Its
  queued cells and u stay. Edges already in an engine or in the issue register are still issued, granted and
  counted.
* Clearing ``CONTROL.enable`` stops all requests. Arrivals are still accepted and queued. Edges already made are
  still issued.

Control and status registers
----------------------------

The slave decodes ``ahb_haddr[11:0]``. A transfer is an address phase with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` all 1. A legal transfer completes in one data-phase cycle with OKAY. A transfer to an unmapped
address, with ``ahb_haddr[1:0]`` other than 0 or with a size other than a word gets the two-cycle ERROR response
(``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high) and has no effect. So does a SEQ transfer that
continues no burst, that is one whose previous address phase (with ``ahb_hready`` high) did not select the slave
with NONSEQ, SEQ or BUSY. IDLE and BUSY transfers get a zero-wait OKAY.

=======  ===================  ======  ========================================================
Offset   Register             Access  Contents
=======  ===================  ======  ========================================================
0x000    ``CONTROL``          RW      bit 0 enable (scheduling), other bits read 0
0x004    ``PORT_ENABLE``      RW      bit p enables port p
0x008    ``STATUS``           RO      bit 0 ready (through a two-flop synchronizer in ``hclk``), bit 1 snapshot
                                       busy, other bits 0
0x00C    ``SNAPSHOT``         WO      write bit 0 = 1 to copy every counter into the AHB view, reads 0
0x010    ``SLOTS``            RO      slot boundaries passed while ready
0x014    ``ARRIVALS``         RO      accepted arrivals
0x018    ``GRANTS``           RO      grant messages sent
0x01C    ``GRANTS_CLASS0``    RO      grant messages of class 0
0x020    ``GRANTS_CLASS1``    RO      class 1
0x024    ``GRANTS_CLASS2``    RO      class 2
0x028    ``GRANTS_CLASS3``    RO      class 3
0x02C    ``DROPPED``          RO      arrivals discarded because their port was disabled
0x030    ``REQUEST_OVERRUN``  RO      requests dropped at a full pin register
0x034    ``COUNT_OVERFLOW``   RO      arrivals at a count of 65,535
0x038    ``GRANT_UNDERFLOW``  RO      grants that found no cell
=======  ===================  ======  ========================================================

``CONTROL`` and ``PORT_ENABLE`` reset to 0 with ``hresetn``. Writes to read-only registers are ignored with OKAY
(the revision hasp_arb_metal answers them with ERROR, see `Read-only write error (revision hasp_arb_metal)`_).
Counters are 32 bits, wrap, count in ``clk`` and are cleared by core reset. ``SLOTS`` counts every boundary from
boundary 17 on, so it reads the number of slots completed since the block became ready.

Counters are read through a snapshot. The AHB side and the core exchange a four-phase handshake: a request level in
``hclk``, and in ``clk`` an acknowledge level that follows the request and a done flag that says whether the core
copied when its acknowledge rose. The core reset state also reaches ``hclk`` through a two-flop synchronizer.
``STATUS.busy`` is 1 while the request is 1, and while the synchronized acknowledge is 1 with the core seen out of
reset.

* A write to ``SNAPSHOT`` always takes at least one wait state. Bit 0 of its data is sampled at the end of the first
  data-phase cycle, so no response depends on ``ahb_hwdata`` within a cycle. A write of 0 then completes with OKAY
  and does nothing.
* A write of 1 while ``STATUS.ready`` is 0 at that edge gets the ERROR response in the next two cycles.
* A write of 1 while ready is 1 is held with wait states as long as busy is 1, so that it never joins a handshake
  that is still returning. The slave then raises the request at the end of the second data-phase cycle or, after
  such a wait, at the end of the cycle in which busy reads 0 (busy reads 1 from that edge), and keeps the write in
  wait states until the acknowledge has crossed back. A core out of reset copies all eleven counters into the held
  registers in one ``clk`` cycle when the request reaches it, and raises its acknowledge with done set. A core in
  reset raises its acknowledge with done clear and copies nothing. The write then completes with OKAY if done is set
  and with ERROR if it is clear, the request falls, and busy clears once the acknowledge has fallen and crossed
  back.
* A write of 1 that is still waiting when the slave sees the core in reset stops waiting for the acknowledge, since
  ``clk`` may stop in core reset. It gets the ERROR response, and its request falls. The write completes by the
  sixth rising edge of ``hclk`` after the first rising edge of ``clk`` with ``rst_n`` low, whether or not ``clk``
  runs.
* At the nominal clocks every copy is taken while the request is 1, so no copy falls inside a cycle in which busy
  reads 0.
* A read of a counter while busy is held with wait states until busy clears, so it always returns a whole snapshot,
  and ``ahb_hrdata`` reads 0 in its wait states. In core reset busy is 0 once the request has fallen, so counter
  reads there are not held for the handshake, also while ``clk`` is stopped.
* Counters read before the first snapshot return an undefined value.

Resets
------

Each clock domain has its own reset, and either can be asserted alone.

Core reset alone (``rst_n`` low)
  Clears the engines, pointers, ungranted counts, pin and slot registers, counters and every pipeline, drives
  ``link_gnt_*``, ``xbar_config`` and ``xbar_load`` to 0, and sweeps the banks when it ends, so every VOQ count is
  lost. It takes effect at the third rising edge of ``clk`` after ``rst_n`` falls, and until then the block runs
  on. The AHB registers keep their values. AHB transfers during core reset complete normally, also while ``clk`` is
  stopped: ``STATUS`` reads 0 once a waiting ``SNAPSHOT`` write has ended, counters return the last snapshot, and a
  ``SNAPSHOT`` write gets ERROR. Link requests are ignored until the block is ready again.

AHB reset alone (``hresetn`` low)
  Clears ``CONTROL`` and ``PORT_ENABLE``, so the core sees the cleared enables two cycles later and applies them at
  the next boundary. Scheduling stops and later arrivals are dropped, and the VOQ counts, u and the matchings stay.
  ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0 from the first rising edge of ``hclk`` at which ``hresetn`` is low.

First transfer after AHB reset
  The slave's logic leaves reset two ``hclk`` edges after ``hresetn`` rises. A transfer whose address phase falls
  before that is captured all the same and held with wait states until the logic is out of reset, and then
  completes normally. No transfer is answered OKAY and lost.

Snapshot across a reset
  The held copy and the handshake's synchronizers have no reset, and the core takes no copy while in reset.

  * AHB reset alone drops a ``SNAPSHOT`` write still in its data phase, like any transfer. A request that is
    already raised stays raised until its acknowledge returns and then falls, so the handshake completes, busy
    clears and no further copy follows. No request is raised in reset, so an AHB reset never starts a copy.
  * Core reset alone: the request is cleared once the AHB side sees the core in reset, and a request that reaches
    the core in reset is acknowledged with done clear. The waiting ``SNAPSHOT`` write gets ERROR and the held copy
    keeps its earlier whole value. A copy taken before the reset stands, and the write gets OKAY if its acknowledge
    crossed back first. A core reset shorter than about two ``hclk`` cycles can end before the request reaches the
    core, which then copies the counters as the reset left them while the write still gets ERROR.
  * Both resets at once: the request is cleared in the same way, and with ``clk`` running the acknowledge follows to
    0 without a copy, so both levels and busy are 0 once the resets end. This is what sets the handshake after
    power-up, which therefore needs both resets asserted together for at least four ``hclk`` cycles and four ``clk``
    cycles.

Test mode
---------

With ``test_mode`` at 1 the reset synchronizers pass ``rst_n`` and ``hresetn`` straight through, and ``scan_en``
turns every clock gate on and selects the scan path of every scanned flop. Chains 0 to 15 run on ``clk`` and chain
16 on ``hclk``. Each scan flop passes its bit on inverted, because the scan flops have only an inverted output. In functional operation both
inputs are 0.

Where requests meet
-------------------

* An arrival and a grant of one VOQ in one slot. The arrival's bank operation comes first (phases 0 and 1), so the
  grant can serve the cell that arrived at the same boundary.
* Two requests of one port within four cycles. A protocol error, resolved as in `Requests`_: the second is an
  overrun unless the first moves at a boundary between them.
* Two engines and one VOQ. A VOQ requests engines only up to its corrected count, lowest-numbered first, so two
  edges of one VOQ in one slot need at least two uncounted cells.
* An enable change while edges sit in engines. The edges are issued, and only new requests are stopped.
* An AHB access during either reset, or in the first cycle after it ends. See `Resets`_.
* A snapshot and counter updates. The copy is taken in one ``clk`` cycle, so counts of one cycle are either all in
  it or all out of it.
* A ``SNAPSHOT`` write and a counter read in the next transfer. The write completes only after the copy, and the
  read then waits while busy, so it returns the new snapshot.
* Two ``SNAPSHOT`` writes in a row. The second waits until the first handshake has returned, and then takes its own
  copy.
* A ``SNAPSHOT`` write and the start of core reset. The write gets OKAY only if the copy was taken and its
  acknowledge crossed back before the slave saw the core in reset, else ERROR, within the bound given in
  `Control and status registers`_.

Class 1 priority (revision hasp_arb_eco)
----------------------------------------

The revision hasp_arb_eco is delivered beside the base and has the same ports. It adds bit 1 of ``CONTROL``,
``class_priority``. While the bit is set, a grant serves class 1 ahead of class 0 in a VOQ that holds 1,024 or
more class-1 cells. With the bit clear the revision behaves exactly as the base at every port and register, cycle
for cycle.

=======  ===========  ====  ==================  ======  ==========  =============================================
Offset   Register     Bits  Field               Access  Reset       Contents
=======  ===========  ====  ==================  ======  ==========  =============================================
0x000    ``CONTROL``  0     ``enable``          RW      0, hresetn  scheduling, as in the base
0x000    ``CONTROL``  1     ``class_priority``  RW      0, hresetn  class 1 first at 1,024 or more class-1 cells
0x000    ``CONTROL``  31:2                      RO      0           read 0, writes ignored
=======  ===========  ====  ==================  ======  ==========  =============================================

A write to ``CONTROL`` sets both bits from ``ahb_hwdata[1:0]``, and a read returns them in bits 1:0.

Class choice
  A grant of VOQ (i,j) serves class 1 if ``class_priority`` governs it as 1 and Q(i,j,1) is 1,024 or more.
  Otherwise it serves the lowest-numbered class whose count is not zero, as in the base. The count is the one
  that the grant's bank operation reads, so it includes an arrival accepted at the same boundary. The served
  class is the one that is decremented, carried in ``link_gnt_class`` and counted in ``GRANTS_CLASS0`` to
  ``GRANTS_CLASS3``. The remaining total T, the grant timing and the crossbar configuration do not depend on it.

The class served by a grant with class 0 empty and not empty:

==========  ==========  =======================  =======================
Q(i,j,0)    Q(i,j,1)    ``class_priority`` = 0   ``class_priority`` = 1
==========  ==========  =======================  =======================
0           1,023       1                        1
0           1,024       1                        1
0           1,025       1                        1
1 or more   1,023       0                        0
1 or more   1,024       0                        1
1 or more   1,025       0                        1
==========  ==========  =======================  =======================

Classes 2 and 3 are served only while classes 0 and 1 are both empty. Each grant takes one cell, so a VOQ that
holds three class-0 and 1,025 class-1 cells, with the bit set and nothing arriving, is served class 1, 1, 0, 0, 0
and then class 1 again.

Timing of a change
  ``class_priority`` reaches ``clk`` through its own two-flop synchronizer, beside those of the enables and on
  the same clock gate, which is closed in core reset. It has no slot register. The matching issued at boundary s
  is read by the banks in phases 2 and 3 of slot s, and each grant's class is chosen in the next cycle: cycle
  4s+3 for input 2b and cycle 4s+4 for input 2b+1. The choice takes the synchronizer output of that cycle, which
  is the register value from before the rising edge of ``clk`` that starts the bank read, cycle 4s+2 for an even
  input and cycle 4s+3 for an odd input.

A change of the bit therefore takes effect grant by grant. Every grant of the matching issued at boundary s
follows a new value if the register holds it before the edge that starts cycle 4s+2, and none does if it changes
after the edge that starts cycle 4s+3. A change between those two edges reaches the odd inputs of that matching
and not the even ones. The scheduling enable that governs slot s is sampled before the edge that starts cycle
4s-2, so a single write of 0x3 to ``CONTROL`` applies the new bit to every grant of the first matching that the
enable lets through.

Resets
  * AHB reset alone clears ``class_priority`` with ``enable`` and ``PORT_ENABLE`` at the first rising edge of
    ``hclk`` at which ``hresetn`` is low, and the synchronizer passes the 0 on within two ``clk`` cycles. Edges
    already in an engine or in the issue register are still granted, each with the value that the rule above
    gives it. The VOQ counts stay, so once the enables are written again grants serve class 0 first until
    ``class_priority`` is set again.
  * Core reset alone keeps ``class_priority``, like every AHB register, and reads return it during the reset.
    The VOQ counts are cleared, so the bit acts again only after a VOQ has received 1,024 class-1 cells.
  * An access in the first cycle after either reset ends follows `Resets`_. A ``CONTROL`` write whose address
    phase falls before the AHB logic leaves reset is held with wait states and then performed, so its bit 1
    takes effect like that of any later write.

Read-only write error (revision hasp_arb_metal)
-----------------------------------------------

The revision hasp_arb_metal is delivered beside the base and has the same ports and registers. It changes one
response: a write to a read-only register gets the two-cycle ERROR response and has no effect, as a transfer to
an unmapped address does. Every read, and every transfer to ``CONTROL``, ``PORT_ENABLE`` and ``SNAPSHOT``, behaves
exactly as in the base, cycle for cycle. The revision is made in metal alone, on spare cells of the base (see
*Hasp-ARB plan*, section Spare cells).

=======  ===========================================  =====================================  ==================
Offset   Register                                     Write (NONSEQ or SEQ, word, aligned)   Read
=======  ===========================================  =====================================  ==================
0x000    ``CONTROL``                                  OKAY, performed                         OKAY
0x004    ``PORT_ENABLE``                              OKAY, performed                         OKAY
0x008    ``STATUS``                                   ERROR, no effect                        OKAY
0x00C    ``SNAPSHOT``                                 as in the base                          OKAY, reads 0
0x010    ``SLOTS`` to ``GRANT_UNDERFLOW`` (0x038)     ERROR, no effect                        OKAY, wait while busy
0x03C    unmapped, as every address from 0x03C on     ERROR, no effect                        ERROR
=======  ===========================================  =====================================  ==================

The check is made in the address phase from ``ahb_hwrite`` and ``ahb_haddr[5:2]``, together with the checks of
the base, so a write to a read-only register in a burst gets ERROR in its own data phase and leaves the burst's
other beats as they are. IDLE and BUSY transfers still get a zero-wait OKAY. Only the response and the absence of
effect change: the written register reads the same value afterwards, and no counter, snapshot or enable moves.

A write to a counter while ``STATUS.busy`` is 1 gets ERROR at once, since only reads wait for busy. A SEQ beat
after a refused write, and a read right after it, behave as they do after any ERROR.

Resets
  * While ``hresetn`` is low the slave answers as in the base: ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0 from the
    first rising edge at which it is low, so nothing gets ERROR. The master drives IDLE in reset, as AHB-Lite
    requires.
  * A write to a read-only register whose address phase is sampled at the first rising edge of ``hclk`` after
    ``hresetn`` rises, while the slave's logic is still in reset, is held with a wait state like any transfer there,
    and then gets the two-cycle ERROR response. Its check is taken from the bus at its own address phase, with the
    checks of the base, so what the bus shows after that does not matter.
  * A write sampled at the second edge, at which the logic leaves reset, or later gets ERROR in its data phase at
    once.
  * A transfer whose address phase does not select the slave (``ahb_hsel`` low) is not seen, and the data phase
    that follows it gets a zero-wait OKAY, as after IDLE.
  * During core reset alone a write to a read-only register gets ERROR, since the check does not depend on the
    core. ``STATUS`` still reads ready 0.
