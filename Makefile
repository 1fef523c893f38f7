include flow/settings.mk

BUILD       ?= build/flow
SYNTH_DIR   := $(BUILD)/synth
REPORTS_DIR := $(BUILD)/reports
LOGS        := $(BUILD)/logs
STAMPS      := $(BUILD)/stamps
NETLIST     := $(SYNTH_DIR)/$(DESIGN).v

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
SCAN_SCRIPTS := $(wildcard flow/scan_insert.tcl flow/scan_stitch.tcl)

export DESIGN DESIGN_JSON FUNC_SDC SHIFT_SDC ENGINES MACROS PLATFORM_DIR NUM_THREADS
export VT_LIST SYNTH_PERIOD_PS SYNTH_UNITS DONT_USE_CELLS CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS
export ABC_SCRIPT ABC_DRIVER_CELL ABC_LOAD_FF TIEHI_CELL TIELO_CELL MIN_BUFFER
export CORE_UTILIZATION PLACED_GROWTH CORE_ASPECT CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO
export TAP_CELL TAP_DISTANCE PIN_LAYERS_NORTH_SOUTH PIN_LAYERS_EAST_WEST SIGNAL_WIRE_RC CLOCK_WIRE_RC LAYER_RC
export PDN_M5_PITCH PDN_M6_PITCH PDN_M8_PITCH PDN_M9_PITCH MACRO_STRAP_PITCH
export SCAN_REQUIRED PLACE_DENSITY PLACE_TIMING_DRIVEN SETUP_MARGIN_PS MACRO_POWER_W SUPPLY_V SPARE_GROUPS SPARE_TILES \
       SPARE_GROUP
export ROUTING_LAYERS CLOCK_ROUTING_LAYERS GRT_ADJUSTMENTS GRT_CRITICAL_NETS GRT_SETUP_MARGIN_PS GRT_CONGESTION_ITERATIONS
export SYNTH_DIR REPORTS_DIR
export SCAN_CHAINS := $(REPORTS_DIR)/scan_chains.txt
export TMPDIR := /tmp
export CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER MACRO_CLOCK_PINS CTS_REPAIR_SETUP \
               CLOCK_LEAF_SINKS CLOCK_LEAF_LOAD_FF CLOCK_LEAF_SPAN_UM CLOCK_UNGATED_LOAD_FF CLOCK_UNGATED_SPAN_UM \
               CLOCK_BRANCH_LEAVES CLOCK_BRANCH_LOAD_FF CLOCK_BRANCH_SPAN_UM CLOCK_WIRE_CAP CLOCK_GATE_CELLS CLOCK_LEAF_BUFFER \
               CLOCK_UNGATED_BUFFER CLOCK_BRANCH_BUFFER CLOCK_MACRO_BUFFER \
               REPAIR_TNS_PERCENT REPAIR_ITERATIONS HOLD_REPAIR_ITERATIONS HOLD_MARGIN_PS
export ROUTE_REPAIR DETAIL_ROUTE_THREADS DETAIL_ROUTE_ITERATIONS FILL_CELLS GDS_ALLOW_EMPTY
export ECO_SETUP_MARGIN_PS ECO_ROUTE_ITERATIONS ECO_REROUTE ACCESS_BLOCKED
export ROUTE_DRC_REPORT := $(REPORTS_DIR)/route_drc.rpt

OPENROAD := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit

# Global route runs with the GUI off screen to draw the layout and congestion pictures
OPENROAD_GUI := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -threads $(NUM_THREADS) -exit

# Stage inputs are judged by content. A stamp holds the hashes of a stage's files and the values
# of its settings, and is rewritten only when they change, so new checkout dates rebuild nothing.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1) | cut -d' ' -f1; $(foreach v,$(2),echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

define run_openroad
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	STAGE_INPUT=$(1) STAGE_OUTPUT=$@.tmp STAGE_SDC=$(FUNC_SDC) $(or $(3),$(OPENROAD)) -log $(LOGS)/$(2).log flow/$(2).tcl > /dev/null \
	  || { tail -20 $(LOGS)/$(2).log; exit 1; }
	@mv $@.tmp $@
endef

SYNTH_VARS     := DESIGN ENGINES MACROS VT_LIST SYNTH_PERIOD_PS SYNTH_UNITS DONT_USE_CELLS CLOCK_GATE_CELL \
                  CLOCK_GATE_MIN_FLOPS ABC_SCRIPT ABC_DRIVER_CELL ABC_LOAD_FF TIEHI_CELL TIELO_CELL MIN_BUFFER
