First placement and global route
================================

We placed and globally routed the RTL of commit 2063a04 with ``ENGINES`` = 1 (``make grt
ENGINES=1``). The core is 205.6 by 136.1 um, so each bank slot is 25.7 um wide and its channel
17.3 um. On the scan netlist after global placement the floorplan check reads 47.4% utilization.
After repair it is 50.4%, with 86,922 cells (taps and macros aside).

================================ ========== ========== ========== ==========
figure                            placement  global     global     target
                                             route      route,
                                             first      repaired
================================ ========== ========== ========== ==========
setup WNS, slow corner (ps)       -3.2       -79.4      -16.8      -60
setup TNS (ps)                    -10.8      -11,499    -393
hold WNS, fast corner, ideal (ps) -7.9       -6.9       -6.9
global-route overflow                        0          0          0
================================ ========== ========== ========== ==========

Placement and repair took 17 minutes, the drop estimate 4 more and the global-route stage 8, on
four threads. The static drop estimate at placement, at the slow corner with the placer's default
activity (58.5 mW), is 0.99% on VDD and 0.90% on VSS. The router's first pass used::

    M2              674127        356818           52.93%             0 /  0 /  0
    M3              887018        430452           48.53%             0 /  0 /  0
    Total          3981066       1162168           29.19%             0 /  0 /  0

Where the placement estimate went wrong
---------------------------------------

The first run met timing at placement within 6 ps but read -197.7 ps after global routing. Its
centre, where the arbiters sit, was packed to the placer's density of 0.55, and the router took long
detours around it. One accept-step net from ``grant_input[152]_reg`` had 9.5 fF of wire in the
placement estimate and 25.6 fF once routed, and its flop's output slew rose to 386 ps. Three changes
closed most of the gap:

- Layer adjustments of 0.25 on every layer, in place of 0.5 on M2 and 0.3 on M3. The upper layers
  were almost idle (M7 under 2%), and the extra M2 and M3 reserve only forced detours.
- A placement density of 0.45, which spreads the arbiters over the field between the macro rows.
- Repair on the global-route parasitics, followed by an incremental route of the changed nets.

======================================= ============ ============ ============
run (RTL)                                placement    global       global
                                         WNS (ps)     route first  route final
======================================= ============ ============ ============
density 0.55, adjustments 0.5/0.3/0.25   -6.2         -197.7       -197.7
same placement, adjustments 0.25                      -96.4        -96.4
density 0.45, adjustments 0.5/0.3/0.25   -4.3         -90.7        -91.4
density 0.55, adjustments 0.25 (2063a04) -4.7         -108.3       -75.3
density 0.45, adjustments 0.25 (2063a04) -3.2         -79.4        -16.8
======================================= ============ ============ ============

The first three rows come from the RTL before 2063a04, which had 81,023 cells at synthesis against
80,520.

Two placer settings were decided on the way. The placer's timing-driven mode stalled for more than
30 minutes in its virtual rebuffering of nets that ABC had already buffered. With the 7,112
synthesis buffers removed first it ran in minutes, and it is worth keeping: without it the same
netlist placed at -72.2 ps and -9,424 ps TNS after repair. The SDC's constants on ``scan_en`` and
``test_mode`` also kept the resizer away from ``scan_en``, which reached global routing with 6,726
loads and no buffer. Placement now lifts the two constants while it buffers the ports and repairs,
and puts them back.

Power grid
----------

The first run had M8 straps every 10.8 um and read 2.10% on VDD and 2.72% on VSS (74.4 mW). The
worst points are at the macros, whose 1.5 mW each enters the grid through their own M5 straps and
reaches M8 only where the two cross. With M8 every 5.4 um, as M5, the estimate is 0.99% and 0.90%,
still worst at the macros of banks 11 and 12. M8 carries no signals, so the denser straps cost no
routing.

Long paths in the RTL
---------------------

After repair the endpoints within 100 ps of failing are in the matching engine and its neighbours:

===================================== ======= ========== ==========
start unit -> end unit                 count   worst ps   TNS ps
===================================== ======= ========== ==========
top level -> ``match_engine``          179     -16.8      -277.4
``match_engine`` -> ``match_engine``   330     -12.1      -99.9
``match_engine`` -> ``grant_issue``    167     -7.3       -15.0
``voq_bank`` -> ``voq_bank``           173     -0.8       -1.3
===================================== ======= ========== ==========

- Grant cycle: ``phase[1]_reg`` -> ``g_engine[0].u_engine.grant_decode[20].u_decoder.index[0]_reg``,
  26 cells, -16.8 ps. The slot phase flop at the top level feeds every grant column through a
  buffer tree, and the data leave it 382 ps after the clock. A local copy of the phase decode in
  each engine half would take most of that off.
- The same path then runs through seven ``AO21x1`` in a row (248 ps), the priority chain of a
  16-way half in ``round_robin_half``. A two-level look-ahead over groups of four would shorten it.
- Pointer update: ``grant_decode[16].u_decoder.index[1]_reg`` ->
  ``grant_arbiter[31].u_arbiter.pointer[4]_reg``, 21 cells, -12.1 ps.
- Issue: ``grant_decode[18].u_decoder.index[2]_reg`` -> ``u_issue.issue_output_valid[28]_reg``,
  22 cells, -7.3 ps.
- AHB: ``ahb_hwdata[0]`` reaches ``ahb_hresp`` through logic alone (port to port, 4.7 ps of slack
  left from the two 1.8 ns budgets).

Pictures
--------

``e1_place_layout.png`` shows the placed cells and ``e1_place_congestion.png`` the routing usage of
the busiest global-route cell in each 2.3 um tile: blue below 50%, through green and yellow to orange
at 90% and red at 100% (macros read full, since they block M1 to M4). The centre-east, where the engine meets the
issue register, is the busiest part. The bank channels are not crammed, so no soft blockage was
placed at their mouths.

Unchecked
---------

- Hold: the clocks are ideal before the tree, and no hold repair was run.
- The static drop uses the placer's default activity at the slow corner, not the workload.
- Detailed routing was not run, so the global-route figures are estimates.
- Figures rest on the typical-only macro view.
