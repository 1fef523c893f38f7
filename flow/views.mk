# HAND-OFF VIEWS
# Views of one revision from its routed database: make views [VIEWS_REVISION=hasp_arb_eco VIEWS_ODB=...]
VIEWS_REVISION ?= $(DESIGN)
VIEWS_ODB      ?= $(BUILD)/final.odb
VIEWS_DEF      ?= $(BUILD)/final.def
VIEWS_GDS      ?= $(BUILD)/final.gds
VIEWS_NETLIST  ?= $(BUILD)/final.v
VIEWS_DIR      ?= build/views/$(VIEWS_REVISION)
VIEWS_CORNERS  ?= SS TT FF
VIEWS_THREADS  ?= 2

# The inputs are named by absolute path, so that the view rules take them as they stand and never start the
# flow's own rules for them. The flow's targets in VIEWS_PREREQUISITES build the revision first.
VIEWS_PREREQUISITES ?= $(BUILD)/final.gds
VIEWS_INPUT_ODB     := $(abspath $(VIEWS_ODB))
VIEWS_INPUT_GDS     := $(abspath $(VIEWS_GDS))
VIEWS_INPUT_NETLIST := $(abspath $(VIEWS_NETLIST))

VIEWS_OPENROAD := openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_BASE     := $(VIEWS_DIR)/$(VIEWS_REVISION)
VIEWS_LOGS     := $(VIEWS_DIR)/logs
VIEWS_FILES    := $(VIEWS_BASE).gds $(VIEWS_BASE).v $(VIEWS_BASE)_SS.spef $(VIEWS_BASE)_FF.spef $(VIEWS_BASE).lef \
                  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).lib) $(VIEWS_BASE)_func.sdc $(VIEWS_BASE)_shift.sdc

export VIEWS_REVISION

define views_openroad
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_ODB=$(VIEWS_INPUT_ODB) $(1) $(VIEWS_OPENROAD) -log $(VIEWS_LOGS)/$(2).log flow/$(3).tcl > /dev/null || { tail -20 $(VIEWS_LOGS)/$(2).log; exit 1; }
endef

.PHONY: views views-files views-check
views: $(VIEWS_PREREQUISITES)
	$(MAKE) --no-print-directory views-files

views-files: $(VIEWS_FILES)

# LAYOUT AND NETLIST
$(VIEWS_BASE).gds: $(VIEWS_INPUT_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_BASE).v: $(VIEWS_INPUT_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# PARASITICS
# The kit's extraction rules hold one process corner, so one extraction gives both RC corners
$(VIEWS_BASE)_SS.spef $(VIEWS_BASE)_FF.spef &: $(VIEWS_INPUT_ODB) flow/views_spef.tcl
	$(call views_openroad,VIEWS_SPEF="$(VIEWS_BASE)_SS.spef $(VIEWS_BASE)_FF.spef",spef,views_spef)

# ABSTRACT
$(VIEWS_BASE).lef: $(VIEWS_INPUT_ODB) flow/views_lef.tcl
	$(call views_openroad,VIEWS_LEF=$@,lef,views_lef)

# TIMING MODELS
# One session per corner, since a session with several corners gives every model the slow clock-to-output.
# The typical corner reads the slow extraction.
$(VIEWS_BASE)_%.lib: $(VIEWS_INPUT_ODB) $(VIEWS_BASE)_SS.spef $(VIEWS_BASE)_FF.spef $(FUNC_SDC) flow/views_model.tcl
	$(call views_openroad,VIEWS_CORNER=$* VIEWS_SPEF=$(VIEWS_BASE)_$(if $(filter FF,$*),FF,SS).spef \
	  VIEWS_SDC=$(FUNC_SDC) VIEWS_LIB=$@ VIEWS_ARRIVAL=$(VIEWS_LOGS)/arrival_$*.tcl,model_$*,views_model)

# CONSTRAINTS FOR THE TOP
# Each mode's constraints take the mean clock arrival that the models measured at each corner
VIEWS_ARRIVALS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LOGS)/arrival_$(corner).tcl)

$(VIEWS_BASE)_%.sdc: constraints/top_%.sdc $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).lib)
	{ echo "set block_clock_arrival [dict create]"; cat $(VIEWS_ARRIVALS); echo; cat $<; } > $@.tmp
	@mv $@.tmp $@

# READ-BACK
views-check: views
	scripts/check_views -dir $(VIEWS_DIR) -revision $(VIEWS_REVISION) -def $(VIEWS_DEF) -corners "$(VIEWS_CORNERS)" \
	  -out $(VIEWS_LOGS)/check