COMMON_VARS    := DESIGN MACROS VT_LIST SIGNAL_WIRE_RC CLOCK_WIRE_RC LAYER_RC
FLOORPLAN_VARS := $(COMMON_VARS) CORE_UTILIZATION PLACED_GROWTH CORE_ASPECT CORE_WIDTH CORE_HEIGHT CORE_MARGIN \
                  MACRO_HALO TAP_CELL TAP_DISTANCE PIN_LAYERS_NORTH_SOUTH PIN_LAYERS_EAST_WEST
PDN_VARS       := $(COMMON_VARS) PDN_M5_PITCH PDN_M6_PITCH PDN_M8_PITCH PDN_M9_PITCH MACRO_STRAP_PITCH
PLACE_VARS     := $(COMMON_VARS) DONT_USE_CELLS SCAN_REQUIRED PLACE_DENSITY PLACE_TIMING_DRIVEN SETUP_MARGIN_PS \
                  ROUTING_LAYERS CLOCK_ROUTING_LAYERS MACRO_POWER_W SUPPLY_V SPARE_GROUPS SPARE_TILES SPARE_GROUP \
                  TIELO_CELL MACRO_HALO
GRT_VARS       := $(COMMON_VARS) ROUTING_LAYERS CLOCK_ROUTING_LAYERS GRT_ADJUSTMENTS GRT_CRITICAL_NETS GRT_CONGESTION_ITERATIONS \
                  GRT_SETUP_MARGIN_PS DONT_USE_CELLS

.PHONY: all synth floorplan pdn place grt ci-place synth-variants record clean-flow FORCE
all: grt

synth: $(NETLIST)
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
grt: $(BUILD)/grt.odb

# SYNTHESIS
# design.json also lists the bench runs, so the stamp holds its RTL file list rather than the file
$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl,$(SYNTH_VARS) RTL_FILES)

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	yosys -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/units.txt

# ENGINES is chosen from the unit counts of each variant
synth-variants:
	$(MAKE) -j3 $(foreach n,1 2 3,$(BUILD)/variants/engines_$(n)/synth/$(DESIGN).v)
	@for n in 1 2 3; do echo "ENGINES=$$n"; cat $(BUILD)/variants/engines_$$n/synth/units.txt; done

$(BUILD)/variants/engines_%/synth/$(DESIGN).v: FORCE
	$(MAKE) synth ENGINES=$* BUILD=$(BUILD)/variants/engines_$*

# FLOORPLAN
$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(FUNC_SDC) flow/load.tcl flow/floorplan.tcl,$(FLOORPLAN_VARS))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_openroad,$(NETLIST),floorplan)

# POWER GRID
$(STAMPS)/pdn.sha: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb $(FUNC_SDC) flow/load.tcl flow/pdn.tcl,$(PDN_VARS))

$(BUILD)/pdn.odb: $(STAMPS)/pdn.sha
	$(call run_openroad,$(BUILD)/floorplan.odb,pdn)

# PLACEMENT
$(STAMPS)/place.sha: $(BUILD)/pdn.odb FORCE
	$(call stamp,$(BUILD)/pdn.odb $(FUNC_SDC) $(SHIFT_SDC) $(SCAN_SCRIPTS) flow/load.tcl flow/place.tcl \
	  flow/spares.tcl flow/mirroring.tcl flow/mirror.tcl flow/timing_report.tcl,$(PLACE_VARS))

$(BUILD)/place.odb: $(STAMPS)/place.sha
	$(call run_openroad,$(BUILD)/pdn.odb,place)

# GLOBAL ROUTE
$(STAMPS)/grt.sha: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.odb $(FUNC_SDC) flow/load.tcl flow/grt.tcl flow/timing_report.tcl \
	  flow/images.tcl,$(GRT_VARS))

$(BUILD)/grt.odb: $(STAMPS)/grt.sha
	$(call run_openroad,$(BUILD)/place.odb,grt,$(OPENROAD_GUI))

# CI
# The flow's placed database, checked in each mode for unconstrained endpoints, constraints that match nothing
# (read_sdc warns of them), illegal or overlapping macros and unconnected supply pins
SDC_UNMATCHED := WARNING STA-0[0-9]+\] .*(not found|no valid objects)
CI_ODB        ?= $(BUILD)/place.odb

