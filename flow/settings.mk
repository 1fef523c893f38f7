# DESIGN
DESIGN       ?= hasp_arb
DESIGN_JSON  ?= design.json
FUNC_SDC     ?= constraints/func.sdc
SHIFT_SDC    ?= constraints/shift.sdc
ENGINES      ?=
MACROS       ?= fakeregfile_64x64
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_THREADS  ?= 4

# SYNTHESIS
VT_LIST              ?= LVT RVT
SYNTH_PERIOD_PS      ?= 1200
SYNTH_UNITS          ?= link_input voq_bank ungranted_counts match_engine grant_issue ahb_slave event_counters
# DFFHQx4 has no scan twin, so flops map to DFFHQN and become SDFH at placement
DONT_USE_CELLS       ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
CLOCK_GATE_CELL      ?= ICGx1_ASAP7_75t_R
CLOCK_GATE_MIN_FLOPS ?= 4
# The speed script gave 11% fewer cells than the area script, at twice the run time
ABC_SCRIPT           ?= $(FLOW_HOME)/scripts/abc_speed.script
ABC_DRIVER_CELL      ?= BUFx2_ASAP7_75t_L
ABC_LOAD_FF          ?= 3.898
TIEHI_CELL           ?= TIEHIx1_ASAP7_75t_L H
TIELO_CELL           ?= TIELOx1_ASAP7_75t_L L
MIN_BUFFER           ?= BUFx2_ASAP7_75t_L A Y

# FLOORPLAN
# Utilization counts standard cells and macros over the core, on the scan netlist as global
# placement leaves it. Until RTL freeze the core followed the synthesized area times the growth
# to that netlist (scan flops for plain ones). At freeze the placed netlist held 9,845 um2 of cells
# and 3,745 um2 of macros, which at 47% gives 28,915 um2. The outline below is the nearest on the
# 0.432 by 2.16 um grid with a 3:2 die: core 209.52 x 138.24 um (46.9%), die 213.84 x 142.56 um.
CORE_UTILIZATION       ?= 47
PLACED_GROWTH          ?= 1.05
CORE_ASPECT            ?= 1.5
CORE_WIDTH             ?= 209.52
CORE_HEIGHT            ?= 138.24
CORE_MARGIN            ?= 2.16
MACRO_HALO             ?= 1.0 0.54
TAP_CELL               ?= TAPCELL_ASAP7_75t_R
TAP_DISTANCE           ?= 25
PIN_LAYERS_NORTH_SOUTH ?= M5 M7
PIN_LAYERS_EAST_WEST   ?= M4 M6

# PARASITICS ESTIMATE
# Fitted to the extraction of e6_route, as the run record Wire RC calibration derives them. The placement
# estimate takes per-length R (kOhm/um) and C (fF/um), and the global-route estimate the layer values,
# which are the kit's scaled. At placement the clock leaf nets take the signal values, and only the
# nets that drive tree buffers and gates take the clock values.
SIGNAL_WIRE_RC ?= 0.032109 0.21151
CLOCK_WIRE_RC  ?= 0.021557 0.15597
LAYER_RC       ?= M2 0.044754 0.20452 M3 0.035164 0.17062 M4 0.019659 0.20994 M5 0.018684 0.19017 M6 0.011483 0.19522 M7 0.012131 0.16295

# POWER GRID
# The drop budget is 3% of each rail. The macros' 1.5 mW each is the worst load, so M8 runs at the
# M5 pitch over them: the flow's estimate fell from 2.7% to 0.9% when M8 went from 10.8 to 5.4 um.
# M6 carries signals across the centre and stays sparse. With the M5 to M8 stacks held to eight rows of
# cuts, the drop at the macros rose to 1.13% (VDD) and 1.24% (VSS) at sign-off, over the block's 1% share.
# Twice the macro straps, and so twice the stacks over each macro, took the flow's estimate from 1.35% and
# 1.47% to 0.93% and 1.06%.
PDN_M5_PITCH      ?= 5.4
PDN_M6_PITCH      ?= 21.6
PDN_M8_PITCH      ?= 5.4
PDN_M9_PITCH      ?= 21.6
MACRO_STRAP_PITCH ?= 1.44

# PLACEMENT
SCAN_REQUIRED            ?= 1
# A density of 0.55 packed the arbiters into the centre, where global routing then detoured
PLACE_DENSITY            ?= 0.45
# Timing-driven placement reweights the nets once, at 64% overflow (flow/place.tcl). A second round at 20%
# kept a repair that swapped about 16,000 buffers so late that the placer doubled the wire length, or diverged
# and fell back to an earlier snapshot.
PLACE_TIMING_DRIVEN      ?= 1
SETUP_MARGIN_PS          ?= 0
ROUTING_LAYERS           ?= M2-M7
CLOCK_ROUTING_LAYERS     ?= M4-M7
MACRO_POWER_W            ?= 1.5e-3
SUPPLY_V                 ?= 0.63
# Spare groups, as function and cell, with one low tie each. The kit has no multiplexer cell, so AO22 with one of
# the inverters on its select serves as one. doc/plan.rst derives the count from 1% of the routed cell area.
SPARE_GROUPS             ?= 56
SPARE_TILES              ?= 12 8
SPARE_GROUP              ?= nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R inv_a INVx1_ASAP7_75t_R \
                            inv_b INVx1_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R \
                            aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R \
                            xnor2 XNOR2x1_ASAP7_75t_R mux AO22x1_ASAP7_75t_R buf2 BUFx2_ASAP7_75t_R \
                            buf4 BUFx4_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R

