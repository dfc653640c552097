# Release 1.4: the 1.1 GHz grade laid out again with spare cell groups, the base for metal-only changes
#
# The grade's netlists are laid out by the release's own scripts into $(BUILD)/spares. TWE_SPARES=1 makes the
# placement stage add the spare groups (flow/spares.tcl) before the chains are stitched; every release
# leaves it unset.

SPARES := $(BUILD)/spares
SPARES_LANE := $(SPARES)/twe_lane
SPARES_TOP := $(SPARES)/holm_twe
SPARES_SETTING := $(FAST_GRADE) TWE_SPARES=1

# The lane's layout stages, in release 1.0's outline
SPARES_LANE_ENV = $(SPARES_SETTING) LANE_DIE_WIDTH=$(FAST_LANE_DIE_WIDTH) LEVEL=twe_lane BUILD=$(SPARES_LANE) \
                  NETLIST=$(FAST_LANE)/synth/synth.v SDC=$(LANE_SDC) PLATFORM_DIR=$(PLATFORM_DIR)
$(eval $(call layout_stage,spares-floorplan-lane,spares/twe_lane,floorplan,fast-synth-lane,$(SPARES_LANE_ENV),$(LANE_SDC)))
$(eval $(call layout_stage,spares-pdn-lane,spares/twe_lane,pdn,spares-floorplan-lane,$(SPARES_LANE_ENV),$(LANE_SDC)))
$(eval $(call layout_stage,spares-place-lane,spares/twe_lane,place,spares-pdn-lane,$(SPARES_LANE_ENV),$(LANE_SDC)))
$(eval $(call layout_stage,spares-cts-lane,spares/twe_lane,cts,spares-place-lane,$(SPARES_LANE_ENV),$(LANE_SDC)))
$(eval $(call layout_stage,spares-route-lane,spares/twe_lane,route,spares-cts-lane,$(SPARES_LANE_ENV),$(LANE_SDC)))
$(eval $(call layout_stage,spares-final-lane,spares/twe_lane,finish,spares-route-lane,$(SPARES_LANE_ENV),$(LANE_SDC)))