ci-place: $(CI_ODB)
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	@rm -f $(LOGS)/ci_place.log $(LOGS)/ci_shift.log
	STAGE_INPUT=$(CI_ODB) STAGE_SDC=$(FUNC_SDC) $(OPENROAD) -log $(LOGS)/ci_place.log flow/ci_place.tcl > /dev/null || true
	STAGE_INPUT=$(CI_ODB) STAGE_SDC=$(SHIFT_SDC) $(OPENROAD) -log $(LOGS)/ci_shift.log flow/ci_shift.tcl > /dev/null || true
	@grep -h -E "^CI |ERROR" $(LOGS)/ci_place.log $(LOGS)/ci_shift.log
	@if grep -E "$(SDC_UNMATCHED)" $(LOGS)/ci_place.log $(LOGS)/ci_shift.log; then \
	  echo "CI FAIL constraints that match nothing"; exit 1; else echo "CI PASS constraints all match"; fi
	@if grep -q -E "^CI FAIL|ERROR" $(LOGS)/ci_place.log $(LOGS)/ci_shift.log \
	  || ! grep -q "^CI PASS supply_pins" $(LOGS)/ci_place.log || ! grep -q "^CI PASS shift check_setup" $(LOGS)/ci_shift.log; \
	then exit 1; fi

# RUN TABLE
# Appends a row for the last run of STAGE to runs/runs.csv: make record RUN=name [STAGE=grt]
STAGE ?= grt
record:
	@test -n "$(RUN)" || { echo "record needs RUN=name"; exit 1; }
	@test -f runs/runs.csv || echo "stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,run,hold_slow_ps,hold_fast_ps" > runs/runs.csv
	@awk -v stage=$(STAGE) -v commit=$$(git describe --always --dirty) -v run=$(RUN) \
	  '{value[$$1] = $$2} END {printf "%s,%s,%s,%s,%s,%s,%s,%s,%s,%s,%s\n", stage, value["wns_ps"], value["tns_ps"], \
	  value["hold_ps"], value["overflow_gcells"], value["drc_markers"], value["area_um2"], commit, run, \
	  value["hold_slow_ps"], value["hold_fast_ps"]}' \
	  $(REPORTS_DIR)/$(STAGE)_metrics.txt | tee -a runs/runs.csv

CTS_VARS    := $(COMMON_VARS) DONT_USE_CELLS ROUTING_LAYERS CLOCK_ROUTING_LAYERS SETUP_MARGIN_PS HOLD_MARGIN_PS \
               CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER MACRO_CLOCK_PINS CTS_REPAIR_SETUP \
               CLOCK_LEAF_SINKS CLOCK_LEAF_LOAD_FF CLOCK_LEAF_SPAN_UM CLOCK_UNGATED_LOAD_FF CLOCK_UNGATED_SPAN_UM \
               CLOCK_BRANCH_LEAVES CLOCK_BRANCH_LOAD_FF CLOCK_BRANCH_SPAN_UM CLOCK_WIRE_CAP CLOCK_GATE_CELLS CLOCK_LEAF_BUFFER \
               CLOCK_UNGATED_BUFFER CLOCK_BRANCH_BUFFER CLOCK_MACRO_BUFFER \
               REPAIR_TNS_PERCENT REPAIR_ITERATIONS HOLD_REPAIR_ITERATIONS
ROUTE_GLOBAL_VARS := $(COMMON_VARS) DONT_USE_CELLS ROUTING_LAYERS CLOCK_ROUTING_LAYERS GRT_ADJUSTMENTS GRT_CRITICAL_NETS \
               SETUP_MARGIN_PS HOLD_MARGIN_PS ROUTE_REPAIR REPAIR_TNS_PERCENT REPAIR_ITERATIONS HOLD_REPAIR_ITERATIONS
ROUTE_VARS  := $(COMMON_VARS) FILL_CELLS DETAIL_ROUTE_THREADS DETAIL_ROUTE_ITERATIONS
ECO_VARS    := $(COMMON_VARS) DONT_USE_CELLS ROUTING_LAYERS CLOCK_ROUTING_LAYERS GRT_ADJUSTMENTS \
               ECO_SETUP_MARGIN_PS HOLD_MARGIN_PS REPAIR_TNS_PERCENT REPAIR_ITERATIONS HOLD_REPAIR_ITERATIONS ECO_REROUTE
