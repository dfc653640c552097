# Release 1.5: ECO axi_wvalid, a metal-only change on release 1.4's routed top
#
# The patches go onto a copy of release 1.3's patched sources. The ECO stage moves pins of release 1.4's
# routed top onto spare tie nets and routes the changed nets again; every cell, place and fill cell stays.

AXI_NAME := axi_wvalid
AXI_BUILD := $(BUILD)/eco/$(AXI_NAME)
AXI_SRC := $(AXI_BUILD)/src
AXI_DIR := eco/$(AXI_NAME)
AXI_PATCHES := $(AXI_DIR)/rtl.patch $(AXI_DIR)/tb.patch
AXI_SCRIPTS := $(wildcard $(AXI_DIR)/*.tcl $(AXI_DIR)/*.py)
AXI_CONFIG := signoff/holm_twe_$(AXI_NAME).toml
AXI_DESIGN := designs/holm_twe_$(AXI_NAME).json

# Patched copy of release 1.3's sources
axi-source_KEY := $(call hash_text,$(eco-source_KEY))$(call hash_files,$(AXI_PATCHES))
$(AXI_SRC)/done.$(axi-source_KEY): | eco-source
	@echo "eco: patching a copy of release 1.3's sources into $(AXI_SRC)"
	@rm -rf $(AXI_SRC) && mkdir -p $(AXI_SRC)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(AXI_SRC)/
	@for patch in $(AXI_PATCHES); do \
	   patch -p1 -s --no-backup-if-mismatch -r - -d $(AXI_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	 done
	@for list in $(LANE_LIST) $(TOP_LIST) tb/holm_twe_tb.f; do \
	   sed -e 's@^\(rtl\|tb\)/@$(AXI_SRC)/\1/@' $$list > $(AXI_SRC)/$$list; \
	 done
	@touch $@
.PHONY: axi-source
axi-source: $(AXI_SRC)/done.$(axi-source_KEY)

# Synthesis of the patched top with the grade's script and settings, for equivalence
AXI_SYNTH := $(AXI_BUILD)/synth
axi-synth_KEY := $(call hash_text,$(SYNTH_SETTINGS) twe_lane rst_n ring_rst_n $(FAST_GRADE) $(axi-source_KEY))$(call hash_files,tools/synth.tcl $(TOP_SDC))
$(AXI_SYNTH)/done.$(axi-synth_KEY): | axi-source
	$(call synth_recipe,$(AXI_SYNTH),holm_twe,$(AXI_SRC)/$(LANE_LIST) $(AXI_SRC)/$(TOP_LIST),$(TOP_SDC),,twe_lane,rst_n ring_rst_n,$(FAST_GRADE))
	@touch $@
.PHONY: axi-synth
axi-synth: $(AXI_SYNTH)/done.$(axi-synth_KEY)

# The ECO's layout, in a folder laid out as a level's build, so the release's finishing and view scripts run on it
AXI_LAYOUT := $(AXI_BUILD)/holm_twe
AXI_ENV = $(FAST_GRADE) LEVEL=holm_twe BUILD=$(AXI_LAYOUT) NETLIST=$(AXI_SYNTH)/synth.v SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
          LANE_LEF=$(SPARES_LANE_LEF) LANE_LIB=$(SPARES_LANE_LIB) START_DB=$(SPARES_TOP)/final.odb

# The metal-only stage on the base's routed top
# A tie group whose new wire leaves M1 to M4 is given up, and the stage runs again with the next nearest group.
axi-layout_KEY := $(call hash_text,$(LAYOUT_SETTINGS) $(spares-final-top_KEY) $(spares-views-lane_KEY))$(call hash_files,$(FLOW_FILES) $(AXI_SCRIPTS) $(TOP_SDC))
$(AXI_LAYOUT)/eco.done.$(axi-layout_KEY): | spares-final-top spares-views-lane
	@echo "layout: ECO $(AXI_NAME) on the base's routed holm_twe"
	@mkdir -p $(AXI_LAYOUT)
	@rm -f $(AXI_LAYOUT)/*.done.* $(AXI_LAYOUT)/eco_rank*.log $(AXI_LAYOUT)/eco.log
	@for rank in 0 1 2 3; do \
	   log=$(AXI_LAYOUT)/eco_rank$$rank.log; \
	   if $(AXI_ENV) ECO_TIE_RANK=$$rank $(LAYPNR) -exit -threads $(THREADS) $(AXI_DIR)/eco.tcl > $$log 2>&1; then \
	     cp $$log $(AXI_LAYOUT)/eco.log; rm -f $(AXI_LAYOUT)/eco_failed.odb; break; \
	   fi; \
	   grep -E '^(eco|FAIL)[:]' $$log | tail -3; \
	   grep -q '^FAIL: .* is routed on ' $$log || { tail -30 $$log; echo "layout: ECO $(AXI_NAME) failed, see $$log"; exit 1; }; \
	   echo "layout: the tie of rank $$rank leaves M1 to M4, the next one is tried"; \
	 done; \
	 test -f $(AXI_LAYOUT)/eco.log || { echo "layout: no tie of the four nearest stays on M1 to M4"; exit 1; }
	@grep -E '^(eco|FAIL)[:]' $(AXI_LAYOUT)/eco.log || true
	@touch $@
.PHONY: axi-layout
axi-layout: $(AXI_LAYOUT)/eco.done.$(axi-layout_KEY)

# Checks and streaming with the release's finishing script, which finds every site filled already
axi-final_KEY := $(call hash_text,$(LAYOUT_SETTINGS) $(axi-layout_KEY) $(spares-final-lane_KEY))$(call hash_files,$(FLOW_FILES) $(TOP_SDC))
$(AXI_LAYOUT)/finish.done.$(axi-final_KEY): | axi-layout spares-final-lane
	@echo "layout: finish of the ECO's holm_twe"
	@rm -f $(AXI_LAYOUT)/finish.done.* $(AXI_LAYOUT)/views.done.*
	@$(AXI_ENV) LANE_GDS=$(SPARES_LANE)/final.gds $(LAYPNR) -exit -threads $(THREADS) flow/finish.tcl > $(AXI_LAYOUT)/finish.log 2>&1 \
	 || { tail -30 $(AXI_LAYOUT)/finish.log; echo "layout: finish of the ECO failed, see $(AXI_LAYOUT)/finish.log"; exit 1; }
	@grep -E '^(check|finish|FAIL)[:]' $(AXI_LAYOUT)/finish.log | grep -v ' runs from scan_in' || true
	@touch $@
.PHONY: axi-final
axi-final: $(AXI_LAYOUT)/finish.done.$(axi-final_KEY)

# Hand-off views of the ECO's top, one session a corner and one for the shift constraints
axi-views_KEY := $(call hash_text,$(LAYOUT_SETTINGS) $(axi-final_KEY))$(call hash_files,$(FLOW_FILES) $(TOP_SDC))
$(AXI_LAYOUT)/views.done.$(axi-views_KEY): | axi-final
	@rm -f $(AXI_LAYOUT)/views.done.*
	$(call views_recipe,$(AXI_LAYOUT),top_views,$(AXI_ENV),the ECO's holm_twe)
	@touch $@
.PHONY: axi-views
axi-views: $(AXI_LAYOUT)/views.done.$(axi-views_KEY)

# The ECO keeps the base top's abstract, which is release 1.1's
.PHONY: axi-lef
axi-lef: axi-views spares-views-top
	@cmp $(SPARES_TOP)/views/holm_twe.lef $(AXI_LAYOUT)/views/holm_twe.lef \
	 && echo "eco: the ECO top's LEF equals the base's" \
	 || { echo "eco: the ECO top's LEF differs from the base's"; exit 1; }

# Everything that the ECO's sign-off reads
.PHONY: axi-build
axi-build: release-1.4-gds axi-synth axi-final axi-views axi-lef spares-lef-lane
	@sha256sum $(SPARES_LANE)/final.gds $(AXI_LAYOUT)/final.gds

# The ECO's bench on its patched RTL
.PHONY: axi-bench
axi-bench: BENCH_LISTS = -f $(AXI_SRC)/$(LANE_LIST) -f $(AXI_SRC)/$(TOP_LIST) $(wildcard tb/models/*.v)
axi-bench: axi-source
	$(call bench_recipe,holm_twe_$(AXI_NAME),$(AXI_SRC)/tb/holm_twe_tb.f,$(AXI_DESIGN))

# Sign-off checks of the ECO that need only the patched sources
.PHONY: function-axi
function-axi: axi-source
	signoff run $(AXI_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/holm_twe_$(AXI_NAME).function

# The ECO's testbench on release 1.3's sources, the base's RTL, where W must hang on the slave that waits for WVALID
AXI_BASE_SRC := $(AXI_BUILD)/base_src
AXI_BENCH_RUN := test=errors
.PHONY: axi-bench-base axi-bench-base-run
axi-bench-base: eco-source
	@rm -rf $(AXI_BASE_SRC) && mkdir -p $(AXI_BASE_SRC)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(AXI_BASE_SRC)/
	@patch -p1 -s --no-backup-if-mismatch -r - -d $(AXI_BASE_SRC) < $(AXI_DIR)/tb.patch || { echo "eco: $(AXI_DIR)/tb.patch does not apply"; exit 1; }
	@for list in $(LANE_LIST) $(TOP_LIST) tb/holm_twe_tb.f; do \
	   sed -e 's@^\(rtl\|tb\)/@$(AXI_BASE_SRC)/\1/@' $$list > $(AXI_BASE_SRC)/$$list; \
	 done
	$(call expect_failure,$(AXI_BENCH_RUN) on the base's RTL,$(MAKE) --no-print-directory axi-bench-base-run,$(AXI_BUILD)/base_bench.log,$(BENCH_FAILURE))
axi-bench-base-run:
	@$(POPPY) sim -f $(AXI_BASE_SRC)/$(LANE_LIST) -f $(AXI_BASE_SRC)/$(TOP_LIST) $(wildcard tb/models/*.v) -f $(AXI_BASE_SRC)/tb/holm_twe_tb.f \
	  --top holm_twe_tb --threads $(THREADS) --build-threads $(THREADS) --seed 1 +$(AXI_BENCH_RUN) +period_ns=0.909 \
	  < /dev/null > $(AXI_BUILD)/base_run.log 2>&1; \
	 status=$$?; \
	 grep -E '^(FIGURE|BENCH)' $(AXI_BUILD)/base_run.log; \
	 test $$status -eq 0 && ! grep -q 'BENCH FAIL' $(AXI_BUILD)/base_run.log && grep -q 'BENCH PASS' $(AXI_BUILD)/base_run.log

# Own checks on the ECO: the base's lane in the ECO's top, at the grade's period, and the spare plan
# The chains are the base's, so the scan check reads the base's placement log.
AXI_CHECK_SETTINGS = LANE_LAYOUT=$(SPARES_LANE) LANE_SIGNOFF=$(BUILD)/signoff/twe_lane_spares TOP_LAYOUT=$(AXI_LAYOUT) \
  TOP_SIGNOFF=$(BUILD)/signoff/holm_twe_$(AXI_NAME) TOP_SCAN_LOG=$(SPARES_TOP)/place.log \
  TOP_RTL_LISTS="-f $(AXI_SRC)/$(LANE_LIST) -f $(AXI_SRC)/$(TOP_LIST)" FLAT_TOP_BUILD=$(AXI_BUILD) FLAT_LANE_BUILD=$(SPARES) \
  FLAT_ENV=$(FAST_GRADE) CHECKS=$(AXI_BUILD)/checks TOP_TARGETS="axi-final axi-views" TOP_BENCH_LIST=$(AXI_SRC)/tb/holm_twe_tb.f \
  VECTORS=$(AXI_BUILD)/vectors VECTOR_PERIOD_NS=0.909 LANE_TARGETS="spares-final-lane spares-views-lane" \
  HANDOFF_PENDING=signoff/pending SPARES_CHECK_TOP=$(AXI_LAYOUT)
.PHONY: own-checks-axi
own-checks-axi: axi-build
	$(MAKE) --no-print-directory spares-check-floorplan
	$(MAKE) --no-print-directory own-checks $(AXI_CHECK_SETTINGS) OWN_CHECKS="$(OWN_CHECKS) check-spares check-spares-cases axi-bench-base"

# Sign-off of release 1.5: the base's lane first, since the top reads that run's report, then the ECO's top and
# the own checks
.PHONY: signoff-axi release-axi handoff-axi
signoff-axi: axi-build
	signoff run $(SPARES_LANE_CONFIG) -j $(THREADS) -D build=$(BUILD) --record
	signoff run $(AXI_CONFIG) -j $(THREADS) -D build=$(BUILD) --record
	$(MAKE) --no-print-directory own-checks-axi

# The release bars on the base's lane and the ECO's top; both run, and the target fails at the end if either failed
release-axi:
	@status=0; \
	signoff run $(SPARES_LANE_CONFIG) -j $(THREADS) -D build=$(BUILD) --release --out $(BUILD)/signoff/twe_lane_spares.release || status=1; \
	signoff run $(AXI_CONFIG) -j $(THREADS) -D build=$(BUILD) --release --out $(BUILD)/signoff/holm_twe_$(AXI_NAME).release || status=1; \
	if [ $$status -ne 0 ]; then echo "release: a level of release 1.5 failed its release run"; fi; \
	exit $$status

# Hand-off of release 1.5: the base's lane views, the ECO top's views, the vectors on their netlists at 909 ps,
# the IR maps of their sign-off runs, and the manifest
handoff-axi: axi-build
	$(MAKE) --no-print-directory handoff-views $(AXI_CHECK_SETTINGS)

# Release 1.5's top, by SHA-256 of its GDS, with the nine layouts of the releases before it
RELEASE_AXI_TOP_GDS := fd48ecfab5ee530cfd3c5df7de8f0c930cce8451d2662da51ccf6da912d1a3d8
.PHONY: release-1.5-gds
release-1.5-gds: release-1.4-gds axi-final
	@echo "$(RELEASE_AXI_TOP_GDS)  $(AXI_LAYOUT)/final.gds" > $(BUILD)/release-1.5.sha256
	@sha256sum $(AXI_LAYOUT)/final.gds >> $(BUILD)/release-rebuild.sha256
	@sha256sum -c $(BUILD)/release-1.5.sha256 || { echo "axi_wvalid: the rebuilt top differs from release 1.5"; exit 1; }
	@echo "axi_wvalid: ten release layouts equal their checksums"
