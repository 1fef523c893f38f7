Hand-off views of the detailed route
====================================

Run ``e7_views`` builds every hand-off view of the base revision from the detailed route of run ``e6_route`` and
reads each one back with the tool that consumes it. The routed database, its GDS, netlist and DEF were taken as that
run left them (the database and GDS have the SHA-256 that its sign-off run recorded, a033445 and d8b5b0e), and the
views went to a scratch folder rather than ``build/views``::

    make -f Makefile -f flow/views.mk views-check VIEWS_ODB=.../final.odb VIEWS_GDS=.../final.gds \
      VIEWS_NETLIST=.../final.v VIEWS_DEF=.../final.def VIEWS_DIR=.../views_try/hasp_arb

The Makefile does not include the fragment yet, hence the second ``-f``. The build took 8 minutes 17 seconds on two
threads beside a detailed route, the three models again after the fix below 7 minutes 10 seconds, and each
read-back 5 to 6 minutes.


Views
-----

======================  =========  ==========================================================================
File                    Size       Notes
======================  =========  ==========================================================================
``hasp_arb.gds``        133 MB     copy of the streamed layout
``hasp_arb.v``          16 MB      copy of the final netlist
``hasp_arb_SS.spef``    166 MB     one extraction with the kit's rules, 91,660 nets
``hasp_arb_FF.spef``    166 MB     the same file
``hasp_arb.lef``        139 kB     ``write_abstract_lef -bloat_occupied_layers``, M9 obstruction taken out
``hasp_arb_SS.lib``     770 kB     ``write_timing_model``, one session per corner
``hasp_arb_TT.lib``     769 kB
``hasp_arb_FF.lib``     768 kB
``hasp_arb_func.sdc``   4.9 kB     ``constraints/top_func.sdc`` behind the measured mean arrivals
``hasp_arb_shift.sdc``  4.0 kB     ``constraints/top_shift.sdc`` likewise
======================  =========  ==========================================================================

The extraction rules define a single process corner::

    [INFO RCX-0434] Defined process_corner MinMax0 with ext_model_index 0 (using extRulesFile defaults)

so the kit gives no distinct slow and fast RC corners, and the fast file is a copy of the slow one. The extraction
equals sign-off's parasitics of the same layout byte for byte but for the ``*DATE`` line, and that line makes every
SPEF build differ from the last. Two sessions gave the same LEF, and two gave the same SS model before the load fix
below.

The models measured these mean arrivals from the clock pins with no driving cell (ps). Sign-off measures 380.1,
286.4 and 235.6 ps for ``clk`` behind the SDC's BUFx4_ASAP7_75t_R::

    dict set block_clock_arrival SS clk 336.7
    dict set block_clock_arrival SS hclk 105.0
    dict set block_clock_arrival TT clk 262.7
    dict set block_clock_arrival TT hclk 78.9
    dict set block_clock_arrival FF clk 220.5
    dict set block_clock_arrival FF hclk 64.2


Causes and fixes
----------------

Port loads counted twice. The first models were written under the SDC's port loads, and their output tables add the
load once more. ``link_gnt_valid[0]`` read 534.6 ps at 1.44 fF (SS) in place of 519.9 ps, and in the wrapper the
clock-to-output came out 12 to 16 ps above the flat block on the 4 fF outputs and 34 ps on the 10 fF crossbar
outputs. ``flow/views_model.tcl`` now reads the SDC with ``set_load`` turned off, as it already did for
``set_driving_cell``.

Ideal clocks. Read with ideal clocks, OpenSTA takes the model's clock tree delay off its checks. The first mode
constraints left the clocks ideal, and ``link_req_valid[14]`` failed setup by 58.3 ps at SS::

    1170.00 ^ block/clk (hasp_arb)
    -257.93  912.07   macro clock tree delay
    -153.68  758.40   library setup time

The mode constraints now propagate the clocks, and the worst setup slack of the model under them is 199.6 ps.

Crossing at the AHB read data. ``ahb_hrdata`` has an arc from ``clk`` as well (the held snapshot registers), so
without the block's crossing bound the model failed setup by 1,786.9 ps against the ``hclk`` output delay. The mode
constraints now carry the bound of one ``hclk`` period from ``clk`` to ``hclk`` and its false hold, as
``constraints/func.sdc`` does.

Unannotated drivers. OpenSTA reported 308 drivers without parasitics. All are the tree's dummy loads
(``clkload0`` and on), whose outputs drive no net. The check counts only drivers of a net.

Inputs as make targets. The fragment first named its inputs as they are given. With ``build/flow/final.odb``
missing, make took the flow's own rules for them and started the detailed route in ``build/flow``, which was stopped
within seconds. The fragment now names its inputs by absolute path, so that a missing one stops ``make views`` with
"No rule to make target".