ECO_ROUTE_VARS := $(COMMON_VARS) ROUTING_LAYERS CLOCK_ROUTING_LAYERS FILL_CELLS DETAIL_ROUTE_THREADS ECO_ROUTE_ITERATIONS
ACCESS_VARS := $(COMMON_VARS) ROUTING_LAYERS CLOCK_ROUTING_LAYERS FILL_CELLS DETAIL_ROUTE_THREADS ECO_ROUTE_ITERATIONS \
               ACCESS_BLOCKED
FINISH_VARS := $(COMMON_VARS) FILL_CELLS
GDS_VARS    := DESIGN MACROS VT_LIST GDS_ALLOW_EMPTY

.PHONY: cts route-global route eco eco-route eco2 access final gds
cts: $(BUILD)/cts.odb
route-global: $(BUILD)/route_global.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
eco-route: $(BUILD)/eco_route.odb
eco2: $(BUILD)/eco2_route.odb
access: $(BUILD)/access.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# CLOCK TREE
$(STAMPS)/cts.sha: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.odb $(FUNC_SDC) flow/load.tcl flow/cts.tcl flow/clone_gates.tcl flow/mirroring.tcl \
	  flow/mirror.tcl flow/timing_report.tcl flow/clock_report.tcl,$(CTS_VARS))

$(BUILD)/cts.odb: $(STAMPS)/cts.sha
	$(call run_openroad,$(BUILD)/place.odb,cts)

# GLOBAL ROUTE AFTER THE TREE
$(STAMPS)/route_global.sha: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.odb $(FUNC_SDC) flow/load.tcl flow/route_global.tcl flow/timing_report.tcl \
	  flow/clock_report.tcl,$(ROUTE_GLOBAL_VARS))

$(BUILD)/route_global.odb: $(STAMPS)/route_global.sha
	$(call run_openroad,$(BUILD)/cts.odb,route_global)

# DETAILED ROUTE
$(STAMPS)/route.sha: $(BUILD)/route_global.odb FORCE
	$(call stamp,$(BUILD)/route_global.odb $(FUNC_SDC) flow/load.tcl flow/route.tcl,$(ROUTE_VARS))

$(BUILD)/route.odb: $(STAMPS)/route.sha
	$(call run_openroad,$(BUILD)/route_global.odb,route)

# ROUTED ECO
# Repair on extracted parasitics, and the changed nets and those of the router's markers routed again in a
# second stage. Reads the route stage's marker report, which route.odb's content stands for.
$(STAMPS)/eco.sha: $(BUILD)/route.odb FORCE
	$(call stamp,$(BUILD)/route.odb $(REPORTS_DIR)/route_drc.rpt $(FUNC_SDC) flow/load.tcl flow/eco.tcl,$(ECO_VARS))

$(BUILD)/eco.odb: $(STAMPS)/eco.sha
	$(call run_openroad,$(BUILD)/route.odb,eco)

$(STAMPS)/eco_route.sha: $(BUILD)/eco.odb FORCE
	$(call stamp,$(BUILD)/eco.odb $(FUNC_SDC) flow/load.tcl flow/eco_route.tcl,$(ECO_ROUTE_VARS))

$(BUILD)/eco_route.odb: $(STAMPS)/eco_route.sha
	$(call run_openroad,$(BUILD)/eco.odb,eco_route)

# SECOND ROUTED ECO
# Routing every net again in the first round lengthens some repaired paths past their margin, so a second round
# repairs on the extracted parasitics of that route. It routes every net again too, since the router crashed
# (segmentation fault in its guide query) when only the changed nets had lost their wires.
ECO2_REPORTS := $(REPORTS_DIR)/eco_round2

# Its repair reads the SDC with constraints/eco_slew.sdc added, a slew limit under the cells' own.
$(STAMPS)/eco2.sha: $(BUILD)/eco_route.odb FORCE
	$(call stamp,$(BUILD)/eco_route.odb $(REPORTS_DIR)/eco_drc.rpt $(FUNC_SDC) constraints/eco_slew.sdc flow/load.tcl \
	  flow/eco.tcl,$(ECO_VARS))

