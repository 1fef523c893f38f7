Wire RC calibration
===================

On the RTL of ``e6_route`` the setup slack read +8.6 ps after placement, -39.1 ps after global route
and -77.5 ps at sign-off. The worst path at sign-off starts at ``grant_decode[22].u_decoder.index[1]``
of ``g_engine[0].u_engine``, whose output fans out across the field through three buffer stages, and
runs through the decoder, the 32-way accept arbiter and the OR of the accepted grants into
``grant_arbiter[17].u_arbiter.pointer[1]``. The flow's wire estimates are too kind, so we compared them
net by net with the sign-off extraction and fitted new wire values.

Method
------

``scripts/rc_calibration`` runs one session per stage database. Each loads the database as
``flow/load.tcl`` does (both corners, the functional SDC, propagated clocks once the tree is built),
estimates the parasitics as that stage does and writes them as SPEF. It then reports the worst setup
path at the slow corner and the sign-off worst path, with input pins so that wire delays can be read.
The extracted session reads the sign-off SPEF into both corners, as the finishing stage does. The
sign-off run gives one SPEF for all three corners.

The estimates on ``route_global.odb`` are compared with the extraction of ``final.odb``. Both hold the
same netlist and placement, and every one of the 91,660 nets is found in both files, so placement
changes stay out of the comparison. For each net the script takes the total capacitance (wire and
coupling, with pin capacitance in neither file), the sum of its resistances and the Elmore delay of
the wire alone from the driver to the farthest load. Nets are split into:

* clock nets (the timer's clock network, 1,756 nets) and signal nets
* short and long nets, long from 30 um of estimated length (the placement estimate's wire capacitance
  over its per-length value)
* critical nets, the long nets on the worst path of one of the 293 endpoints that fail at sign-off
  (157 signal nets and 20 clock nets of the launch clock paths)

::

    scripts/rc_calibration -place place.odb -cts cts.odb -route_global route_global.odb \
      -final final.odb -spef TT.spef -out <scratch folder>

Estimates against the extraction
--------------------------------

Ratio of extracted to estimated value per net, as 25th percentile, median and 75th percentile:

=============== ========== ====== ================ ================ ================
estimate        nets       count  capacitance      resistance       wire delay
=============== ========== ====== ================ ================ ================
placement       signal     85,111 0.82 0.99 1.15   1.44 1.63 1.81   0.79 1.19 1.69
                short
placement       signal     4,793  0.97 1.08 1.20   0.86 1.15 1.46   0.60 0.87 1.22
                long
placement       critical   157    1.12 1.21 1.33   0.80 1.05 1.35   0.61 0.89 1.22
placement       clock      195    0.82 0.91 0.98   0.97 1.12 1.31   0.46 0.59 0.73
                long
global route    signal     85,111 0.59 0.82 1.03   0.58 0.75 0.88   0.31 0.55 0.85
                short
global route    signal     4,793  0.96 1.06 1.16   0.91 0.96 1.01   0.60 0.80 1.04
                long
global route    critical   157    1.07 1.15 1.23   0.93 0.98 1.05   0.68 0.95 1.15
global route    clock      195    0.77 0.87 0.96   0.81 0.86 0.92   0.40 0.45 0.53
                long
=============== ========== ====== ================ ================ ================

* The total capacitance is right on average. Over all signal nets the extracted sum is 1.07 times the
  placement estimate and 0.99 times the global-route estimate.
* Short nets carry 1.6 times the resistance that the placement estimate gives them, from the vias down
  to the pins. On the worst path their wire delays stay below a picosecond.
* The long nets of the failing paths carry 21% more capacitance than the placement estimate gives
  them, against 8% for long nets at large. They run through the busy centre around the engine, where
  the routes detour. The global route sees most of the detours (15% short in capacitance, resistance
  right within 2%).
* Clock nets carry less capacitance than both estimates (0.91 and 0.87 for long nets). The trunk is
  routed at double spacing, which neither estimate knows.
* The placement estimate gives the clock value to only 417 of the clock nets, those that drive tree
  buffers and gates. The 1,339 leaf nets, which drive register clock pins, take the signal value.

On the worst path two nets make most of the gap. Wire delay at the slow corner, ps:

====================== ========= ======= ============ ======= =========
driver                 placement fitted  global route fitted  extracted
====================== ========= ======= ============ ======= =========
``place12622/Y``       39.2      41.5    79.2         82.8    89.6
``place6906/Y``        56.9      61.3    72.9         77.2    81.7
``place8147/Y``        6.1       6.4     12.6         13.1    12.9
``place11835/Y``       5.3       6.2     8.1          8.3     11.2
====================== ========= ======= ============ ======= =========

The first is the index register's fanout (36.8 fF extracted against 26.7 fF estimated at placement),
the second the accepted-grant OR's fanout. Their slews at the far loads (276 and 249 ps extracted, 135
and 179 ps at placement) slow the next cells as well. The data path takes 1,197 ps extracted, 1,150 ps
on the global route and 1,041 ps at placement. The launch clock arrives 48 ps after the capture clock
extracted and 45 ps on both estimates, so the clock adds only 3 ps.

