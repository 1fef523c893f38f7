# READ-ONLY WRITE ERROR REVISION
# hasp_arb_metal is the base RTL, model and bench with read_only_error.patch applied to a copy, like the class
# priority revision, so the base sources stay as they are.
METAL_BUILD  ?= build/metal
METAL_SOURCE := $(METAL_BUILD)/source
METAL_PATCH  := eco/read_only_error.patch
METAL_JOBS   ?= 2
METAL_SIM    := $(METAL_BUILD)/bench/obj/Vhasp_arb_tb
METAL_FAULTS := $(sort $(wildcard tests/cases/read_only_*.patch))

# Runs that signoff/hasp_arb_metal.toml keeps as extra benches
METAL_EXTRA_RUNS := "+test=random +seed=2" "+test=overflow"

.PHONY: metal-source metal-bench metal-faults metal-synth
metal-source: $(METAL_SOURCE)/design.json
metal-synth: $(METAL_BUILD)/synth/$(DESIGN).v

# PATCHED SOURCES
# Applied exactly, with no offset or fuzz, and moved into place last
$(METAL_SOURCE)/design.json: $(METAL_PATCH) design.json $(wildcard rtl/*.sv tb/*.sv models/*.sv) eco/source_paths.py
	rm -rf $(METAL_SOURCE) $(METAL_SOURCE).new
	mkdir -p $(METAL_SOURCE).new
	cp -r rtl tb models design.json $(METAL_SOURCE).new/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(METAL_SOURCE).new -i $(abspath $(METAL_PATCH)) \
	  > $(METAL_BUILD)/patch.log || { cat $(METAL_BUILD)/patch.log; exit 1; }
	@if grep -i -E "offset|fuzz" $(METAL_BUILD)/patch.log; then echo "$(METAL_PATCH) does not apply cleanly"; exit 1; fi
	python3 eco/source_paths.py $(METAL_SOURCE).new $(METAL_SOURCE)
	mv $(METAL_SOURCE).new $(METAL_SOURCE)

# BENCH
# The runs of the revision's design.json, then its extra benches
$(METAL_SIM): $(METAL_SOURCE)/design.json
	@mkdir -p $(METAL_BUILD)/bench
	verilator --binary --timing -j $(METAL_JOBS) -Wno-fatal --timescale 1ns/1ps --top-module hasp_arb_tb \
	  --Mdir $(METAL_BUILD)/bench/obj $(METAL_SOURCE)/models/*.sv \
	  $$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $<) \
	  > $(METAL_BUILD)/bench/build.log 2>&1 || { tail -20 $(METAL_BUILD)/bench/build.log; exit 1; }

metal-bench: $(METAL_SIM)
	eco/run_bench -sim $(METAL_SIM) -design $(METAL_SOURCE)/design.json -out $(METAL_BUILD)/bench $(METAL_EXTRA_RUNS)

# WRONG DESIGNS
# Each patch in tests/cases/read_only_*.patch breaks the patched RTL in one way, and the read-only run must fail
# on it with every message that the patch names.
metal-faults: $(METAL_SOURCE)/design.json
	eco/run_faults -source $(METAL_SOURCE) -out $(METAL_BUILD)/faults -jobs $(METAL_JOBS) -test read_only $(METAL_FAULTS)

# SYNTHESIS
# The base synthesis rule on the revision's file list, left out of the sub-make as in eco/eco.mk
ifneq ($(abspath $(BUILD)),$(abspath $(METAL_BUILD)))
$(METAL_BUILD)/synth/$(DESIGN).v: $(METAL_SOURCE)/design.json FORCE
	$(MAKE) --no-print-directory synth BUILD=$(METAL_BUILD) DESIGN_JSON=$(METAL_SOURCE)/design.json
endif

# PHYSICAL ECO
# The spare cells of the routed base are rewired by eco/read_only_error.tcl on METAL_LAYERS, with every other net
# held. Finishing and the GDS are the base flow's own scripts, run on the revision's folder. METAL_MASKS lists the
# masks that the change may touch, and scripts/mask_diff holds the GDS to them.
METAL_START   ?= $(BUILD)/final.odb
METAL_REPORTS := $(METAL_BUILD)/reports
METAL_LOGS    := $(METAL_BUILD)/logs
METAL_STAMPS  := $(METAL_BUILD)/stamps
# Every net that carries ahb_haddr[3] or ahb_haddr[4] on the base reaches M4, so the change needs M4 and V3 as well
METAL_LAYERS  ?= M2 M4
METAL_MASKS   ?= M1 V1 M2 V2 M3 V3 M4
# The router does not judge corner spacing between its wires and the held wiring, so the router's checker looks
# at the change after each round, and each changed net with a marker is routed again, kept off the marker grown
# by ECO_CHECK_MARGIN um on its layer, for at most ECO_CHECK_ROUNDS rounds in all
ECO_CHECK_MARGIN ?= 0.04
ECO_CHECK_ROUNDS ?= 4
# A used spare with a marker left at its fixed pin access is passed over in the next of at most ECO_SPARE_ATTEMPTS
# runs of the ECO
ECO_SPARE_ATTEMPTS ?= 3
export ECO_CHECK_MARGIN ECO_CHECK_ROUNDS
METAL_VARS    := METAL_LAYERS DETAIL_ROUTE_THREADS ECO_ROUTE_ITERATIONS ECO_CHECK_MARGIN ECO_CHECK_ROUNDS \
                 ECO_SPARE_ATTEMPTS
METAL_SPARES  ?= 6

ifneq ($(abspath $(BUILD)),$(abspath $(METAL_BUILD)))
.PHONY: metal-eco metal-masks metal-spares metal-scan metal-views metal-deck-drc metal-signoff
metal-eco: $(METAL_BUILD)/final.gds

$(METAL_STAMPS)/metal_eco.sha: $(METAL_START) FORCE
	@mkdir -p $(METAL_STAMPS)
	$(call stamp,$(METAL_START) $(FUNC_SDC) flow/load.tcl eco/read_only_error.tcl eco/wire_guard.tcl eco/held_route.tcl eco/check_change.tcl \
	  eco/repair_round.tcl,$(METAL_VARS))

$(METAL_BUILD)/metal_eco.odb: $(METAL_STAMPS)/metal_eco.sha
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS)
	@skip=""; for attempt in $$(seq $(ECO_SPARE_ATTEMPTS)); do \
	  rm -f $(METAL_REPORTS)/read_only_error_skip.txt; \
	  echo "metal_eco: attempt $$attempt, spares passed over: $${skip:-none}"; \
	  if STAGE_INPUT=$(METAL_START) STAGE_OUTPUT=$@.tmp STAGE_SDC=$(FUNC_SDC) REPORTS_DIR=$(METAL_REPORTS) \
	    ECO_LAYERS="$(METAL_LAYERS)" ECO_SKIP_SPARES="$$skip" $(OPENROAD) -log $(METAL_LOGS)/metal_eco.log \
	    eco/read_only_error.tcl > $(METAL_LOGS)/metal_eco.out 2>&1; then exit 0; fi; \
	  cp $(METAL_LOGS)/metal_eco.out $(METAL_LOGS)/metal_eco_attempt$$attempt.out; \
	  tail -3 $(METAL_LOGS)/metal_eco.out; \
	  more=$$(cat $(METAL_REPORTS)/read_only_error_skip.txt 2>/dev/null); \
	  if [ -z "$$more" ]; then exit 1; fi; \
	  skip="$$skip $$more"; \
	done; exit 1
	@mv $@.tmp $@
	@cat $(METAL_REPORTS)/read_only_error.txt

# Also writes final.def, final.v and final.spef beside it
$(METAL_BUILD)/final.odb: $(METAL_BUILD)/metal_eco.odb flow/finish.tcl flow/timing_report.tcl flow/clock_report.tcl
	STAGE_INPUT=$< STAGE_OUTPUT=$@.tmp STAGE_SDC=$(FUNC_SDC) REPORTS_DIR=$(METAL_REPORTS) \
	  $(OPENROAD_GUI) -log $(METAL_LOGS)/finish.log flow/finish.tcl > /dev/null \
	  || { tail -20 $(METAL_LOGS)/finish.log; exit 1; }
	@mv $@.tmp $@

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(METAL_BUILD)/final.def $@.tmp > $(METAL_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(METAL_LOGS)/gds.log; exit 1; }
	@mv $@.tmp $@

metal-masks: $(METAL_BUILD)/final.gds $(BUILD)/final.gds
	scripts/mask_diff -base $(BUILD)/final.gds -revised $(METAL_BUILD)/final.gds -allowed "$(METAL_MASKS)" \
	  -out $(METAL_REPORTS)/masks.txt

# Sign-off has no figure for spares, so the count in use is read from make cell-count
METAL_SPARES_ODB ?= $(METAL_BUILD)/final.odb
metal-spares: $(METAL_SPARES_ODB)
	@mkdir -p $(METAL_REPORTS)
	$(MAKE) --no-print-directory cell-count CELL_COUNT_ODB=$(METAL_SPARES_ODB) CELL_COUNT_OUT=$(METAL_REPORTS)/cell_count.txt
	@used=$$(sed -n 's/^spare cells, apart from the table: [0-9]* ([0-9.]* um2), \([0-9]*\) in use.*/\1/p' \
	  $(METAL_REPORTS)/cell_count.txt); \
	if [ "$$used" = "$(METAL_SPARES)" ]; then echo "METAL SPARES: PASS $$used spares in use"; \
	else echo "METAL SPARES: FAIL $${used:-no count of} spares in use, where $(METAL_SPARES) are planned"; exit 1; fi

# The chains are the base's, since no flop changes
metal-scan: $(METAL_BUILD)/final.odb
	scripts/scan_shift -odb $(METAL_BUILD)/final.odb -chains $(SCAN_CHAINS) -out $(METAL_BUILD)/scan_shift

# HAND-OFF VIEWS OF THE REVISION
metal-views: $(METAL_BUILD)/final.gds
	$(MAKE) --no-print-directory views-check VIEWS_REVISION=$(DESIGN)_metal VIEWS_ODB=$(METAL_BUILD)/final.odb \
	  VIEWS_DEF=$(METAL_BUILD)/final.def VIEWS_GDS=$(METAL_BUILD)/final.gds VIEWS_NETLIST=$(METAL_BUILD)/final.v \
	  VIEWS_PREREQUISITES=

# WHOLE-DIE DECK OF THE REVISION, on its own as for the base
metal-deck-drc: $(METAL_BUILD)/final.gds
	$(MAKE) --no-print-directory deck-drc DECK_GDS=$(METAL_BUILD)/final.gds DECK_OUT=build/checks/deck_drc_metal \
	  DECK_SAMPLE=build/signoff/$(DESIGN)_metal/drc/violations.txt

# SIGN-OFF OF THE REVISION
# The same sign-off and own layout checks as the base, on the revision's database, and the mask comparison.
# make signoff runs it after the class-priority revision.
metal-signoff: $(METAL_BUILD)/final.gds $(METAL_BUILD)/synth/$(DESIGN).v
	@status=0; \
	signoff run signoff/$(DESIGN)_metal.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	scripts/xcheck -design $(METAL_SOURCE)/design.json -out $(METAL_BUILD)/xcheck || status=1; \
	$(MAKE) --no-print-directory metal-scan || status=1; \
	$(MAKE) --no-print-directory own-checks FINAL_ODB=$(METAL_BUILD)/final.odb SIGNOFF_OUT=build/signoff/$(DESIGN)_metal \
	  || status=1; \
	$(MAKE) --no-print-directory metal-masks || status=1; \
	$(MAKE) --no-print-directory metal-spares || status=1; \
	exit $$status
endif