$(BUILD)/eco2.odb: $(STAMPS)/eco2.sha
	@mkdir -p $(ECO2_REPORTS) $(LOGS)
	cat $(FUNC_SDC) constraints/eco_slew.sdc > $(BUILD)/eco2.sdc
	STAGE_INPUT=$(BUILD)/eco_route.odb STAGE_OUTPUT=$@.tmp STAGE_SDC=$(BUILD)/eco2.sdc REPORTS_DIR=$(ECO2_REPORTS) \
	  ROUTE_DRC_REPORT=$(REPORTS_DIR)/eco_drc.rpt \
	  $(OPENROAD) -log $(LOGS)/eco_round2.log flow/eco.tcl > /dev/null || { tail -20 $(LOGS)/eco_round2.log; exit 1; }
	@mv $@.tmp $@

$(STAMPS)/eco2_route.sha: $(BUILD)/eco2.odb FORCE
	$(call stamp,$(BUILD)/eco2.odb $(FUNC_SDC) flow/load.tcl flow/eco_route.tcl,$(ECO_ROUTE_VARS))

$(BUILD)/eco2_route.odb: $(STAMPS)/eco2_route.sha
	STAGE_INPUT=$(BUILD)/eco2.odb STAGE_OUTPUT=$@.tmp STAGE_SDC=$(FUNC_SDC) REPORTS_DIR=$(ECO2_REPORTS) \
	  $(OPENROAD) -log $(LOGS)/eco_route_round2.log flow/eco_route.tcl > /dev/null \
	  || { tail -20 $(LOGS)/eco_route_round2.log; exit 1; }
	@mv $@.tmp $@

# PIN ACCESS REPAIR
# access_stage INPUT,OUTPUT,REPORTS,LOGS: round 1 in one session, and round 2 in another when round 1 names
# cells for it, since the router keeps the blockages of its first run in the session
define access_stage
	@mkdir -p $(3) $(4)
	rm -f $(3)/access_again.txt $(2:.odb=_round1.odb)
	STAGE_INPUT=$(1) STAGE_OUTPUT=$(2:.odb=_round1.odb) STAGE_SDC=$(FUNC_SDC) REPORTS_DIR=$(3) ACCESS_ROUND=1 \
	  $(OPENROAD) -log $(4)/access.log flow/access.tcl > /dev/null || { tail -20 $(4)/access.log; exit 1; }
	if [ -s $(3)/access_again.txt ]; then \
	  STAGE_INPUT=$(2:.odb=_round1.odb) STAGE_OUTPUT=$(2).tmp STAGE_SDC=$(FUNC_SDC) REPORTS_DIR=$(3) ACCESS_ROUND=2 \
	    $(OPENROAD) -log $(4)/access_2.log flow/access.tcl > /dev/null || { tail -20 $(4)/access_2.log; exit 1; }; \
	  rm -f $(2:.odb=_round1.odb); \
	else \
	  mv $(2:.odb=_round1.odb) $(2).tmp; \
	fi
	@mv $(2).tmp $(2)
endef

# The nets that reach a pin through a spot of ACCESS_BLOCKED routed again (flow/access.tcl)
# ROUTED_ECO=0 takes the detailed route as it stands, without the two rounds of repair on extracted parasitics
ROUTED_ECO   ?= 1
ACCESS_INPUT := $(BUILD)/$(if $(filter 1,$(ROUTED_ECO)),eco2_route,route).odb

$(STAMPS)/access.sha: $(ACCESS_INPUT) FORCE
	$(call stamp,$(ACCESS_INPUT) $(FUNC_SDC) flow/load.tcl flow/access.tcl,$(ACCESS_VARS))

$(BUILD)/access.odb: $(STAMPS)/access.sha
	$(call access_stage,$(ACCESS_INPUT),$@,$(REPORTS_DIR),$(LOGS))

# FINISHING
# Also writes $(BUILD)/final.def, final.v and final.spef
FINAL_INPUT := $(BUILD)/access.odb

$(STAMPS)/final.sha: $(FINAL_INPUT) FORCE
	$(call stamp,$(FINAL_INPUT) $(FUNC_SDC) flow/load.tcl flow/finish.tcl flow/timing_report.tcl \
	  flow/clock_report.tcl,$(FINISH_VARS))

$(BUILD)/final.odb: $(STAMPS)/final.sha
	$(call run_openroad,$(FINAL_INPUT),finish,$(OPENROAD_GUI))

# GDS
$(STAMPS)/gds.sha: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.def flow/gds.py,$(GDS_VARS))

