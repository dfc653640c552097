# Tool rules

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
PYTHON ?= python3

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

comma := ,

# Content keys
# A stage's stamp is named after a hash of everything it reads, so it is redone exactly when that content changes.
hash_files = $(shell cat $(sort $(1)) /dev/null 2>/dev/null | sha256sum | cut -c1-16)
hash_text = $(shell printf '%s\n' '$(1)' | sha256sum | cut -c1-16)
list_sources = $(filter-out -% +%,$(shell sed -e 's@//.*@@' -e 's/\#.*//' $(1) 2>/dev/null))

# Slow-corner libraries
SYNTH_VT ?= LVT
VT_LIBS = $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
SRAM_LIB := $(LIB_DIR)/fakeram_256x128.lib
DRIVER_LIB := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),$(call VT_LIBS,$(vt))) $(if $(filter RVT,$(SYNTH_VT)),,$(DRIVER_LIB)) $(SRAM_LIB)

# Cells synthesis leaves alone
# The platform's thin cells crowd the router, DFFHQx4 and the low-phase flops have no scan twin, and scan flops come in at layout.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*
SYNTH_DONT_USE += $(if $(filter RVT,$(SYNTH_VT)),,*_ASAP7_75t_R)

GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
LAYPNR_VERSION := $(shell $(LAYPNR) --version 2>/dev/null | head -1)

LANE_SOURCES = $(call list_sources,$(LANE_LIST))
TOP_SOURCES = $(call list_sources,$(TOP_LIST))

# Synthesis of one level into $(1)
# Arguments: folder, top, file lists, constraints, parameters, black boxes, reset inputs, environment
define synth_recipe
	@echo "synthesis: $(2) into $(1)"
	@rm -rf $(1) && mkdir -p $(1)
	@$(8) SYNTH_TOP='$(2)' SYNTH_OUT='$(1)' SYNTH_LISTS='$(3)' SYNTH_SDC='$(4)' SYNTH_PARAMS='$(5)' \
	 SYNTH_BLACKBOXES='$(6)' SYNTH_RESETS='$(7)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	 SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 \
	 || { tail -20 $(1)/synth.log; echo "synthesis of $(2) failed, see $(1)/synth.log"; exit 1; }
	@grep -h 'FLOW-040' $(1)/synth.log
endef

SYNTH_SETTINGS = $(GATESYN_VERSION) $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(THREADS)

# Synthesis stage: target, folder, top, file lists, constraints, parameters, black boxes, reset inputs, sources,
# environment (the grade), which counts into the key only where it is given
define synth_stage
$(1)_KEY := $$(call hash_text,$$(SYNTH_SETTINGS) $(6) $(7) $(8)$(if $(10), $(10)))$$(call hash_files,tools/synth.tcl $(5) $(4) $(9))
$(2)/done.$$($(1)_KEY):
	$$(call synth_recipe,$(2),$(3),$(4),$(5),$(6),$(7),$(8),$(10))
	@touch $$@
.PHONY: $(1)
$(1): $(2)/done.$$($(1)_KEY)
endef

LANE_SYNTH := $(BUILD)/twe_lane/synth
TOP_SYNTH := $(BUILD)/holm_twe/synth

$(eval $(call synth_stage,synth-lane,$(LANE_SYNTH),twe_lane,$(LANE_LIST),$(LANE_SDC),,,rst_n,$(LANE_SOURCES)))
$(eval $(call synth_stage,synth-top,$(TOP_SYNTH),holm_twe,$(LANE_LIST) $(TOP_LIST),$(TOP_SDC),,twe_lane,rst_n ring_rst_n,$(LANE_SOURCES) $(TOP_SOURCES)))

# Lane sizing runs at each FIFO depth
$(foreach depth,1 2 3,$(eval $(call synth_stage,synth-lane-depth$(depth),$(BUILD)/twe_lane_depth$(depth)/synth,twe_lane,$(LANE_LIST),$(LANE_SDC),LANE_FIFO_DEPTH=$(depth),,rst_n,$(LANE_SOURCES))))
.PHONY: synth-lane-depths
synth-lane-depths: synth-lane-depth1 synth-lane-depth2 synth-lane-depth3

