# Release 1.2: the lane respun for power
#
# The respin starts from release 1.0's placed lane, which the release's stages rebuild, and runs stages of its
# own from the clock tree on, in $(BUILD)/power/twe_lane. Its scripts are in flow/power; the release's stages
# and their keys do not read them.

POWER_LANE := $(BUILD)/power/twe_lane
POWER_FLOW_FILES = $(wildcard flow/power/*.tcl) flow/settings.tcl flow/checks.tcl flow/libraries.tcl flow/lane_views.tcl \
                   scripts/gds_rewrite.py
POWER_LANE_ENV = LEVEL=twe_lane BUILD=$(POWER_LANE) SDC=$(LANE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
                 START_DB=$(BUILD)/twe_lane/4_place.odb START_CTS_DB=$(BUILD)/twe_lane/5_cts.odb \
                 START_ROUTE_DB=$(BUILD)/twe_lane/6_route.odb
POWER_CONFIG := signoff/twe_lane_power.toml
CELL_LEFS = $(foreach flavor,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

# Run one stage of the respin: folder, script, log name, environment
define power_stage_recipe
	@echo "layout: power $(3) of twe_lane in $(1)"
	@mkdir -p $(1)
	@env $(4) $(LAYPNR) -exit -threads $(THREADS) flow/power/$(2).tcl > $(1)/$(3).log 2>&1 \
	 || { tail -30 $(1)/$(3).log; echo "layout: power $(3) of twe_lane failed, see $(1)/$(3).log"; exit 1; }
	@grep -E '^(power|check|cts|route|finish|FAIL)[:]' $(1)/$(3).log | grep -v ' runs from scan_in' || true
endef

# Stage keys: release 1.0's routed lane, the respin's scripts and the constraints
# The respin is an ECO on release 1.0's routed lane (flow/power/eco.tcl); flow/power/cts.tcl and route.tcl
# build a lane of the respin's own from release 1.0's placement, and serve the trials of runs/lane_power.rst.
power-eco-lane_KEY := $(call hash_text,$(LAYOUT_SETTINGS) $(route-lane_KEY))$(call hash_files,$(POWER_FLOW_FILES) $(LANE_SDC))
power-final-lane_KEY := $(call hash_text,$(power-eco-lane_KEY))
power-views-lane_KEY := $(call hash_text,$(power-final-lane_KEY))

$(POWER_LANE)/eco.done.$(power-eco-lane_KEY): | route-lane
	@rm -f $(POWER_LANE)/*.done.*
	$(call power_stage_recipe,$(POWER_LANE),eco,eco,$(POWER_LANE_ENV))
	@touch $@
$(POWER_LANE)/finish.done.$(power-final-lane_KEY): $(POWER_LANE)/eco.done.$(power-eco-lane_KEY)
	$(call power_stage_recipe,$(POWER_LANE),finish,finish,$(POWER_LANE_ENV))
	@touch $@

# Views of the respun lane, one session a corner and one for the shift constraints, as release 1.0's
$(POWER_LANE)/views.done.$(power-views-lane_KEY): $(POWER_LANE)/finish.done.$(power-final-lane_KEY)
	$(call views_recipe,$(POWER_LANE),lane_views,$(POWER_LANE_ENV) NETLIST=$(LANE_SYNTH)/synth.v,the respun twe_lane)
	@touch $@

.PHONY: power-eco-lane power-final-lane power-views-lane
power-eco-lane: $(POWER_LANE)/eco.done.$(power-eco-lane_KEY)
power-final-lane: $(POWER_LANE)/finish.done.$(power-final-lane_KEY)
power-views-lane: $(POWER_LANE)/views.done.$(power-views-lane_KEY)

# The respun lane's LEF must be release 1.0's, byte for byte
.PHONY: power-lef-lane
power-lef-lane: power-views-lane views-lane
	$(call lef_compare,$(POWER_LANE),power,the respun lane's)

# Power breakdown of a lane layout from a sign-off run's power table: make power-breakdown LAYOUT=... RUN=...
.PHONY: power-breakdown
power-breakdown:
	$(PYTHON) scripts/lane_power.py --netlist $(LAYOUT)/final.v $(CELL_LEFS) --instances $(RUN)/power/instances.tsv \
	 --title "$(LAYOUT)" $(if $(CSV),--csv $(CSV))

# A trial of the respin in a folder of its own, with settings from the environment (POWER_<NAME>=value),
# judged by sign-off's power, slack and clock checks and the breakdown: make power-trial-NAME TRIAL='POWER_...=...'
# power-trial-NAME builds a lane of the respin's own from release 1.0's placement, power-eco-trial-NAME runs the
# ECO on release 1.0's routed lane.
power-trial-%: route-lane
	@rm -rf $(BUILD)/power/trials/$*
	$(call power_stage_recipe,$(BUILD)/power/trials/$*,cts,cts,$(subst $(POWER_LANE),$(BUILD)/power/trials/$*,$(POWER_LANE_ENV)) $(TRIAL))
	$(call power_stage_recipe,$(BUILD)/power/trials/$*,route,route,$(subst $(POWER_LANE),$(BUILD)/power/trials/$*,$(POWER_LANE_ENV)) $(TRIAL))
	$(call power_stage_recipe,$(BUILD)/power/trials/$*,finish,finish,$(subst $(POWER_LANE),$(BUILD)/power/trials/$*,$(POWER_LANE_ENV)) $(TRIAL))
	-signoff run $(POWER_CONFIG) --only power,slack,clocks,goals -j $(THREADS) -D build=$(BUILD) \
	 -D layout=$(BUILD)/power/trials/$* --out $(BUILD)/signoff/trial_$* | grep -E '^(PASS|FAIL|figures|        fail)'
	$(PYTHON) scripts/lane_power.py --netlist $(BUILD)/power/trials/$*/final.v $(CELL_LEFS) \
	 --instances $(BUILD)/signoff/trial_$*/power/instances.tsv --title "trial $*: $(TRIAL)"

power-eco-trial-%: route-lane
	@rm -rf $(BUILD)/power/trials/$*
	$(call power_stage_recipe,$(BUILD)/power/trials/$*,eco,eco,$(subst $(POWER_LANE),$(BUILD)/power/trials/$*,$(POWER_LANE_ENV)) $(TRIAL))
	$(call power_stage_recipe,$(BUILD)/power/trials/$*,finish,finish,$(subst $(POWER_LANE),$(BUILD)/power/trials/$*,$(POWER_LANE_ENV)) $(TRIAL))
	-signoff run $(POWER_CONFIG) --only power,slack,clocks,goals -j $(THREADS) -D build=$(BUILD) \
	 -D layout=$(BUILD)/power/trials/$* --out $(BUILD)/signoff/trial_$* | grep -E '^(PASS|FAIL|figures|        fail)'
	$(PYTHON) scripts/lane_power.py --netlist $(BUILD)/power/trials/$*/final.v $(CELL_LEFS) \
	 --instances $(BUILD)/signoff/trial_$*/power/instances.tsv --title "trial $*: $(TRIAL)"

# Release 1.2's top: release 1.1's routed top, copied as it stands and streamed again with the respun lane
POWER_TOP := $(BUILD)/power/holm_twe
POWER_TOP_CONFIG := signoff/holm_twe_power.toml
POWER_LANE_LEF := $(POWER_LANE)/views/twe_lane.lef
POWER_LANE_LIB := $(POWER_LANE)/views/twe_lane_SS.lib
POWER_TOP_ENV = LEVEL=holm_twe BUILD=$(POWER_TOP) SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) START_LAYOUT=$(ECO_LAYOUT) \
                LANE_LEF=$(POWER_LANE_LEF) LANE_LIB=$(POWER_LANE_LIB) LANE_GDS=$(POWER_LANE)/final.gds