$(BUILD)/final.gds: $(STAMPS)/gds.sha
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $@.tmp > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@mv $@.tmp $@

# OWN CHECKS
.PHONY: xcheck scan-sim
xcheck:
	scripts/xcheck

SCAN_ODB ?= $(BUILD)/place.odb
scan-sim:
	scripts/scan_shift -odb $(SCAN_ODB) -chains $(SCAN_CHAINS)

# SIGN-OFF
# The whole run judges the routed database and GDS in both modes and at every corner, and the project's own
# checks follow for what it does not measure. Each runs even when an earlier one fails.
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS  ?=
.PHONY: signoff
signoff: $(BUILD)/final.gds
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(BUILD)/final.odb || status=1; \
	scripts/probe_bench -out $(BUILD)/probe || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory floorplan-check || status=1; \
	$(MAKE) --no-print-directory class-eco-signoff || status=1; \
	$(MAKE) --no-print-directory metal-signoff || status=1; \
	exit $$status

# PICTURE
# The README's layout picture, drawn from a database of the flow
PICTURE_ODB ?= $(BUILD)/route_global.odb
PICTURE_PNG ?= runs/layout.png
PICTURE_WIRES ?= 0
PICTURE_MARK  ?=
.PHONY: picture
picture:
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=$(PICTURE_PNG) PICTURE_WIRES=$(PICTURE_WIRES) PICTURE_MARK='$(PICTURE_MARK)' \
	  $(OPENROAD_GUI) flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -20 $(LOGS)/picture.log; exit 1; }

clean-flow:
	rm -rf $(BUILD)

FORCE:

# OWN CHECKS ON THE FINAL DATABASE
# For targets that sign-off does not measure: SLVT share, outline and pin sides, skew and insertion delay with the
# register file clock pins, and idle against workload standard-cell power. They read the parasitics that the
# sign-off run extracts, one SPEF a corner, so that run comes first. Each runs even when an earlier one fails.
SIGNOFF_OUT  ?= build/signoff/$(DESIGN)
SIGNOFF_SPEF ?= $(SIGNOFF_OUT)/parasitics
FINAL_ODB    ?= $(BUILD)/final.odb
.PHONY: own-checks
own-checks:
	@status=0; \
	scripts/check_layout -odb $(FINAL_ODB) || status=1; \
	scripts/check_clock -odb $(FINAL_ODB) -slow_spef $(SIGNOFF_SPEF)/SS.spef -fast_spef $(SIGNOFF_SPEF)/FF.spef || status=1; \
	scripts/idle_power -odb $(FINAL_ODB) -spef $(SIGNOFF_SPEF)/TT.spef || status=1; \
	exit $$status

# CELL COUNT
# Placed instances by unit of the plan and by origin (synthesis, hold and other repair buffers, clock tree)
CELL_COUNT_ODB ?= $(BUILD)/final.odb
CELL_COUNT_OUT ?= build/checks/cell_count.txt
.PHONY: cell-count
cell-count:
	CELL_COUNT_OUT=$(CELL_COUNT_OUT) $(OPENROAD) -db $(CELL_COUNT_ODB) scripts/cell_count.tcl

# WHOLE-DIE DECK
# Sign-off's drc judges a sample of the die's 10 um windows. deck-drc runs the flow's KLayout deck over the whole
# GDS and holds each rule's markers to those of the flow's stock asap7 block (its gcd), whose own DRC step
# deck-stock runs in a clean environment, and to sign-off's sample of the same layout, so it follows signoff run.
# The deck runs as one copy per rule section, DECK_JOBS at a time (7 took up to 30 GB on this die), with ACTIVE.LUP.1
# in a copy of its own whose 30 um sizing is taken in two steps, and the V1 section tiled (scripts/deck_drc says
# why). A copy's report stands while the copy and the GDS are unchanged. It takes over an hour on this die, so make
# signoff does not wait for it: run it on its own; a run that does not end within DECK_TIMEOUT seconds fails.
# deck-drc-test shows the check failing on an M2 wire under the width rule (run in the legal wire's folder, so that
# the reports of the legal layout must not be taken for it), and the latch-up rule giving the same
# markers in both forms, with and without a device 95 um from its taps (tests/cases/deck_latchup.py), and the tiled
# V1 section marking the places that the deep one marks, on rows of close cuts across tile lines
# (tests/cases/deck_tiled.py).
DECK_STOCK_HOME := $(abspath build/deck_stock)
DECK_STOCK      := $(DECK_STOCK_HOME)/reports/asap7/gcd/base/6_drc.lyrdb
DECK_GDS        ?= $(BUILD)/final.gds
DECK_OUT        ?= build/checks/deck_drc
DECK_SAMPLE     ?= build/signoff/$(DESIGN)/drc/violations.txt
DECK_TIMEOUT    ?= 21600
DECK_JOBS       ?= 7
.PHONY: deck-stock deck-drc deck-drc-test
deck-stock: $(DECK_STOCK)
$(DECK_STOCK):
	@mkdir -p $(DECK_STOCK_HOME)
	env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME=$(FLOW_HOME) PDK_ROOT="$$PDK_ROOT" \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk WORK_HOME=$(DECK_STOCK_HOME) \
	  NUM_CORES=4 drc > $(DECK_STOCK_HOME)/make.log 2>&1 || { tail -20 $(DECK_STOCK_HOME)/make.log; exit 1; }
	@test -f $@ || { echo "deck-stock: the stock block's DRC step wrote no report"; exit 1; }

