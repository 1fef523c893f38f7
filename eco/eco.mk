# CLASS PRIORITY REVISION
# hasp_arb_eco is the base RTL, model and bench with class_priority.patch applied to a copy, so the base
# sources stay as they are and the base database still rebuilds from them.
ECO_BUILD  ?= build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCH  := eco/class_priority.patch
ECO_JOBS   ?= 2
ECO_SIM    := $(ECO_BUILD)/bench/obj/Vhasp_arb_tb
ECO_FAULTS := $(sort $(wildcard tests/cases/class_*.patch))

# Runs that signoff/hasp_arb_eco.toml keeps as extra benches
ECO_EXTRA_RUNS := "+test=random +seed=2" "+test=overflow"

.PHONY: eco-source eco-bench eco-faults eco-synth
eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(ECO_BUILD)/synth/$(DESIGN).v

# PATCHED SOURCES
# The patch must apply exactly, with no offset or fuzz. The copy is patched aside and moved into place last,
# so a failed step leaves no source folder behind.
$(ECO_SOURCE)/design.json: $(ECO_PATCH) design.json $(wildcard rtl/*.sv tb/*.sv models/*.sv) eco/source_paths.py
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp -r rtl tb models design.json $(ECO_SOURCE).new/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE).new -i $(abspath $(ECO_PATCH)) > $(ECO_BUILD)/patch.log \
	  || { cat $(ECO_BUILD)/patch.log; exit 1; }
	@if grep -i -E "offset|fuzz" $(ECO_BUILD)/patch.log; then echo "$(ECO_PATCH) does not apply cleanly"; exit 1; fi
	python3 eco/source_paths.py $(ECO_SOURCE).new $(ECO_SOURCE)
	mv $(ECO_SOURCE).new $(ECO_SOURCE)

# BENCH
# The base runs and the class priority run of the revision's design.json, then its extra benches
$(ECO_SIM): $(ECO_SOURCE)/design.json
	@mkdir -p $(ECO_BUILD)/bench
	verilator --binary --timing -j $(ECO_JOBS) -Wno-fatal --timescale 1ns/1ps --top-module hasp_arb_tb \
	  --Mdir $(ECO_BUILD)/bench/obj $(ECO_SOURCE)/models/*.sv \
	  $$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $<) \
	  > $(ECO_BUILD)/bench/build.log 2>&1 || { tail -20 $(ECO_BUILD)/bench/build.log; exit 1; }

eco-bench: $(ECO_SIM)
	eco/run_bench -sim $(ECO_SIM) -design $(ECO_SOURCE)/design.json -out $(ECO_BUILD)/bench $(ECO_EXTRA_RUNS)

# WRONG DESIGNS
# Each patch in tests/cases/class_*.patch breaks the patched RTL in one way, and the class priority run must
# fail on it with every message that the patch names.
eco-faults: $(ECO_SOURCE)/design.json
	eco/run_faults -source $(ECO_SOURCE) -out $(ECO_BUILD)/faults -jobs $(ECO_JOBS) $(ECO_FAULTS)

# SYNTHESIS
# The base synthesis rule, on the revision's file list. The Makefile includes this file in that sub-make too,
# where BUILD is the ECO folder and this rule would replace the base one and call itself again, so it is
# left out there.
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))
$(ECO_BUILD)/synth/$(DESIGN).v: $(ECO_SOURCE)/design.json FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_SOURCE)/design.json
endif

# PHYSICAL ECO
# The revision is patched into the routed base database. Finishing and the GDS are the base flow's own
# scripts, run on the ECO folder, and the scan chain list follows the new flops.
ECO_START   ?= $(BUILD)/final.odb
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS    := $(ECO_BUILD)/logs

ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))
.PHONY: class-eco class-eco-scan
class-eco: $(ECO_BUILD)/final.gds

# Endpoint values of the synthesized revision, which the ECO script must reproduce
$(ECO_BUILD)/class_priority_reference.txt: $(ECO_SOURCE)/design.json eco/class_priority_reference.tcl \
  eco/class_priority_sim.tcl | $(ECO_BUILD)/synth/$(DESIGN).v
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	STAGE_INPUT=$(ECO_BUILD)/synth/$(DESIGN).v STAGE_SDC=$(FUNC_SDC) REPORTS_DIR=$(ECO_REPORTS) REFERENCE=$@.tmp \
	  $(OPENROAD) -log $(ECO_LOGS)/class_priority_reference.log eco/class_priority_reference.tcl > /dev/null \
	  || { tail -20 $(ECO_LOGS)/class_priority_reference.log; exit 1; }
	@mv $@.tmp $@

# The base database is not a prerequisite, so that this rule never starts the base flow. A new base needs
# $(ECO_BUILD)/class_eco.odb removed.
$(ECO_BUILD)/class_eco.odb: $(SCAN_CHAINS) $(ECO_BUILD)/class_priority_reference.txt eco/class_priority.tcl \
  eco/class_priority_sim.tcl $(FUNC_SDC) flow/load.tcl
	@test -f $(ECO_START) || { echo "no routed base database $(ECO_START)"; exit 1; }
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	STAGE_INPUT=$(ECO_START) STAGE_OUTPUT=$@.tmp STAGE_SDC=$(FUNC_SDC) REPORTS_DIR=$(ECO_REPORTS) \
	  REFERENCE=$(ECO_BUILD)/class_priority_reference.txt \
	  BASE_SCAN_CHAINS=$(SCAN_CHAINS) SCAN_CHAINS=$(ECO_REPORTS)/scan_chains.txt \
	  $(OPENROAD) -log $(ECO_LOGS)/class_eco.log eco/class_priority.tcl > /dev/null \
	  || { tail -20 $(ECO_LOGS)/class_eco.log; exit 1; }
	@mv $@.tmp $@
	@cat $(ECO_REPORTS)/class_eco_metrics.txt

$(ECO_BUILD)/class_eco_route.odb: $(ECO_BUILD)/class_eco.odb flow/eco_route.tcl
	STAGE_INPUT=$< STAGE_OUTPUT=$@.tmp STAGE_SDC=$(FUNC_SDC) REPORTS_DIR=$(ECO_REPORTS) \
	  $(OPENROAD) -log $(ECO_LOGS)/class_eco_route.log flow/eco_route.tcl > /dev/null \
	  || { tail -20 $(ECO_LOGS)/class_eco_route.log; exit 1; }
	@mv $@.tmp $@

# The base's pin access repair, on the revision's cells
$(ECO_BUILD)/class_access.odb: $(ECO_BUILD)/class_eco_route.odb flow/access.tcl
	$(call access_stage,$<,$@,$(ECO_REPORTS),$(ECO_LOGS))

# Also writes final.def, final.v and final.spef beside it
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/class_access.odb flow/finish.tcl flow/timing_report.tcl flow/clock_report.tcl
	STAGE_INPUT=$< STAGE_OUTPUT=$@.tmp STAGE_SDC=$(FUNC_SDC) REPORTS_DIR=$(ECO_REPORTS) \
	  $(OPENROAD_GUI) -log $(ECO_LOGS)/finish.log flow/finish.tcl > /dev/null \
	  || { tail -20 $(ECO_LOGS)/finish.log; exit 1; }
	@mv $@.tmp $@

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(ECO_BUILD)/final.def $@.tmp > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@mv $@.tmp $@

class-eco-scan: $(ECO_BUILD)/final.odb
	scripts/scan_shift -odb $(ECO_BUILD)/final.odb -chains $(ECO_REPORTS)/scan_chains.txt -out $(ECO_BUILD)/scan_shift

# HAND-OFF VIEWS OF THE REVISION
# The base's view rules on the ECO database, read back as for the base
.PHONY: class-eco-views
class-eco-views: $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory views-check VIEWS_REVISION=$(DESIGN)_eco VIEWS_ODB=$(ECO_BUILD)/final.odb \
	  VIEWS_DEF=$(ECO_BUILD)/final.def VIEWS_GDS=$(ECO_BUILD)/final.gds VIEWS_NETLIST=$(ECO_BUILD)/final.v \
	  VIEWS_PREREQUISITES=

# WHOLE-DIE DECK OF THE REVISION, on its own as for the base (make deck-drc)
.PHONY: class-eco-deck-drc
class-eco-deck-drc: $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory deck-drc DECK_GDS=$(ECO_BUILD)/final.gds DECK_OUT=build/checks/deck_drc_eco \
	  DECK_SAMPLE=build/signoff/$(DESIGN)_eco/drc/violations.txt

# SIGN-OFF OF THE REVISION
# The same sign-off and own layout checks as the base, on the ECO database. make signoff runs it after the base.
.PHONY: class-eco-signoff
class-eco-signoff: $(ECO_BUILD)/final.gds
	@status=0; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	scripts/xcheck -design $(ECO_SOURCE)/design.json -out $(ECO_BUILD)/xcheck || status=1; \
	$(MAKE) --no-print-directory class-eco-scan || status=1; \
	$(MAKE) --no-print-directory own-checks FINAL_ODB=$(ECO_BUILD)/final.odb SIGNOFF_OUT=build/signoff/$(DESIGN)_eco \
	  || status=1; \
	exit $$status
endif