# Views of the base's routed lane, which its top is built with
spares-views-lane_KEY := $(call hash_text,$(LAYOUT_SETTINGS) $(spares-final-lane_KEY))$(call hash_files,$(FLOW_FILES) $(LANE_SDC))
$(SPARES_LANE)/views.done.$(spares-views-lane_KEY): | spares-final-lane
	@rm -f $(SPARES_LANE)/views.done.*
	$(call views_recipe,$(SPARES_LANE),lane_views,$(SPARES_LANE_ENV),the base's routed twe_lane)
	@touch $@
.PHONY: spares-views-lane
spares-views-lane: $(SPARES_LANE)/views.done.$(spares-views-lane_KEY)

# The base keeps the lane's abstract: its LEF must be release 1.0's, byte for byte
.PHONY: spares-lef-lane
spares-lef-lane: spares-views-lane views-lane
	$(call lef_compare,$(SPARES_LANE),spares,the base lane's)

# The top's layout stages, with the base's lane
SPARES_LANE_LEF := $(SPARES_LANE)/views/twe_lane.lef
SPARES_LANE_LIB := $(SPARES_LANE)/views/twe_lane_SS.lib
SPARES_TOP_ENV = $(SPARES_SETTING) LEVEL=holm_twe BUILD=$(SPARES_TOP) NETLIST=$(FAST_TOP)/synth/synth.v SDC=$(TOP_SDC) \
                 PLATFORM_DIR=$(PLATFORM_DIR) LANE_LEF=$(SPARES_LANE_LEF) LANE_LIB=$(SPARES_LANE_LIB)
$(eval $(call layout_stage,spares-floorplan-top,spares/holm_twe,floorplan,fast-synth-top spares-views-lane,$(SPARES_TOP_ENV),$(TOP_SDC)))
$(eval $(call layout_stage,spares-pdn-top,spares/holm_twe,pdn,spares-floorplan-top,$(SPARES_TOP_ENV),$(TOP_SDC)))
$(eval $(call layout_stage,spares-place-top,spares/holm_twe,place,spares-pdn-top,$(SPARES_TOP_ENV),$(TOP_SDC)))
$(eval $(call layout_stage,spares-cts-top,spares/holm_twe,cts,spares-place-top,$(SPARES_TOP_ENV),$(TOP_SDC)))
$(eval $(call layout_stage,spares-route-top,spares/holm_twe,route,spares-cts-top,$(SPARES_TOP_ENV),$(TOP_SDC)))
$(eval $(call layout_stage,spares-eco-top,spares/holm_twe,eco,spares-route-top,$(SPARES_TOP_ENV),$(TOP_SDC)))
$(eval $(call layout_stage,spares-final-top,spares/holm_twe,finish,spares-eco-top spares-final-lane,$(SPARES_TOP_ENV) LANE_GDS=$(SPARES_LANE)/final.gds,$(TOP_SDC)))

# Hand-off views of the base's routed top
spares-views-top_KEY := $(call hash_text,$(LAYOUT_SETTINGS) $(spares-final-top_KEY))$(call hash_files,$(FLOW_FILES) $(TOP_SDC))
$(SPARES_TOP)/views.done.$(spares-views-top_KEY): | spares-final-top
	@rm -f $(SPARES_TOP)/views.done.*
	$(call views_recipe,$(SPARES_TOP),top_views,$(SPARES_TOP_ENV),the base's routed holm_twe)
	@touch $@
.PHONY: spares-views-top
spares-views-top: $(SPARES_TOP)/views.done.$(spares-views-top_KEY)

# Early sign-off of the base's placed lane
SPARES_LANE_CONFIG := signoff/twe_lane_spares.toml
SPARES_TOP_CONFIG := signoff/holm_twe_spares.toml
.PHONY: early-spares-lane
early-spares-lane: spares-place-lane eco-source
	signoff run $(SPARES_LANE_CONFIG) --early $(SPARES_LANE)/4_place.def -j $(THREADS) -D build=$(BUILD) \
	 --out $(BUILD)/signoff/twe_lane_spares.early

# The base keeps the top's abstract too: its LEF must be release 1.1's, byte for byte
.PHONY: spares-lef-top
spares-lef-top: spares-views-top eco-views
	@cmp $(ECO_LAYOUT)/views/holm_twe.lef $(SPARES_TOP)/views/holm_twe.lef \
	 && echo "spares: the base top's LEF equals release 1.1's" \
	 || { echo "spares: the base top's LEF differs from release 1.1's"; exit 1; }

# Everything that the base's sign-off reads
.PHONY: spares-build
spares-build: spares-lef-lane spares-views-lane spares-final-top spares-views-top spares-lef-top eco-source
	@sha256sum $(SPARES_LANE)/final.gds $(SPARES_TOP)/final.gds

# Release 1.3's layouts, by SHA-256 of their GDS, with every release before it
RELEASE_FAST_LANE_GDS := 79e35675aca967a850802e3ca6b7cb06e1ef4ab398cd17b7d3bcfaa5888afc1f
RELEASE_FAST_TOP_GDS := 5aa7d9864b18fc15630806f5e3ef28499a4cb01e85f2a97adfc116dfe553e96f
.PHONY: release-1.3-gds
release-1.3-gds: release-1.2-gds fast-build
	@echo "$(RELEASE_FAST_LANE_GDS)  $(FAST_LANE)/final.gds" > $(BUILD)/release-1.3.sha256
	@echo "$(RELEASE_FAST_TOP_GDS)  $(FAST_TOP)/final.gds" >> $(BUILD)/release-1.3.sha256
	@sha256sum $(FAST_LANE)/final.gds $(FAST_TOP)/final.gds >> $(BUILD)/release-rebuild.sha256
	@sha256sum -c $(BUILD)/release-1.3.sha256 || { echo "spares: the rebuilt layouts differ from release 1.3"; exit 1; }

# Floorplan and scan targets of the base's placed lane
.PHONY: spares-check-floorplan
spares-check-floorplan: spares-place-lane
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py --level twe_lane --def $(SPARES_LANE)/4_place.def

# Own checks on the base: the base's lane in the base's top, at the grade's period, and the spare plan
SPARES_CHECK_SETTINGS = LANE_LAYOUT=$(SPARES_LANE) LANE_SIGNOFF=$(BUILD)/signoff/twe_lane_spares TOP_LAYOUT=$(SPARES_TOP) \
  TOP_SIGNOFF=$(BUILD)/signoff/holm_twe_spares TOP_RTL_LISTS="-f $(ECO_SRC)/$(LANE_LIST) -f $(ECO_SRC)/$(TOP_LIST)" \
  FLAT_TOP_BUILD=$(SPARES) FLAT_LANE_BUILD=$(SPARES) FLAT_ENV=$(FAST_GRADE) CHECKS=$(SPARES)/checks \
  TOP_TARGETS="spares-final-top spares-views-top" TOP_BENCH_LIST=$(ECO_SRC)/tb/holm_twe_tb.f VECTORS=$(SPARES)/vectors \
  VECTOR_PERIOD_NS=0.909 LANE_TARGETS="spares-final-lane spares-views-lane" HANDOFF_PENDING=signoff/pending
.PHONY: own-checks-spares
own-checks-spares: spares-build
	$(MAKE) --no-print-directory spares-check-floorplan
	$(MAKE) --no-print-directory own-checks $(SPARES_CHECK_SETTINGS) OWN_CHECKS="$(OWN_CHECKS) check-spares check-spares-cases"

# Sign-off of the base: the lane first, since the top reads that run's report, then the own checks
.PHONY: signoff-spares release-spares handoff-spares
signoff-spares: spares-build
	signoff run $(SPARES_LANE_CONFIG) -j $(THREADS) -D build=$(BUILD) --record
	signoff run $(SPARES_TOP_CONFIG) -j $(THREADS) -D build=$(BUILD) --record
	$(MAKE) --no-print-directory own-checks-spares

# The release bars on both levels of the base; both run, and the target fails at the end if either failed
release-spares:
	@status=0; \
	signoff run $(SPARES_LANE_CONFIG) -j $(THREADS) -D build=$(BUILD) --release --out $(BUILD)/signoff/twe_lane_spares.release || status=1; \
	signoff run $(SPARES_TOP_CONFIG) -j $(THREADS) -D build=$(BUILD) --release --out $(BUILD)/signoff/holm_twe_spares.release || status=1; \
	if [ $$status -ne 0 ]; then echo "release: a level of the base failed its release run"; fi; \
	exit $$status

# Hand-off of release 1.4: both levels' views of the base, the vectors on its netlists at 909 ps, the IR maps
# of its sign-off runs, and the manifest
handoff-spares: spares-build
	$(MAKE) --no-print-directory handoff-views $(SPARES_CHECK_SETTINGS)

# Release 1.4's layouts, by SHA-256 of their GDS, with every release before it
RELEASE_SPARES_LANE_GDS := 6066914c2239b7bd943838221b79b6db3ea2a6adfe63a63a712b277c4f8661a1
RELEASE_SPARES_TOP_GDS := 638476c26da3c85ce4ef48dccd7781637646b10ec5a96bfafcf0953775405c72
.PHONY: release-1.4-gds
release-1.4-gds: release-1.3-gds spares-build
	@echo "$(RELEASE_SPARES_LANE_GDS)  $(SPARES_LANE)/final.gds" > $(BUILD)/release-1.4.sha256
	@echo "$(RELEASE_SPARES_TOP_GDS)  $(SPARES_TOP)/final.gds" >> $(BUILD)/release-1.4.sha256
	@sha256sum $(SPARES_LANE)/final.gds $(SPARES_TOP)/final.gds >> $(BUILD)/release-rebuild.sha256
	@sha256sum -c $(BUILD)/release-1.4.sha256 || { echo "spares: the rebuilt layouts differ from release 1.4"; exit 1; }
	@echo "spares: nine release layouts equal their checksums"