deck-drc: $(DECK_STOCK)
	scripts/deck_drc -gds $(DECK_GDS) -out $(DECK_OUT) -stock $(DECK_STOCK) -sample $(DECK_SAMPLE) -jobs $(DECK_JOBS) \
	  -timeout $(DECK_TIMEOUT)

deck-drc-test: $(DECK_STOCK)
	@mkdir -p build/checks/deck_drc_test
	$(PYTHON_EXE) tests/cases/deck_narrow.py build/checks/deck_drc_test
	scripts/deck_drc -gds build/checks/deck_drc_test/legal.gds -out build/checks/deck_drc_test/legal -stock $(DECK_STOCK)
	@if scripts/deck_drc -gds build/checks/deck_drc_test/narrow.gds -out build/checks/deck_drc_test/legal \
	    -stock $(DECK_STOCK); then echo "deck-drc-test: FAIL, the narrow M2 wire passed"; exit 1; \
	  else echo "deck-drc-test: PASS, the narrow M2 wire failed"; fi
	$(PYTHON_EXE) tests/cases/deck_latchup.py build/checks/deck_drc_test/latchup
	$(PYTHON_EXE) tests/cases/deck_tiled.py build/checks/deck_drc_test/tiled

# MASK COMPARISON
# mask-diff-test shows scripts/mask_diff failing on a revision that changes M5 outside the allowed layers, and
# passing the same pair when M5 is allowed
.PHONY: mask-diff-test
mask-diff-test:
	@mkdir -p build/checks/mask_diff_test
	$(PYTHON_EXE) tests/cases/mask_case.py build/checks/mask_diff_test
	@if scripts/mask_diff -base build/checks/mask_diff_test/base.gds -revised build/checks/mask_diff_test/revised.gds \
	    -allowed "M1 V1 M2"; then echo "mask-diff-test: FAIL, the M5 change passed"; exit 1; fi
	scripts/mask_diff -base build/checks/mask_diff_test/base.gds -revised build/checks/mask_diff_test/revised.gds \
	  -allowed "M1 V1 M2 M5"
	@echo "mask-diff-test: PASS, the M5 change failed and passed once M5 was allowed"

# WIRE GUARD
# wire-guard-test shows eco/wire_guard.tcl, which the metal-only ECO uses to hold every net outside the change to
# its base wire, finding a destroyed wire and a wire moved onto another net in a routed database
WIRE_GUARD_ODB ?= $(BUILD)/final.odb
.PHONY: wire-guard-test
wire-guard-test:
	@mkdir -p $(LOGS)
	$(OPENROAD) -db $(WIRE_GUARD_ODB) tests/cases/wire_guard_case.tcl > $(LOGS)/wire_guard_test.log 2>&1; \
	  status=$$?; grep -E "wires recorded|expected|WIRE GUARD TEST" $(LOGS)/wire_guard_test.log; exit $$status

