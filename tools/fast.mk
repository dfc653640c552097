# Release 1.3: the 1.1 GHz grade of release 1.1's design
#
# Both levels are synthesized and laid out anew for a clk period of 909 ps with the release's scripts, in
# $(BUILD)/fast. TWE_GRADE=fast makes the constraints give the grade's period, port budgets and bound;
# the release's stages leave it unset. The grade has no layout script of its own.

FAST := $(BUILD)/fast
FAST_LANE := $(FAST)/twe_lane
FAST_TOP := $(FAST)/holm_twe
FAST_GRADE := TWE_GRADE=fast

# Synthesis of the lane, and of the patched top with the lane as a black box
$(eval $(call synth_stage,fast-synth-lane,$(FAST_LANE)/synth,twe_lane,$(LANE_LIST),$(LANE_SDC),,,rst_n,$(LANE_SOURCES),$(FAST_GRADE)))

fast-synth-top_KEY := $(call hash_text,$(SYNTH_SETTINGS) twe_lane rst_n ring_rst_n $(FAST_GRADE) $(eco-source_KEY))$(call hash_files,tools/synth.tcl $(TOP_SDC))
$(FAST_TOP)/synth/done.$(fast-synth-top_KEY): | eco-source
	$(call synth_recipe,$(FAST_TOP)/synth,holm_twe,$(ECO_SRC)/$(LANE_LIST) $(ECO_SRC)/$(TOP_LIST),$(TOP_SDC),,twe_lane,rst_n ring_rst_n,$(FAST_GRADE))
	@touch $@
.PHONY: fast-synth-top
fast-synth-top: $(FAST_TOP)/synth/done.$(fast-synth-top_KEY)

# The lane's layout stages, in release 1.0's outline: its die is 68.688 um wide, where the grade's netlist
# would give 68.796 at the release's utilization (make fast-lef-lane compares the abstracts)
FAST_LANE_DIE_WIDTH := 68.688
FAST_LANE_ENV = $(FAST_GRADE) LANE_DIE_WIDTH=$(FAST_LANE_DIE_WIDTH) LEVEL=twe_lane BUILD=$(FAST_LANE) NETLIST=$(FAST_LANE)/synth/synth.v SDC=$(LANE_SDC) \
                PLATFORM_DIR=$(PLATFORM_DIR)
$(eval $(call layout_stage,fast-floorplan-lane,fast/twe_lane,floorplan,fast-synth-lane,$(FAST_LANE_ENV),$(LANE_SDC)))
$(eval $(call layout_stage,fast-pdn-lane,fast/twe_lane,pdn,fast-floorplan-lane,$(FAST_LANE_ENV),$(LANE_SDC)))
$(eval $(call layout_stage,fast-place-lane,fast/twe_lane,place,fast-pdn-lane,$(FAST_LANE_ENV),$(LANE_SDC)))
$(eval $(call layout_stage,fast-cts-lane,fast/twe_lane,cts,fast-place-lane,$(FAST_LANE_ENV),$(LANE_SDC)))
$(eval $(call layout_stage,fast-route-lane,fast/twe_lane,route,fast-cts-lane,$(FAST_LANE_ENV),$(LANE_SDC)))
$(eval $(call layout_stage,fast-final-lane,fast/twe_lane,finish,fast-route-lane,$(FAST_LANE_ENV),$(LANE_SDC)))