# Layout stages
# Every stage reads the flow scripts and the level's constraints, and keys on the stage before it.
FLOW_FILES = $(wildcard flow/*.tcl) scripts/gds_rewrite.py
LAYOUT_SETTINGS = $(LAYPNR_VERSION) $(PLATFORM_DIR) $(THREADS)

LANE_ENV = LEVEL=twe_lane BUILD=$(BUILD)/twe_lane NETLIST=$(LANE_SYNTH)/synth.v SDC=$(LANE_SDC) PLATFORM_DIR=$(PLATFORM_DIR)
TOP_ENV = LEVEL=holm_twe BUILD=$(BUILD)/holm_twe NETLIST=$(TOP_SYNTH)/synth.v SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
          LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB)

# Run one flow script: level, script, environment
define layout_recipe
	@echo "layout: $(2) of $(1)"
	@mkdir -p $(BUILD)/$(1)
	@rm -f $(BUILD)/$(1)/$(2).done.*
	@$(3) $(LAYPNR) -exit -threads $(THREADS) flow/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
	 || { tail -30 $(BUILD)/$(1)/$(2).log; echo "layout $(2) of $(1) failed, see $(BUILD)/$(1)/$(2).log"; exit 1; }
	@grep -E '^(check|scan|floorplan|pdn|place|cts|route|eco|finish|FAIL)[:]' $(BUILD)/$(1)/$(2).log || true
endef

# Layout stage: target, level, script, stage before, environment, other inputs
define layout_stage
$(1)_KEY := $$(call hash_text,$$(LAYOUT_SETTINGS) $$(foreach stage,$(4),$$($$(stage)_KEY)))$$(call hash_files,$$(FLOW_FILES) $(6))
$(BUILD)/$(2)/$(3).done.$$($(1)_KEY): | $(4)
	$$(call layout_recipe,$(2),$(3),$(5))
	@touch $$@
.PHONY: $(1)
$(1): $(BUILD)/$(2)/$(3).done.$$($(1)_KEY)
endef

$(eval $(call layout_stage,floorplan-lane,twe_lane,floorplan,synth-lane,$(LANE_ENV),$(LANE_SDC)))
$(eval $(call layout_stage,pdn-lane,twe_lane,pdn,floorplan-lane,$(LANE_ENV),$(LANE_SDC)))
$(eval $(call layout_stage,place-lane,twe_lane,place,pdn-lane,$(LANE_ENV),$(LANE_SDC)))
$(eval $(call layout_stage,cts-lane,twe_lane,cts,place-lane,$(LANE_ENV),$(LANE_SDC)))
$(eval $(call layout_stage,route-lane,twe_lane,route,cts-lane,$(LANE_ENV),$(LANE_SDC)))
$(eval $(call layout_stage,final-lane,twe_lane,finish,route-lane,$(LANE_ENV),$(LANE_SDC)))

# A lane layout keeps release 1.0's abstract: its LEF must be release 1.0's, byte for byte: folder, prefix, whose
define lef_compare
	@cmp $(BUILD)/twe_lane/views/twe_lane.lef $(1)/views/twe_lane.lef \
	 && echo "$(2): $(3) LEF equals release 1.0's" \
	 || { echo "$(2): $(3) LEF differs from release 1.0's"; exit 1; }
endef

# Views of a routed level, one session a corner and one for the shift constraints: folder, script, environment, name
define views_recipe
	@for corner in slow typical fast shift; do \
	   echo "layout: $$corner views of $(4)"; \
	   if [ $$corner = shift ]; then setting="CORNER=slow SIGNOFF_MODE=shift"; else setting="CORNER=$$corner"; fi; \
	   env $$setting $(3) $(LAYPNR) -exit -threads $(THREADS) flow/$(2).tcl > $(1)/views_$$corner.log 2>&1 \
	   || { tail -20 $(1)/views_$$corner.log; echo "views of $(4) failed"; exit 1; }; \
	   grep -E '^views[:]' $(1)/views_$$corner.log; \
	 done
endef

# Views of the routed lane, one session a corner and one for the shift constraints
# They go to a folder of their own beside the placed lane's abstract, and the top is built with them.
views-lane_KEY := $(call hash_text,$(LAYOUT_SETTINGS) $(final-lane_KEY))$(call hash_files,$(FLOW_FILES) $(LANE_SDC))
$(BUILD)/twe_lane/views.done.$(views-lane_KEY): | final-lane
	@rm -f $(BUILD)/twe_lane/views.done.*
	$(call views_recipe,$(BUILD)/twe_lane,lane_views,$(LANE_ENV),the routed twe_lane)
	@touch $@
.PHONY: views-lane
views-lane: $(BUILD)/twe_lane/views.done.$(views-lane_KEY)

# Sign-off reads the routed layouts, so both levels are rebuilt to their GDS, and the lane's views, first
signoff: final-lane views-lane final-top

# Lane views that the top reads, from the routed lane
# The flow reads the slow view and finds the typical and fast ones beside it.
LANE_LEF := $(BUILD)/twe_lane/views/twe_lane.lef
LANE_LIB := $(BUILD)/twe_lane/views/twe_lane_SS.lib

# Abstract and timing views of the placed lane, one session a corner, for the early top checks
abstract-lane_KEY := $(call hash_text,$(LAYOUT_SETTINGS) $(place-lane_KEY))$(call hash_files,$(FLOW_FILES) $(LANE_SDC))
$(BUILD)/twe_lane/abstract.done.$(abstract-lane_KEY): | place-lane
	@rm -f $(BUILD)/twe_lane/abstract.done.*
	@for corner in slow typical fast; do \
	   echo "layout: $$corner abstract of twe_lane"; \
	   CORNER=$$corner $(LANE_ENV) $(LAYPNR) -exit -threads $(THREADS) flow/abstract.tcl > $(BUILD)/twe_lane/abstract_$$corner.log 2>&1 \
	   || { tail -20 $(BUILD)/twe_lane/abstract_$$corner.log; echo "abstract of twe_lane failed"; exit 1; }; \
	   grep -E '^abstract[:]' $(BUILD)/twe_lane/abstract_$$corner.log; \
	 done
	@touch $@
.PHONY: abstract-lane
abstract-lane: $(BUILD)/twe_lane/abstract.done.$(abstract-lane_KEY)

# The top's early checks read the same lane views as its layout
early-top: views-lane

$(eval $(call layout_stage,floorplan-top,holm_twe,floorplan,synth-top views-lane,$(TOP_ENV),$(TOP_SDC)))
$(eval $(call layout_stage,pdn-top,holm_twe,pdn,floorplan-top,$(TOP_ENV),$(TOP_SDC)))
$(eval $(call layout_stage,place-top,holm_twe,place,pdn-top,$(TOP_ENV),$(TOP_SDC)))
$(eval $(call layout_stage,cts-top,holm_twe,cts,place-top,$(TOP_ENV),$(TOP_SDC)))
$(eval $(call layout_stage,route-top,holm_twe,route,cts-top,$(TOP_ENV),$(TOP_SDC)))
$(eval $(call layout_stage,eco-top,holm_twe,eco,route-top,$(TOP_ENV),$(TOP_SDC)))
$(eval $(call layout_stage,final-top,holm_twe,finish,eco-top final-lane,$(TOP_ENV) LANE_GDS=$(BUILD)/twe_lane/final.gds,$(TOP_SDC)))

# Hand-off views of the routed top, one session a corner and one for the shift constraints
views-top_KEY := $(call hash_text,$(LAYOUT_SETTINGS) $(final-top_KEY))$(call hash_files,$(FLOW_FILES) $(TOP_SDC))
$(BUILD)/holm_twe/views.done.$(views-top_KEY): | final-top
	@rm -f $(BUILD)/holm_twe/views.done.*
	$(call views_recipe,$(BUILD)/holm_twe,top_views,$(TOP_ENV),the routed holm_twe)
	@touch $@
.PHONY: views-top
views-top: $(BUILD)/holm_twe/views.done.$(views-top_KEY)

# Equivalence of the placed lane with its RTL
# The checker refuses inputs reached through a link or lying in its own folder, so it runs in the real
# folder with its inputs one level down. scan_en is held at 0 and the scan outputs are left out of both sides.
LANE_EQ := $(BUILD)/twe_lane/eqcheck
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(call VT_LIBS,$(vt)))
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)
eqcheck-lane_KEY := $(call hash_text,$(EQCHECK_VERSION) $(GATESYN_VERSION) $(EQ_LIBS) $(place-lane_KEY))$(call hash_files,tools/eqcheck_lane.yaml tools/netlist.tcl tools/drop_ports.py $(LANE_LIST) $(LANE_SOURCES))
$(LANE_EQ)/done.$(eqcheck-lane_KEY): | place-lane
	@echo "equivalence: placed twe_lane against its RTL"
	@rm -rf $(LANE_EQ) && mkdir -p $(LANE_EQ)/in
	@DB=$(BUILD)/twe_lane/4_place.odb NETLIST_OUT=$(LANE_EQ)/place.v $(LAYPNR) -exit tools/netlist.tcl > $(LANE_EQ)/netlist.log 2>&1 \
	 || { tail -20 $(LANE_EQ)/netlist.log; exit 1; }
	@$(PYTHON) tools/drop_ports.py $(LANE_EQ)/place.v $(LANE_EQ)/in/net.v twe_lane scan_out
	@$(GATESYN) ref --top twe_lane --lib $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib --remove-port scan_out \
	 --findings $(LANE_EQ)/in/ref.findings -o $(LANE_EQ)/in/ref.v $(LANE_SOURCES) > $(LANE_EQ)/ref.log 2>&1 \
	 || { tail -20 $(LANE_EQ)/ref.log; exit 1; }
	@cp -r $(LANE_SYNTH)/stages $(LANE_EQ)/in/stages
	@sed -e "s|LIBERTY_FILES|$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))|" tools/eqcheck_lane.yaml > $(LANE_EQ)/job.yaml
	@cd $$(realpath $(LANE_EQ)) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	 || { tail -5 run.log; echo "equivalence of twe_lane failed, see $(LANE_EQ)/run.log"; exit 1; }
	@grep -o 'Verdict: [A-Z]* (exit [0-9]*)' $(LANE_EQ)/run.log
	@touch $@
.PHONY: eqcheck-lane
eqcheck-lane: $(LANE_EQ)/done.$(eqcheck-lane_KEY)

# Benches on the RTL
# Each run of a bench is one simulation with that run's plusargs, from the design file or the lane's extra benches.
BENCH_LISTS = -f $(LANE_LIST) -f $(TOP_LIST) $(wildcard tb/models/*.v)

# Run every bench run named in a file: name, bench file list, design file or configuration
define bench_recipe
	@mkdir -p $(BUILD)/bench
	@$(PYTHON) tools/bench_runs.py $(3) > $(BUILD)/bench/$(1).runs
	@test -s $(BUILD)/bench/$(1).runs || { echo "bench: $(3) names no run"; exit 1; }
	@while read -r top plusargs; do \
	   echo "bench: $$top $$plusargs"; \
	   log=$(BUILD)/bench/$(1).$$(echo "$$plusargs" | tr -c 'A-Za-z0-9=_\n' '_').log; \
	   $(POPPY) sim $(BENCH_LISTS) -f $(2) --top $$top --threads $(THREADS) --build-threads $(THREADS) --seed 1 $$plusargs +period_ns=1 < /dev/null > $$log 2>&1; \
	   status=$$?; \
	   grep '^FIGURE' $$log; \
	   if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || ! grep -q 'BENCH PASS' $$log; then \
	     tail -20 $$log; echo "bench: $$top $$plusargs failed, see $$log"; exit 1; \
	   fi; \
	 done < $(BUILD)/bench/$(1).runs
endef

.PHONY: bench bench-top bench-lane
bench: bench-top bench-lane
bench-top:
	$(call bench_recipe,holm_twe,tb/holm_twe_tb.f,designs/holm_twe.json)
bench-lane:
	$(call bench_recipe,twe_lane,tb/twe_lane_tb.f,signoff/twe_lane.toml)

# Tools on the path, with their versions
.PHONY: tool-versions equivalence-lane
tool-versions:
	@for command in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) openroad signoff $(PYTHON); do \
	   command -v $$command > /dev/null || { echo "tools: $$command is not on the path"; exit 1; }; \
	 done
	@echo "tools: $(GATESYN_VERSION)"
	@echo "tools: $(LAYPNR_VERSION)"
	@echo "tools: $$($(POPPY) --version)"
	@echo "tools: $(EQCHECK_VERSION)"
	@echo "tools: $$(signoff --version | head -1)"

equivalence-lane: eqcheck-lane