Fit
---

A single value per length cannot follow the detours of the centre and the short nets' vias at once.
Since the estimates are there to steer repair onto the paths that fail, the placement's signal values
follow the median of the critical nets and its clock values the median of all long clock nets. The
global-route estimate reads the layer values, which act on every net. Scaled by the critical nets'
medians (R 0.976, C 1.156) it read -95.3 ps (TNS -20.1 ns, the path -85.6 ps), 18 ps past sign-off, so
the scale is the mean of the critical and the long nets' medians.

=============================== ============ ========= =====
setting                         before       fitted    ratio
=============================== ============ ========= =====
signal wire R (kOhm/um)         0.03054      0.03211   1.05
signal wire C (fF/um)           0.17488      0.21151   1.21
clock wire R (kOhm/um)          0.01930      0.02156   1.12
clock wire C (fF/um)            0.17159      0.15597   0.91
layer R, M2 to M7               kit          kit       0.968
layer C, M2 to M7               kit          kit       1.108
=============================== ============ ========= =====

The signal and clock values before the fit are the means of M2 to M5 and the M5 values that
``set_wire_rc -layers`` took. After the fit the critical nets' median capacitance ratio is 1.05 at
placement and 1.04 on the global route, and that of all long signal nets 0.91 and 0.96. The placement
ratio moved less than the value, so a second pass would raise the signal capacitance by about 5% more.
Long clock nets went from 0.91 to 0.81 at placement, since most of them take the raised signal value.

Slack with the fitted values
----------------------------

Setup at the slow corner, ps. The path is the sign-off worst path above, timed in each database.

==================== ============ ======= ======= ======= ======= ======= ========
database             estimate     WNS     WNS     path    path    TNS     TNS
                                  before  fitted  before  fitted  before  fitted
==================== ============ ======= ======= ======= ======= ======= ========
``place.odb``        placement    +8.6    -64.4   +114.3  +59.0   0       -3,545
``cts.odb``          placement    +3.0    -68.6   +86.8   +29.9   0       -9,096
``route_global.odb`` placement    +11.0   -73.4   +83.4   +26.2   0       -4,481
``route_global.odb`` global route -39.0   -76.4   -25.6   -64.3   -1,465  -10,740
``final.odb``        extracted    -77.5           -77.5           -7,347
==================== ============ ======= ======= ======= ======= ======= ========

With the fitted values the global-route estimate reads -76.4 ps against sign-off's -77.5 ps, and the
sign-off worst path -64.3 ps instead of -25.6 ps. Its TNS overshoots (-10.7 ns against -7.3 ns),
because the layer scale also raises nets that were right before. The placement estimate reads
-73.4 ps on the same placement, but on other paths. The sign-off worst path still reads +26.2 ps
there, since its two long nets are routed well beyond their Steiner length, which no value per length
can follow (41.5 ps against 89.6 ps on ``place12622/Y``). On the databases of placement and clock tree,
before the later repairs, the fitted estimate reads -64.4 and -68.6 ps.

The settings change replaces ``SIGNAL_RC_LAYERS`` and ``CLOCK_RC_LAYER`` with ``SIGNAL_WIRE_RC``,
``CLOCK_WIRE_RC`` and ``LAYER_RC`` in ``flow/settings.mk``, the Makefile's exports and stamps, and
``flow/load.tcl``. The kit's file still gives M1 and the vias. With the change applied to copies of
those files, ``place.odb`` read -64.1 ps, 0.3 ps from the calibration session, which sets only the
wire values at placement.

Unchecked
---------

* No stage of the flow was run with the new values, so their effect on repair (buffers, area, run
  time, hold) is not known. Every stage rebuilds, since the values are in the common stamp.
* The fit comes from one design and one routed run, and the critical nets are those of that run.
* ``set_layer_rc`` may also reach the static drop analysis at placement through M2 to M7. The drop
  figures were not compared.
* The fast corner, hold and ``hclk`` paths were not compared. Coupling is counted as grounded, as
  sign-off reads it.
* ``scripts/idle_power -estimate`` keeps its own wire values and was not changed.