# GLOBAL-ROUTE OVERFLOW
# grt-overflow-test shows both global routes stopping the flow on overflow. Each reads a copy of its stage's input
# with M2 to M7 blocked over a 4 um square at the core's centre (tests/cases/overflow_block.tcl), so that the nets
# with pins under it overflow whatever the router does, and the flow's own settings. At placement (flow/grt.tcl, on
# the placed database), two rounds of congestion repair and a setup margin that leaves timing repair nothing to do
# keep it short; there the incremental route after repair stops the run itself (GRT-0232) before the count of
# congested cells is read, and either stop passes. After the tree (flow/route_global.tcl, on the tree's database,
# repair off), the first route ends with -allow_congestion, so the flow's own count of congested cells must stop it.
OVERFLOW_TEST := build/checks/grt_overflow_test
.PHONY: grt-overflow-test grt-overflow-test-place grt-overflow-test-cts
grt-overflow-test: grt-overflow-test-place grt-overflow-test-cts
	@echo "grt-overflow-test: PASS, the congested routes stopped the flow at placement and after the tree"

grt-overflow-test-place: $(BUILD)/place.odb
	@rm -rf $(OVERFLOW_TEST)/grt && mkdir -p $(OVERFLOW_TEST)/grt
	OVERFLOW_ODB=$(OVERFLOW_TEST)/grt/input.odb $(OPENROAD) -db $(BUILD)/place.odb tests/cases/overflow_block.tcl \
	  > $(OVERFLOW_TEST)/grt/block.log 2>&1 || { tail -5 $(OVERFLOW_TEST)/grt/block.log; exit 1; }
	@if STAGE_INPUT=$(OVERFLOW_TEST)/grt/input.odb STAGE_OUTPUT=$(OVERFLOW_TEST)/grt/grt.odb STAGE_SDC=$(FUNC_SDC) \
	    REPORTS_DIR=$(OVERFLOW_TEST)/grt GRT_CONGESTION_ITERATIONS=2 GRT_SETUP_MARGIN_PS=-10000 \
	    $(OPENROAD) -log $(OVERFLOW_TEST)/grt/grt.log flow/grt.tcl > $(OVERFLOW_TEST)/grt/grt.out 2>&1; then \
	  echo "grt-overflow-test: FAIL, the congested route at placement went on"; exit 1; fi
	@grep -h -E "global route left [1-9][0-9]* congested cells|GRT-0232" $(OVERFLOW_TEST)/grt/grt.log $(OVERFLOW_TEST)/grt/grt.out \
	  || { echo "grt-overflow-test: FAIL, the route at placement stopped for another reason"; \
	       tail -5 $(OVERFLOW_TEST)/grt/grt.log; exit 1; }

grt-overflow-test-cts: $(BUILD)/cts.odb
	@rm -rf $(OVERFLOW_TEST)/route_global && mkdir -p $(OVERFLOW_TEST)/route_global
	OVERFLOW_ODB=$(OVERFLOW_TEST)/route_global/input.odb $(OPENROAD) -db $(BUILD)/cts.odb tests/cases/overflow_block.tcl \
	  > $(OVERFLOW_TEST)/route_global/block.log 2>&1 || { tail -5 $(OVERFLOW_TEST)/route_global/block.log; exit 1; }
	@if STAGE_INPUT=$(OVERFLOW_TEST)/route_global/input.odb STAGE_OUTPUT=$(OVERFLOW_TEST)/route_global/route_global.odb \
	    STAGE_SDC=$(FUNC_SDC) REPORTS_DIR=$(OVERFLOW_TEST)/route_global ROUTE_REPAIR=0 \
	    $(OPENROAD) -log $(OVERFLOW_TEST)/route_global/route_global.log flow/route_global.tcl \
	    > $(OVERFLOW_TEST)/route_global/route_global.out 2>&1; then \
	  echo "grt-overflow-test: FAIL, the congested route after the tree went on"; exit 1; fi
	@grep -h -E "global route left [1-9][0-9]* congested cells" $(OVERFLOW_TEST)/route_global/route_global.out \
	  || { echo "grt-overflow-test: FAIL, the route after the tree stopped for another reason"; \
	       tail -5 $(OVERFLOW_TEST)/route_global/route_global.log; exit 1; }

# FLOORPLAN AND SCAN TARGETS
# The floorplan and scan targets on the flow's placed database, as CI checks them
.PHONY: floorplan-check
floorplan-check:
	@mkdir -p $(LOGS)
	$(OPENROAD) -db $(BUILD)/place.odb scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|FLOORPLAN)" $(LOGS)/check_floorplan.log; exit $$status

# HAND-OFF VIEWS
include flow/views.mk

# CLASS PRIORITY REVISION
include eco/eco.mk

include eco/metal.mk
