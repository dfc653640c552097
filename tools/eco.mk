# Functional ECO drain_order

# The ECO starts from the routed top of release 1.0, which the rules of tools.mk rebuild unchanged.
# Its RTL and testbench changes are patches that go onto a copy of rtl/ and tb/ in the ECO's build.
ECO_NAME := drain_order
ECO_BUILD := $(BUILD)/eco/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_DIR := eco/$(ECO_NAME)
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch
ECO_SCRIPTS := $(wildcard $(ECO_DIR)/*.tcl $(ECO_DIR)/*.py)
ECO_CONFIG := signoff/holm_twe_$(ECO_NAME).toml
ECO_DESIGN := designs/holm_twe_$(ECO_NAME).json

# Release 1.0 layouts, by SHA-256 of their GDS
RELEASE_LANE_GDS := f0b24cb46433468ce6d7d85b89e67a5b44894861da354866d50710c58c29be4e
RELEASE_TOP_GDS := c544bb0fcfb36bce4c0bbd4bd45b2278f510bd276eefab38408177379e9dd5c7

# Patched copy of the sources
eco-source_KEY := $(call hash_files,$(ECO_PATCHES) $(LANE_LIST) $(TOP_LIST) $(LANE_SOURCES) $(TOP_SOURCES) $(wildcard tb/* tb/models/*))
$(ECO_SRC)/done.$(eco-source_KEY):
	@echo "eco: patching a copy of rtl/ and tb/ into $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	   patch -p1 -s --no-backup-if-mismatch -r - -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	 done
	@for list in $(LANE_LIST) $(TOP_LIST) tb/holm_twe_tb.f; do \
	   sed -e 's@^\(rtl\|tb\)/@$(ECO_SRC)/\1/@' $$list > $(ECO_SRC)/$$list; \
	 done
	@touch $@
.PHONY: eco-source
eco-source: $(ECO_SRC)/done.$(eco-source_KEY)

# Synthesis of the patched top with the release's script and settings
ECO_SYNTH := $(ECO_BUILD)/synth
eco-synth_KEY := $(call hash_text,$(SYNTH_SETTINGS) twe_lane rst_n ring_rst_n $(eco-source_KEY))$(call hash_files,tools/synth.tcl $(TOP_SDC))
$(ECO_SYNTH)/done.$(eco-synth_KEY): | eco-source
	$(call synth_recipe,$(ECO_SYNTH),holm_twe,$(ECO_SRC)/$(LANE_LIST) $(ECO_SRC)/$(TOP_LIST),$(TOP_SDC),,twe_lane,rst_n ring_rst_n)
	@touch $@
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/done.$(eco-synth_KEY)

# The release's layouts, which must be release 1.0's byte for byte
.PHONY: release-gds
release-gds: final-lane final-top
	@echo "$(RELEASE_LANE_GDS)  $(BUILD)/twe_lane/final.gds" > $(BUILD)/release-1.0.sha256
	@echo "$(RELEASE_TOP_GDS)  $(BUILD)/holm_twe/final.gds" >> $(BUILD)/release-1.0.sha256
	@sha256sum $(BUILD)/twe_lane/final.gds $(BUILD)/holm_twe/final.gds | tee $(BUILD)/release-rebuild.sha256
	@sha256sum -c $(BUILD)/release-1.0.sha256 || { echo "eco: the rebuilt layouts differ from release 1.0"; exit 1; }

# Arbiter paths at SS on the release's routed top and on both synthesized netlists
ECO_TIMING_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(TOP_SDC) LANE_LIB=$(LANE_LIB) LANE_LEF=$(LANE_LEF)
.PHONY: eco-arbiter-paths
eco-arbiter-paths: final-top synth-top eco-synth
	@mkdir -p $(ECO_BUILD)/paths
	@for case in routed synth_release synth_eco; do \
	   case $$case in \
	     routed) input="PATHS_DB=$(BUILD)/holm_twe/final.odb";; \
	     synth_release) input="PATHS_NETLIST=$(TOP_SYNTH)/synth.v";; \
	     synth_eco) input="PATHS_NETLIST=$(ECO_SYNTH)/synth.v";; \
	   esac; \
	   env $$input PATHS_OUT=$(ECO_BUILD)/paths/$$case.rpt $(ECO_TIMING_ENV) $(LAYPNR) -exit -threads $(THREADS) \
	     $(ECO_DIR)/arbiter_paths.tcl > $(ECO_BUILD)/paths/$$case.log 2>&1 \
	   || { tail -20 $(ECO_BUILD)/paths/$$case.log; echo "eco: arbiter paths of $$case failed"; exit 1; }; \
	   echo "eco: $$case $$(grep '^paths:' $(ECO_BUILD)/paths/$$case.log)"; \
	 done

# The ECO's layout, in a folder laid out as a level's build, so the release's finishing and view scripts run on it
ECO_LAYOUT := $(ECO_BUILD)/holm_twe
ECO_ENV = LEVEL=holm_twe BUILD=$(ECO_LAYOUT) NETLIST=$(ECO_SYNTH)/synth.v SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
          LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB) START_DB=$(BUILD)/holm_twe/final.odb START_NETLIST=$(BUILD)/holm_twe/final.v

# The ECO stage on the release's routed top
eco-layout_KEY := $(call hash_text,$(LAYOUT_SETTINGS) $(final-top_KEY) $(eco-synth_KEY))$(call hash_files,$(FLOW_FILES) $(ECO_SCRIPTS) $(TOP_SDC))
$(ECO_LAYOUT)/eco.done.$(eco-layout_KEY): | final-top eco-synth
	@echo "layout: ECO $(ECO_NAME) on the routed holm_twe"
	@mkdir -p $(ECO_LAYOUT)
	@rm -f $(ECO_LAYOUT)/*.done.*
	@$(ECO_ENV) $(LAYPNR) -exit -threads $(THREADS) $(ECO_DIR)/eco.tcl > $(ECO_LAYOUT)/eco.log 2>&1 \
	 || { tail -30 $(ECO_LAYOUT)/eco.log; echo "layout: ECO $(ECO_NAME) failed, see $(ECO_LAYOUT)/eco.log"; exit 1; }
	@grep -E '^(eco|FAIL)[:]' $(ECO_LAYOUT)/eco.log || true
	@touch $@
.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT)/eco.done.$(eco-layout_KEY)

# Fill, checks and streaming with the release's finishing script
eco-final_KEY := $(call hash_text,$(LAYOUT_SETTINGS) $(eco-layout_KEY) $(final-lane_KEY))$(call hash_files,$(FLOW_FILES) $(TOP_SDC))
$(ECO_LAYOUT)/finish.done.$(eco-final_KEY): | eco-layout final-lane
	@echo "layout: finish of the ECO's holm_twe"
	@rm -f $(ECO_LAYOUT)/finish.done.* $(ECO_LAYOUT)/views.done.*
	@$(ECO_ENV) LANE_GDS=$(BUILD)/twe_lane/final.gds $(LAYPNR) -exit -threads $(THREADS) flow/finish.tcl > $(ECO_LAYOUT)/finish.log 2>&1 \
	 || { tail -30 $(ECO_LAYOUT)/finish.log; echo "layout: finish of the ECO failed, see $(ECO_LAYOUT)/finish.log"; exit 1; }
	@grep -E '^(check|finish|FAIL)[:]' $(ECO_LAYOUT)/finish.log | grep -v ' runs from scan_in' || true
	@touch $@
.PHONY: eco-final
eco-final: $(ECO_LAYOUT)/finish.done.$(eco-final_KEY)

# Hand-off views of the ECO's top, one session a corner and one for the shift constraints
eco-views_KEY := $(call hash_text,$(LAYOUT_SETTINGS) $(eco-final_KEY))$(call hash_files,$(FLOW_FILES) $(TOP_SDC))
$(ECO_LAYOUT)/views.done.$(eco-views_KEY): | eco-final
	@rm -f $(ECO_LAYOUT)/views.done.*
	$(call views_recipe,$(ECO_LAYOUT),top_views,$(ECO_ENV),the ECO's holm_twe)
	@touch $@
.PHONY: eco-views
eco-views: $(ECO_LAYOUT)/views.done.$(eco-views_KEY)

# The ECO's bench on its patched RTL
.PHONY: eco-bench
eco-bench: BENCH_LISTS = -f $(ECO_SRC)/$(LANE_LIST) -f $(ECO_SRC)/$(TOP_LIST) $(wildcard tb/models/*.v)
eco-bench: eco-source
	$(call bench_recipe,holm_twe_$(ECO_NAME),$(ECO_SRC)/tb/holm_twe_tb.f,$(ECO_DESIGN))

# Own checks on the ECO's layout
# The ECO stage prints the top's chain lengths after it stitches the new flop, in the placement log's form.
ECO_CHECK_SETTINGS = TOP_LAYOUT=$(ECO_LAYOUT) TOP_SIGNOFF=$(BUILD)/signoff/holm_twe_$(ECO_NAME) TOP_SCAN_LOG=$(ECO_LAYOUT)/eco.log \
  TOP_RTL_LISTS="-f $(ECO_SRC)/$(LANE_LIST) -f $(ECO_SRC)/$(TOP_LIST)" FLAT_TOP_BUILD=$(ECO_BUILD) CHECKS=$(ECO_BUILD)/checks \
  TOP_TARGETS="eco-final eco-views" TOP_BENCH_LIST=$(ECO_SRC)/tb/holm_twe_tb.f VECTORS=$(ECO_BUILD)/vectors
.PHONY: own-checks-eco handoff-1.1
own-checks-eco: eco-final eco-views eco-source
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_SETTINGS)

# Hand-off of release 1.1, the ECO's top with the lane of release 1.0
handoff-1.1: eco-final eco-views eco-source
	$(MAKE) --no-print-directory handoff-views $(ECO_CHECK_SETTINGS)

# Sign-off checks of the ECO that need only the patched sources
.PHONY: function-eco
function-eco: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/holm_twe_$(ECO_NAME).function

# The ECO's testbench on release 1.0's RTL, where the lopsided streams must miss their bounds
ECO_RELEASE_SRC := $(ECO_BUILD)/release_src
.PHONY: eco-bench-release eco-bench-release-run
eco-bench-release:
	@rm -rf $(ECO_RELEASE_SRC) && mkdir -p $(ECO_RELEASE_SRC)
	@cp -r tb $(ECO_RELEASE_SRC)/
	@patch -p1 -s --no-backup-if-mismatch -r - -d $(ECO_RELEASE_SRC) < $(ECO_DIR)/tb.patch || { echo "eco: $(ECO_DIR)/tb.patch does not apply"; exit 1; }
	@sed -e 's@^tb/@$(ECO_RELEASE_SRC)/tb/@' tb/holm_twe_tb.f > $(ECO_RELEASE_SRC)/tb/holm_twe_tb.f
	$(call expect_failure,lopsided_stream on release 1.0's RTL,$(MAKE) --no-print-directory eco-bench-release-run,$(ECO_BUILD)/release_bench.log,$(BENCH_FAILURE))
eco-bench-release-run:
	@$(POPPY) sim $(BENCH_LISTS) -f $(ECO_RELEASE_SRC)/tb/holm_twe_tb.f --top holm_twe_tb --threads $(THREADS) --build-threads $(THREADS) \
	  --seed 1 +test=lopsided_stream +period_ns=1 < /dev/null > $(ECO_BUILD)/release_run.log 2>&1; \
	 status=$$?; \
	 grep -E '^(FIGURE|BENCH)' $(ECO_BUILD)/release_run.log; \
	 test $$status -eq 0 && ! grep -q 'BENCH FAIL' $(ECO_BUILD)/release_run.log && grep -q 'BENCH PASS' $(ECO_BUILD)/release_run.log