# Views of the grade's routed lane, which the grade's top is built with
fast-views-lane_KEY := $(call hash_text,$(LAYOUT_SETTINGS) $(fast-final-lane_KEY))$(call hash_files,$(FLOW_FILES) $(LANE_SDC))
$(FAST_LANE)/views.done.$(fast-views-lane_KEY): | fast-final-lane
	@rm -f $(FAST_LANE)/views.done.*
	$(call views_recipe,$(FAST_LANE),lane_views,$(FAST_LANE_ENV),the grade's routed twe_lane)
	@touch $@
.PHONY: fast-views-lane
fast-views-lane: $(FAST_LANE)/views.done.$(fast-views-lane_KEY)

# The grade keeps the lane's abstract: its LEF must be release 1.0's, byte for byte
.PHONY: fast-lef-lane
fast-lef-lane: fast-views-lane views-lane
	$(call lef_compare,$(FAST_LANE),fast,the grade lane's)

# The top's layout stages, with the grade's lane
FAST_LANE_LEF := $(FAST_LANE)/views/twe_lane.lef
FAST_LANE_LIB := $(FAST_LANE)/views/twe_lane_SS.lib
FAST_TOP_ENV = $(FAST_GRADE) LEVEL=holm_twe BUILD=$(FAST_TOP) NETLIST=$(FAST_TOP)/synth/synth.v SDC=$(TOP_SDC) \
               PLATFORM_DIR=$(PLATFORM_DIR) LANE_LEF=$(FAST_LANE_LEF) LANE_LIB=$(FAST_LANE_LIB)
$(eval $(call layout_stage,fast-floorplan-top,fast/holm_twe,floorplan,fast-synth-top fast-views-lane,$(FAST_TOP_ENV),$(TOP_SDC)))
$(eval $(call layout_stage,fast-pdn-top,fast/holm_twe,pdn,fast-floorplan-top,$(FAST_TOP_ENV),$(TOP_SDC)))
$(eval $(call layout_stage,fast-place-top,fast/holm_twe,place,fast-pdn-top,$(FAST_TOP_ENV),$(TOP_SDC)))
$(eval $(call layout_stage,fast-cts-top,fast/holm_twe,cts,fast-place-top,$(FAST_TOP_ENV),$(TOP_SDC)))
$(eval $(call layout_stage,fast-route-top,fast/holm_twe,route,fast-cts-top,$(FAST_TOP_ENV),$(TOP_SDC)))
$(eval $(call layout_stage,fast-eco-top,fast/holm_twe,eco,fast-route-top,$(FAST_TOP_ENV),$(TOP_SDC)))
$(eval $(call layout_stage,fast-final-top,fast/holm_twe,finish,fast-eco-top fast-final-lane,$(FAST_TOP_ENV) LANE_GDS=$(FAST_LANE)/final.gds,$(TOP_SDC)))

# Hand-off views of the grade's routed top
fast-views-top_KEY := $(call hash_text,$(LAYOUT_SETTINGS) $(fast-final-top_KEY))$(call hash_files,$(FLOW_FILES) $(TOP_SDC))
$(FAST_TOP)/views.done.$(fast-views-top_KEY): | fast-final-top
	@rm -f $(FAST_TOP)/views.done.*
	$(call views_recipe,$(FAST_TOP),top_views,$(FAST_TOP_ENV),the grade's routed holm_twe)
	@touch $@
.PHONY: fast-views-top
fast-views-top: $(FAST_TOP)/views.done.$(fast-views-top_KEY)

# Everything that the grade's sign-off reads
FAST_LANE_CONFIG := signoff/twe_lane_fast.toml
FAST_TOP_CONFIG := signoff/holm_twe_fast.toml
.PHONY: fast-build
fast-build: fast-lef-lane fast-views-lane fast-final-top fast-views-top eco-source
	@sha256sum $(FAST_LANE)/final.gds $(FAST_TOP)/final.gds

# Early sign-off of the grade's placed lane
.PHONY: early-fast-lane
early-fast-lane: fast-place-lane eco-source
	signoff run $(FAST_LANE_CONFIG) --early $(FAST_LANE)/4_place.def -j $(THREADS) -D build=$(BUILD) \
	 --out $(BUILD)/signoff/twe_lane_fast.early

# Floorplan and scan targets of the grade's placed lane
.PHONY: fast-check-floorplan
fast-check-floorplan: fast-place-lane
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py --level twe_lane --def $(FAST_LANE)/4_place.def

# Own checks on the grade's layout: the grade's lane in the grade's top, at the grade's period
FAST_CHECK_SETTINGS = LANE_LAYOUT=$(FAST_LANE) LANE_SIGNOFF=$(BUILD)/signoff/twe_lane_fast TOP_LAYOUT=$(FAST_TOP) \
  TOP_SIGNOFF=$(BUILD)/signoff/holm_twe_fast TOP_RTL_LISTS="-f $(ECO_SRC)/$(LANE_LIST) -f $(ECO_SRC)/$(TOP_LIST)" \
  FLAT_TOP_BUILD=$(FAST) FLAT_LANE_BUILD=$(FAST) FLAT_ENV=$(FAST_GRADE) CHECKS=$(FAST)/checks \
  TOP_TARGETS="fast-final-top fast-views-top" TOP_BENCH_LIST=$(ECO_SRC)/tb/holm_twe_tb.f VECTORS=$(FAST)/vectors \
  VECTOR_PERIOD_NS=0.909 LANE_TARGETS="fast-final-lane fast-views-lane" HANDOFF_PENDING=signoff/pending
.PHONY: own-checks-fast
own-checks-fast: fast-build
	$(MAKE) --no-print-directory fast-check-floorplan
	$(MAKE) --no-print-directory own-checks $(FAST_CHECK_SETTINGS)

# Sign-off of the grade: the lane first, since the top reads that run's report, then the own checks
.PHONY: signoff-fast release-fast handoff-fast
signoff-fast: fast-build
	signoff run $(FAST_LANE_CONFIG) -j $(THREADS) -D build=$(BUILD) --record
	signoff run $(FAST_TOP_CONFIG) -j $(THREADS) -D build=$(BUILD) --record
	$(MAKE) --no-print-directory own-checks-fast

# The release bars on both levels of the grade; both run, and the target fails at the end if either failed
release-fast:
	@status=0; \
	signoff run $(FAST_LANE_CONFIG) -j $(THREADS) -D build=$(BUILD) --release --out $(BUILD)/signoff/twe_lane_fast.release || status=1; \
	signoff run $(FAST_TOP_CONFIG) -j $(THREADS) -D build=$(BUILD) --release --out $(BUILD)/signoff/holm_twe_fast.release || status=1; \
	if [ $$status -ne 0 ]; then echo "release: a level of the grade failed its release run"; fi; \
	exit $$status

# Hand-off of release 1.3: both levels' views of the grade, the vectors on its netlists at 909 ps, the IR maps
# of its sign-off runs, and the manifest
handoff-fast: fast-build
	$(MAKE) --no-print-directory handoff-views $(FAST_CHECK_SETTINGS)