========================================================  ==============  ==============
Figure at SS                                              before          after
========================================================  ==============  ==============
late clock-to-output less the underated block's (ps)      +11.8 to +34.5  -1.2 to -0.2
worst port setup slack of the model, ``func`` mode (ps)   -1,786.9        199.6
worst port hold slack of the model, ``func`` mode (ps)    -142.9          51.7
========================================================  ==============  ==============


Read-back
---------

``scripts/check_views`` reads the LEF into a fresh OpenROAD database, the GDS with KLayout, the SPEF on the netlist
and each model in a wrapper netlist with OpenSTA, and the mode constraints on the model at each corner::

    INFO  outline  213.84 x 142.56 um from the DEF
    PASS  lef      macro hasp_arb, 213.84 x 142.56 um
    PASS  pins     831 signal pins, each on its planned edge and layer
            edge       M4    M5    M6    M7
            north      0   160     0    96
            south      0   112     0   144
            east       0     0   193     0
            west      18     0   108     0
    PASS  supply   VDD: 10 full-height straps on M9, width 1.60 um, pitch 21.60 um, first at 6.96 um
    PASS  supply   VSS: 10 full-height straps on M9, width 1.60 um, pitch 21.60 um, first at 4.36 um
    PASS  obs      whole outline obstructed on M1 M2 M3 M4 M5 M6 M7 M8
    PASS  gds      top cell hasp_arb, bounding box 213.84 x 142.56 um at the origin
    PASS  spef     SS: every driver of a net annotated from hasp_arb_SS.spef (308 unconnected outputs)
    PASS  liberty  SS: model read and linked, 833 pins
    PASS  sdc      func at SS: read on the model, worst port slack setup 199.6 ps, hold 51.7 ps
    PASS  sdc      shift at SS: read on the model, worst port slack setup 6179.9 ps, hold 51.7 ps
    PASS  compare  SS: setup, hold and late clock to output within 1.2 ps of the underated block (limit 2.0 ps)
    PASS  compare  TT: setup, hold and late clock to output within 1.1 ps of the underated block (limit 2.0 ps)
    PASS  compare  FF: setup, hold and late clock to output within 1.0 ps of the underated block (limit 2.0 ps)
    VIEWS CHECK: PASS

The SPEF, model and mode lines repeat for TT and FF with the same verdicts. The 833 model pins are the 831 signal
pins and ``VDD`` and ``VSS``, which the model lists as inputs without arcs.


Model against the flat block
----------------------------

Both are timed under the same constraints: clocks at the ports with no uncertainty, input and output delays of zero,
4 fF on every output and 10 fF on the crossbar, and no driving cell. Setup and hold are counted from the clock pin's
edge, and clock-to-output is the arrival at the output. The block is timed twice, with the sign-off derates and
without. A difference is the model's figure less the block's, lowest to highest over the ports of a group (ps).

SS:

===================  =====================  =======  =========  =======  ===================  ==================
Ports                Figure                 Model    Underated  Derated  Against derated      Against underated
===================  =====================  =======  =========  =======  ===================  ==================
link inputs          setup                  153.7    153.7      177.0    -26.4 to -15.0       0.0
link inputs          hold                   244.4    244.4      261.7    -30.9 to -16.3       0.0
scan inputs          setup                  -12.9    -12.9      -5.2     -28.6 to -7.7        0.0
scan inputs          hold                   243.5    243.5      266.0    -28.8 to -8.2        0.0
AHB inputs           setup                  121.7    121.7      128.3    -15.4 to -4.7        0.0
AHB inputs           hold                   28.7     28.7       37.4     -12.6 to -8.3        0.0
resets               setup                  -105.1   -105.1     -98.2    -16.3 to -6.9        0.0
link outputs         late                   594.4    594.9      624.6    -30.2 to -23.1       -0.6 to -0.2
link outputs         early                  449.2    430.6      409.1    39.2 to 48.8         15.9 to 21.0
crossbar outputs     late                   550.5    551.4      579.0    -28.5 to -24.1       -1.2 to -0.5
crossbar outputs     early                  462.3    442.9      420.8    39.8 to 47.7         17.0 to 22.4
scan outputs         late                   712.5    712.8      748.4    -35.9 to -12.3       -0.4 to -0.2
scan outputs         early                  237.5    227.1      215.7    21.8 to 66.0         10.4 to 32.3
AHB outputs          late                   825.1    825.5      866.8    -41.7 to -35.4       -0.4 to -0.2
AHB outputs          early                  631.2    254.2      241.5    306.4 to 497.7       289.3 to 484.8
===================  =====================  =======  =========  =======  ===================  ==================

TT:

===================  =====================  =======  =========  =======  ===================  ==================
Ports                Figure                 Model    Underated  Derated  Against derated      Against underated
===================  =====================  =======  =========  =======  ===================  ==================
link inputs          setup                  109.9    109.9      131.5    -21.6 to -11.5       0.0
link inputs          hold                   196.0    196.0      210.7    -23.0 to -12.4       0.0
scan inputs          setup                  -15.5    -15.5      -9.8     -21.2 to -5.7        0.0
scan inputs          hold                   195.7    195.7      211.6    -21.6 to -5.9        0.0
AHB inputs           setup                  76.5     76.5       81.1     -10.5 to -3.4        0.0
AHB inputs           hold                   28.1     28.1       34.5     -8.9 to -6.4         0.0
resets               setup                  -81.2    -81.2      -76.0    -12.5 to -5.2        0.0
link outputs         late                   439.7    440.1      462.1    -22.5 to -17.3       -0.6 to -0.2
link outputs         early                  338.5    324.8      308.5    28.9 to 35.6         11.7 to 15.2
crossbar outputs     late                   401.6    402.2      422.4    -20.9 to -17.9       -1.1 to -0.5
crossbar outputs     early                  342.5    328.8      312.3    28.9 to 35.3         11.9 to 16.2
scan outputs         late                   529.9    530.2      556.7    -26.8 to -8.8        -0.4 to -0.2
scan outputs         early                  170.5    163.3      155.2    15.3 to 48.7         7.1 to 23.5
AHB outputs          late                   567.7    568.0      596.4    -28.7 to -24.2       -0.4 to -0.2
AHB outputs          early                  462.7    181.6      172.5    230.8 to 332.8       217.5 to 323.6
===================  =====================  =======  =========  =======  ===================  ==================

FF:

===================  =====================  =======  =========  =======  ===================  ==================
Ports                Figure                 Model    Underated  Derated  Against derated      Against underated
===================  =====================  =======  =========  =======  ===================  ==================
link inputs          setup                  91.2     91.2       109.7    -18.5 to -9.6        0.0
link inputs          hold                   173.0    173.0      186.2    -18.5 to -10.2       0.0
scan inputs          setup                  -16.2    -16.2      -11.8    -16.9 to -4.4        0.0
scan inputs          hold                   170.7    170.7      183.8    -17.5 to -4.6        0.0
AHB inputs           setup                  51.2     51.2       54.7     -7.9 to -2.7         0.0
AHB inputs           hold                   31.6     31.6       36.5     -6.8 to -4.9         0.0
resets               setup                  -67.1    -67.1      -62.9    -10.3 to -4.2        0.0
link outputs         late                   353.2    353.6      371.3    -18.1 to -14.0       -0.6 to -0.2
link outputs         early                  274.8    264.3      251.1    22.7 to 28.2         9.0 to 11.8
crossbar outputs     late                   321.3    321.9      338.0    -16.9 to -14.4       -1.0 to -0.5
crossbar outputs     early                  274.9    264.5      251.3    22.7 to 28.1         9.1 to 12.9
scan outputs         late                   426.5    426.7      448.1    -21.6 to -6.9        -0.4 to -0.2
scan outputs         early                  131.7    126.6      120.2    11.5 to 37.8         5.2 to 17.6
AHB outputs          late                   448.0    448.3      470.7    -22.7 to -18.2       -0.4 to -0.2
AHB outputs          early                  356.9    139.2      132.2    168.5 to 244.8       158.6 to 237.7
===================  =====================  =======  =========  =======  ===================  ==================

The Model, Underated and Derated columns give the worst port of the group: the largest setup, hold and late
figure and the smallest early one. Setup, hold and the late clock-to-output match the underated block to 1.2 ps. The
model carries no derate, so against sign-off's timing it is optimistic by up to 31 ps on hold into the block and
42 ps on setup from it, at SS. Its one clock-to-output arc stands for the late path, so the early arrival at an
output lies 11 to 66 ps below it on the link, crossbar and scan outputs and 168 to 498 ps below it on the AHB outputs.
*Hasp-ARB integration notes* (section "Margins at the boundary") turns these into the margins the top must keep.


A bad input
-----------

A copy of the views with ``link_gnt_valid[3]`` moved from M7 to M6 in the LEF and the SS model in place of the FF
one fails, with exit status 1, while the rest of it passes::

    scripts/check_views -dir .../bad/hasp_arb -def .../final.def -corners FF -out .../bad/check

    FAIL  liberty  FF model is library hasp_arb_SS, expected hasp_arb_FF
    FAIL  pins     1 pins off their planned edge or layer, such as link_gnt_valid[3] on M6, planned M5 M7
            north      0   160     1    95
    FAIL  compare  FF: model off the underated block by 113.1 ps (link_req_valid[12] setup), limit 2.0 ps
    VIEWS CHECK: FAIL (3 failed)


Unchecked
---------

* The ECO revision has no routed database yet, so its views were not built and its LEF was not compared with the
  base's.
* The GDS was checked for its top cell and outline only. Its pin shapes were not compared with the LEF's.
* The mode constraints were read on the model only. The block's own slack under ``constraints/func.sdc`` without
  the driving cell was not compared with the model's slack under them.
* The models are written in ``func`` only. The ``shift`` constraints read cleanly on them, but ``scan_en`` has no
  arc there.
* No ``[[rebuilt]]`` entry names the views yet. The SPEF's date line would differ at every build.