power-top_KEY := $(call hash_text,$(LAYOUT_SETTINGS) $(eco-final_KEY) $(power-views-lane_KEY))$(call hash_files,flow/power/top_stream.tcl flow/checks.tcl scripts/gds_rewrite.py)
$(POWER_TOP)/finish.done.$(power-top_KEY): | eco-final power-lef-lane
	@rm -f $(POWER_TOP)/*.done.*
	$(call power_stage_recipe,$(POWER_TOP),top_stream,finish,$(POWER_TOP_ENV))
	@touch $@
.PHONY: power-top
power-top: $(POWER_TOP)/finish.done.$(power-top_KEY)

# Views of release 1.2's top, with the respun lane's views, one session a corner and one for shift
power-top-views_KEY := $(call hash_text,$(power-top_KEY))$(call hash_files,flow/top_views.tcl $(TOP_SDC))
$(POWER_TOP)/views.done.$(power-top-views_KEY): $(POWER_TOP)/finish.done.$(power-top_KEY)
	$(call views_recipe,$(POWER_TOP),top_views,$(POWER_TOP_ENV),release 1.2's holm_twe)
	@touch $@
.PHONY: power-top-views
power-top-views: $(POWER_TOP)/views.done.$(power-top-views_KEY)

# The respun lane's input hold and least clock-to-output arcs at SS and FF against release 1.0's, within 5 ps
# The top's tree was balanced against the released lane, so these arcs are the lane's contract with it.
.PHONY: power-compare-views power-cases
power-compare-views: power-views-lane views-lane
	@$(PYTHON) scripts/compare_views.py --bound 5 \
	 --corner SS=$(BUILD)/twe_lane/views/twe_lane_SS.lib:$(POWER_LANE)/views/twe_lane_SS.lib \
	 --corner FF=$(BUILD)/twe_lane/views/twe_lane_FF.lib:$(POWER_LANE)/views/twe_lane_FF.lib

# The respin's own scripts on their bad inputs
VIEW_CASES := tests/cases/views
POWER_CASES := tests/cases/power
BREAKDOWN_FAILURE := ^power breakdown: FAIL$(comma)
power-cases:
	@mkdir -p $(CHECKS)/cases
	$(call expect_failure,views_hold_later,$(PYTHON) scripts/compare_views.py --corner SS=$(VIEW_CASES)/released.lib:$(VIEW_CASES)/hold_later.lib,$(CHECKS)/cases/views_hold_later.log,$(SCRIPT_FAILURE))
	$(call expect_failure,views_output_earlier,$(PYTHON) scripts/compare_views.py --corner SS=$(VIEW_CASES)/released.lib:$(VIEW_CASES)/output_earlier.lib,$(CHECKS)/cases/views_output_earlier.log,$(SCRIPT_FAILURE))
	$(call expect_failure,views_missing_pin,$(PYTHON) scripts/compare_views.py --corner SS=$(VIEW_CASES)/released.lib:$(VIEW_CASES)/missing_pin.lib,$(CHECKS)/cases/views_missing_pin.log,$(SCRIPT_FAILURE))
	$(call expect_failure,power_breakdown_missing_cell,$(PYTHON) scripts/lane_power.py --netlist $(POWER_CASES)/netlist.v $(CELL_LEFS) --instances $(POWER_CASES)/missing_cell.tsv,$(CHECKS)/cases/power_missing_cell.log,$(BREAKDOWN_FAILURE))
	$(call expect_failure,power_breakdown_extra_cell,$(PYTHON) scripts/lane_power.py --netlist $(POWER_CASES)/netlist.v $(CELL_LEFS) --instances $(POWER_CASES)/extra_cell.tsv,$(CHECKS)/cases/power_extra_cell.log,$(BREAKDOWN_FAILURE))
	$(call expect_failure,power_breakdown_unreadable,$(PYTHON) scripts/lane_power.py --netlist $(POWER_CASES)/netlist.v $(CELL_LEFS) --instances $(POWER_CASES)/unreadable.tsv,$(CHECKS)/cases/power_unreadable.log,$(BREAKDOWN_FAILURE))
	@$(PYTHON) scripts/compare_views.py --corner SS=$(VIEW_CASES)/released.lib:$(VIEW_CASES)/finer_index.lib > $(CHECKS)/cases/views_finer_index.log \
	 && echo "cases: views_finer_index passes as it must" || { cat $(CHECKS)/cases/views_finer_index.log; exit 1; }
check-cases: power-cases

# Release 1.1's layout, by SHA-256 of its GDS, rebuilt by the ECO's stages on release 1.0's
RELEASE_ECO_GDS := d6586aca9e60abc94fd82369796e534c3c47e0b31805029e4b28ee1d3a266199
.PHONY: release-1.1-gds
release-1.1-gds: release-gds eco-final
	@echo "$(RELEASE_ECO_GDS)  $(ECO_LAYOUT)/final.gds" > $(BUILD)/release-1.1.sha256
	@sha256sum $(ECO_LAYOUT)/final.gds | tee -a $(BUILD)/release-rebuild.sha256
	@sha256sum -c $(BUILD)/release-1.1.sha256 || { echo "power: the rebuilt ECO layout differs from release 1.1"; exit 1; }

# Everything that release 1.2's sign-off reads
.PHONY: power-build
power-build: release-1.1-gds eco-views eco-source power-lef-lane power-compare-views power-top power-top-views
	@sha256sum $(POWER_LANE)/final.gds $(POWER_TOP)/final.gds

# Release 1.2's layouts, by SHA-256 of their GDS
RELEASE_POWER_LANE_GDS := 991f76a172a32d4159beb7e5f94fc5f0c19ec834d5b1702d2f3ce74e94542b91
RELEASE_POWER_TOP_GDS := 19938abf75a967c95588f45e75c00651c277c618057da832f7cc8c0f84f2b588
.PHONY: release-1.2-gds
release-1.2-gds: power-build
	@echo "$(RELEASE_POWER_LANE_GDS)  $(POWER_LANE)/final.gds" > $(BUILD)/release-1.2.sha256
	@echo "$(RELEASE_POWER_TOP_GDS)  $(POWER_TOP)/final.gds" >> $(BUILD)/release-1.2.sha256
	@sha256sum $(POWER_LANE)/final.gds $(POWER_TOP)/final.gds >> $(BUILD)/release-rebuild.sha256
	@sha256sum -c $(BUILD)/release-1.2.sha256 || { echo "power: the rebuilt layouts differ from release 1.2"; exit 1; }

# Own checks on release 1.2's layout: the respun lane in release 1.1's top
POWER_CHECK_SETTINGS = LANE_LAYOUT=$(POWER_LANE) LANE_SIGNOFF=$(BUILD)/signoff/twe_lane_power TOP_LAYOUT=$(POWER_TOP) \
  TOP_SIGNOFF=$(BUILD)/signoff/holm_twe_power TOP_SCAN_LOG=$(ECO_LAYOUT)/eco.log \
  TOP_RTL_LISTS="-f $(ECO_SRC)/$(LANE_LIST) -f $(ECO_SRC)/$(TOP_LIST)" FLAT_TOP_BUILD=$(BUILD)/power FLAT_LANE_BUILD=$(BUILD)/power \
  CHECKS=$(BUILD)/power/checks TOP_TARGETS="power-top power-top-views" TOP_BENCH_LIST=$(ECO_SRC)/tb/holm_twe_tb.f \
  VECTORS=$(BUILD)/power/vectors LANE_TARGETS="power-final-lane power-views-lane" \
  HANDOFF_PENDING=signoff/pending
.PHONY: own-checks-power handoff-1.2
own-checks-power: power-build
	$(MAKE) --no-print-directory power-top-frozen power-top-frozen-case power-compare-views
	$(MAKE) --no-print-directory own-checks $(POWER_CHECK_SETTINGS)

# Hand-off of release 1.2: the respun lane's views, the top's views with the respun lanes, the vectors on
# release 1.2's netlists and the IR maps of its sign-off runs, delivered open at the rows of signoff/pending
handoff-1.2: power-build
	$(MAKE) --no-print-directory handoff-views $(POWER_CHECK_SETTINGS)

# Stand-in for sign-off's frozen check of release 1.2's top (signoff/pending): the top's DEF, database and
# netlist are release 1.1's byte for byte, and release 1.1's GDS is its release's
.PHONY: power-top-frozen power-top-frozen-case
frozen_compare = ( for name in final.def final.odb final.v; do \
	   a=$$(sha256sum < $(1)/$$name | cut -c1-64); b=$$(sha256sum < $(2)/$$name | cut -c1-64); \
	   if [ "$$a" != "$$b" ]; then echo "frozen: FAIL$(comma) $(2)/$$name differs from release 1.1's $(1)/$$name"; exit 1; fi; \
	   echo "frozen: $$name is release 1.1's ($$a)"; \
	 done; echo "frozen: PASS$(comma) release 1.2's top is release 1.1's routed top" )
power-top-frozen: release-1.1-gds power-top
	@$(call frozen_compare,$(ECO_LAYOUT),$(POWER_TOP))
power-top-frozen-case: power-top
	@rm -rf $(CHECKS)/cases/frozen_moved && mkdir -p $(CHECKS)/cases/frozen_moved
	@cp $(POWER_TOP)/final.odb $(POWER_TOP)/final.v $(CHECKS)/cases/frozen_moved/
	@awk 'BEGIN {done = 0} !done && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ {sub(/\+ PLACED \( [0-9]+/, "+ PLACED ( 0"); done = 1} {print}' \
	 $(POWER_TOP)/final.def > $(CHECKS)/cases/frozen_moved/final.def
	$(call expect_failure,frozen_moved_cell,$(call frozen_compare,$(ECO_LAYOUT),$(CHECKS)/cases/frozen_moved),$(CHECKS)/cases/frozen_moved.log,^frozen: FAIL$(comma))

# The power-virus vectors on release 1.2's netlists, which make handoff also builds
.PHONY: power-vectors
power-vectors: power-build
	$(MAKE) --no-print-directory vectors $(POWER_CHECK_SETTINGS)

# IR maps of release 1.2's sign-off runs in doc/images, and the respun lane's routed picture
.PHONY: power-ir-maps power-pictures
power-ir-maps:
	$(MAKE) --no-print-directory ir-maps LANE_SIGNOFF=$(BUILD)/signoff/twe_lane_power LANE_LAYOUT=$(POWER_LANE) \
	 TOP_SIGNOFF=$(BUILD)/signoff/holm_twe_power TOP_LAYOUT=$(POWER_TOP)
power-pictures: power-final-lane
	convert $(POWER_LANE)/final.png -resize 500x doc/images/twe_lane_power_routed.png
