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