# GLOBAL ROUTE
# Critical nets are routed first and repair aims 30 ps past zero, so that the second route after
# repair keeps most of its gain. M6 and M7 keep a smaller reserve, since the macro grid's straps
# already take their tracks over the macro pin edges, where the first route overflowed on M6.
GRT_ADJUSTMENTS     ?= M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.10 M7 0.10
GRT_CRITICAL_NETS   ?= 10
GRT_CONGESTION_ITERATIONS ?= 50
GRT_SETUP_MARGIN_PS ?= 30

# CLOCK TREE
CTS_ROOT_BUFFER      ?= BUFx16f_ASAP7_75t_L
CTS_BUFFERS          ?= BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE     ?= 12
CTS_CLUSTER_DIAMETER ?= 40
MACRO_CLOCK_PINS     ?= rclk wclk
# Leaves hold at most 20 registers and 20 fF within 30 um, and branches at most eight leaves and 20 fF within
# 80 um. At the typical corner with 30 ps input slew, a 45 ps output slew leaves 15 ps of the 60 ps clock pin
# limit to the wire. BUFx8 reaches it at 39 fF and ICGx4 at 21.9 fF. The stages aim at the delay of BUFx8
# at its loads, 38 to 47 ps at the slow corner, so a gate copy takes the cell that comes nearest at its load.
# Ungated registers run in idle too, so their leaves are larger: BUFx8 at 30 fF takes 52.6 ps. BUFx16f
# drives a register file's two 25 fF clock pins in 44.6 ps at the slow corner.
CLOCK_LEAF_SINKS      ?= 20
CLOCK_LEAF_LOAD_FF    ?= 20
CLOCK_LEAF_SPAN_UM    ?= 30
CLOCK_UNGATED_LOAD_FF ?= 30
CLOCK_UNGATED_SPAN_UM ?= 50
CLOCK_BRANCH_LEAVES   ?= 8
CLOCK_BRANCH_LOAD_FF  ?= 20
CLOCK_BRANCH_SPAN_UM  ?= 80
CLOCK_WIRE_CAP        ?= 0.172
CLOCK_GATE_CELLS      ?= ICGx1_ASAP7_75t_R 3.5 ICGx1_ASAP7_75t_L 5.5 ICGx2_ASAP7_75t_L 10 ICGx3_ASAP7_75t_L 14 \
                                ICGx4_ASAP7_75t_L 21.5
CLOCK_LEAF_BUFFER     ?= BUFx8_ASAP7_75t_L
CLOCK_UNGATED_BUFFER  ?= BUFx8_ASAP7_75t_L
CLOCK_BRANCH_BUFFER   ?= BUFx8_ASAP7_75t_L
CLOCK_MACRO_BUFFER    ?= BUFx16f_ASAP7_75t_L
# Repair works through this share of the failing endpoints, for at most this many iterations. On the
# first tree 300 iterations took 13 minutes and reached -46 ps, and the next 100 gained nothing.
REPAIR_TNS_PERCENT   ?= 20
REPAIR_ITERATIONS    ?= 300
# Hold repair on the first tree added 1,500 buffers in 900 iterations and 9 minutes
HOLD_REPAIR_ITERATIONS ?= 1000
CTS_REPAIR_SETUP     ?= 1
HOLD_MARGIN_PS       ?= 10

# ROUTING
ROUTE_REPAIR         ?= 1
DETAIL_ROUTE_THREADS ?= 12
# In e5_nested_gates the router had 190 violations left after 16 iterations and lost about five an
# iteration after that, at over two minutes each
DETAIL_ROUTE_ITERATIONS ?= 24
FILL_CELLS           ?= $(foreach vt,L R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
                        DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# ROUTED ECO
# Repair on extracted parasitics aims past zero, since the rerouted nets come out longer than their estimate
ECO_SETUP_MARGIN_PS  ?= 20
ECO_ROUTE_ITERATIONS ?= 24
# changed: only the nets of changed cells lose their wires; all: every net, routed again from its guides
ECO_REROUTE          ?= all

# PIN ACCESS
# Spots of a cell pin where a V1 cut breaks the kit's deck though the technology LEF allows it, as a master
# pattern, the pin and the cut's box in the master's frame (um); flow/access.tcl routes their nets again.
# AO31x2, A2: a cut on the pin's lower arm at this spot stands 9 nm past the arm, and its M1 enclosure
# leaves a stub 30 nm from the end of the pin's upper arm, which breaks M1.S.4-5 (run e11_deck, at
# three of the 52 cells of e10_release).
ACCESS_BLOCKED       ?= AO31x2_ASAP7_75t_* A2 0.342 0.108 0.360 0.126

# GDS
GDS_ALLOW_EMPTY      ?= fake.*
