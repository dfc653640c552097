# Holm-TWE build

BUILD := build
THREADS := 4

LANE_LIST := rtl/lane.f
TOP_LIST := rtl/top.f
LANE_SDC := constraints/twe_lane.sdc
TOP_SDC := constraints/holm_twe.sdc

.DEFAULT_GOAL := all
.PHONY: all
all: place-lane place-top

include tools/tools.mk
include tools/checks.mk
include tools/power.mk
include tools/handoff.mk
include tools/eco.mk
include tools/respin.mk
include tools/fast.mk
include tools/spares.mk
include tools/spares_check.mk
include tools/axi_wvalid.mk

# Sign-off checks that need only the sources, coverage included since the RTL is frozen
.PHONY: function-lane function-top
function-lane:
	signoff run signoff/twe_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/twe_lane.function
function-top:
	signoff run signoff/holm_twe.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/holm_twe.function

# Early sign-off: the lane on its placed layout, the top on its synthesized netlist
.PHONY: early early-lane early-top
early: early-lane early-top
early-lane: place-lane
	signoff run signoff/twe_lane.toml --early $(BUILD)/twe_lane/4_place.def -j $(THREADS)
early-top: synth-top views-lane
	signoff run signoff/holm_twe.toml --early $(TOP_SYNTH)/synth.v -j $(THREADS)

# The respun lane's early checks on the ECO's routed layout, before fill, and its contract with the top
.PHONY: early-power-lane
early-power-lane: power-eco-lane
	signoff run $(POWER_CONFIG) --early $(POWER_LANE)/6_route.def -j $(THREADS) -D layout=$(POWER_LANE) \
	 --out $(BUILD)/signoff/twe_lane_power.early

# Floorplan and scan targets of the placed lane, and the check's own bad cases
.PHONY: check-floorplan
check-floorplan: place-lane
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py --level twe_lane --def $(BUILD)/twe_lane/4_place.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_floorplan.py --cases tests/cases/floorplan

# Every release rebuilt to its checksums, and release 1.5, the metal-only ECO on the spare-cell base, built and
# signed off, the lane first
# Releases 1.0, 1.2 and 1.3 are rebuilt and compared with their GDS checksums, and release 1.1's ECO with its own
# (make release-1.3-gds). The base's layouts are compared with theirs (make release-1.4-gds) before the ECO reads
# them. The base's lane is signed off first, since the top reads that run's report, then the ECO's top, then the
# own checks on both. A release run compares its figures with runs/signoff.csv, which --record writes, so it
# follows this target on the same build.
.PHONY: signoff release handoff
signoff: release-1.4-gds
	$(MAKE) --no-print-directory signoff-axi
# The release bars allow nothing open, so a level that fails them does not stop the other's run
release: release-axi
handoff: handoff-axi

# Release 1.4's sign-off, release bars and hand-off: the spare-cell base
.PHONY: signoff-1.4 release-1.4 handoff-1.4
signoff-1.4: release-1.4-gds
	$(MAKE) --no-print-directory signoff-spares
release-1.4: release-spares
handoff-1.4: handoff-spares

# Release 1.3's sign-off, release bars and hand-off: the 1.1 GHz grade
.PHONY: signoff-1.3 release-1.3 handoff-1.3
signoff-1.3: release-1.2-gds
	$(MAKE) --no-print-directory signoff-fast
release-1.3: release-fast
handoff-1.3: handoff-fast

# Release 1.2's sign-off, release bars and own checks: the respun lane in release 1.1's routed top
.PHONY: signoff-1.2 release-1.2
signoff-1.2: power-build
	signoff run $(POWER_CONFIG) -j $(THREADS) -D build=$(BUILD) -D layout=$(POWER_LANE) --record
	signoff run $(POWER_TOP_CONFIG) -j $(THREADS) -D build=$(BUILD) --record
	$(MAKE) --no-print-directory own-checks-power
release-1.2:
	@status=0; \
	signoff run $(POWER_CONFIG) -j $(THREADS) -D build=$(BUILD) -D layout=$(POWER_LANE) --release --out $(BUILD)/signoff/twe_lane_power.release || status=1; \
	signoff run $(POWER_TOP_CONFIG) -j $(THREADS) -D build=$(BUILD) --release --out $(BUILD)/signoff/holm_twe_power.release || status=1; \
	if [ $$status -ne 0 ]; then echo "release: a level failed its release run"; fi; \
	exit $$status

# Release 1.1's sign-off: the lane of release 1.0 and the ECO's top
.PHONY: signoff-1.1 release-1.1
signoff-1.1: release-gds views-lane eco-final eco-views eco-source
	signoff run signoff/twe_lane.toml -j $(THREADS) -D build=$(BUILD)
	signoff run $(ECO_CONFIG) -j $(THREADS) -D build=$(BUILD) -D lane=$(BUILD)
	$(MAKE) --no-print-directory own-checks-eco
release-1.1:
	signoff run signoff/twe_lane.toml -j $(THREADS) -D build=$(BUILD) --release --out $(BUILD)/signoff/twe_lane.release
	signoff run $(ECO_CONFIG) -j $(THREADS) -D build=$(BUILD) -D lane=$(BUILD) --release --out $(BUILD)/signoff/holm_twe_drain_order.release

# Release 1.0's top sign-off and own checks, which stand for the frozen layout
.PHONY: signoff-1.0 handoff-1.0
signoff-1.0: final-lane views-lane final-top views-top
	signoff run signoff/holm_twe.toml -j $(THREADS) -D build=$(BUILD) -D lane=$(BUILD)
	$(MAKE) --no-print-directory own-checks
handoff-1.0:
	$(MAKE) --no-print-directory handoff-views

# Continuous integration: every step runs, and the summary counts them
# The top's function is checked on the copy with every patch, which also shows that they apply, and the newest
# testbench must fail on the base's RTL. The frozen top's RTL is locked and its testbench is kept as released,
# so their function checks stand from release 1.0.
CI_STEPS := tool-versions function-lane function-axi axi-bench axi-bench-base place-lane equivalence-lane early-lane early-top check-floorplan \
            early-spares-lane \
            early-power-lane power-cases
.PHONY: ci
ci:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/ci.results
	@for step in $(CI_STEPS); do \
	   echo "ci: $$step"; \
	   start=$$(date +%s); \
	   if $(MAKE) --no-print-directory $$step; then result=passed; else result=failed; fi; \
	   echo "ci: $$step $$result after $$(( $$(date +%s) - start )) s"; \
	   echo "$$result $$step" >> $(BUILD)/ci.results; \
	 done
	@passed=$$(grep -c '^passed' $(BUILD)/ci.results); failed=$$(grep -c '^failed' $(BUILD)/ci.results); \
	 grep '^failed' $(BUILD)/ci.results | sed 's/^/ci: /'; \
	 echo "$$passed passed, $$failed failed"; \
	 test $$failed -eq 0

.PHONY: clean
clean:
	rm -rf $(BUILD)/twe_lane $(BUILD)/holm_twe $(BUILD)/twe_lane_depth* $(BUILD)/bench $(BUILD)/signoff $(BUILD)/ci.results

# Layout pictures for the documents, from the placed levels
.PHONY: pictures
pictures: place-lane place-top
	@mkdir -p doc/images
	convert $(BUILD)/twe_lane/4_place.png -resize 600x doc/images/twe_lane_placed.png
	convert $(BUILD)/holm_twe/4_place.png -resize 1600x doc/images/holm_twe_placed.png

.PHONY: pictures-routed
pictures-routed: final-lane final-top
	convert $(BUILD)/twe_lane/final.png -resize 500x doc/images/twe_lane_routed.png
	convert $(BUILD)/holm_twe/final.png -resize 1600x doc/images/holm_twe_routed.png
	convert $(BUILD)/holm_twe/final.png -resize 800x doc/images/holm_twe_routed_small.png

# Routed pictures of release 1.1's top, and a map of the cells that the ECO kept, removed and added round the arbiter
.PHONY: pictures-eco
pictures-eco: final-lane eco-final
	convert $(ECO_LAYOUT)/final.png -resize 1600x doc/images/holm_twe_routed.png
	convert $(ECO_LAYOUT)/final.png -resize 800x doc/images/holm_twe_routed_small.png
	$(PYTHON) $(ECO_DIR)/eco_map.py --start $(BUILD)/holm_twe/final.def --final $(ECO_LAYOUT)/final.def \
	 $(foreach flavor,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	 --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef --lef $(LANE_LEF) --window 300,0,410,45 --out doc/images/holm_twe_eco_cells.png

# IR drop maps of both levels at the power virus load, from the sign-off runs of make signoff
# The lane's map has a scale of its own, since at the top's scale it is one flat color.
IR_MAPS ?= doc/images
.PHONY: ir-maps
ir-maps:
	@mkdir -p $(IR_MAPS)
	$(PYTHON) scripts/ir_map.py --level twe_lane --run $(LANE_SIGNOFF) --def $(LANE_LAYOUT)/final.def \
	 --width 500 --scale-max 0.2 --out $(IR_MAPS)/twe_lane_ir.png
	$(PYTHON) scripts/ir_map.py --level holm_twe --run $(TOP_SIGNOFF) --def $(TOP_LAYOUT)/final.def \
	 --lef $(LANE_LAYOUT)/views/twe_lane.lef --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	 --width 1600 --scale-max 3 --out $(IR_MAPS)/holm_twe_ir.png

# Cell counts of both levels, synthesized, placed and routed, and of the whole strip
.PHONY: cell-counts
cell-counts: final-lane final-top
	$(PYTHON) scripts/cell_counts.py --lane $(LANE_SYNTH)/synth.v $(BUILD)/twe_lane/4_place.def $(BUILD)/twe_lane/final.def \
	 --top $(TOP_SYNTH)/synth.v $(BUILD)/holm_twe/4_place.def $(BUILD)/holm_twe/final.def

# Routed pictures and IR maps of release 1.3, the 1.1 GHz grade, from its layouts and sign-off runs
.PHONY: fast-pictures fast-ir-maps
fast-pictures: fast-final-lane fast-final-top
	convert $(FAST_TOP)/final.png -resize 1600x doc/images/holm_twe_fast_routed.png
	convert $(FAST_TOP)/final.png -resize 800x doc/images/holm_twe_fast_routed_small.png
	convert $(FAST_LANE)/final.png -resize 500x doc/images/twe_lane_fast_routed.png
fast-ir-maps:
	$(MAKE) --no-print-directory ir-maps IR_MAPS=$(FAST)/maps LANE_SIGNOFF=$(BUILD)/signoff/twe_lane_fast LANE_LAYOUT=$(FAST_LANE) \
	 TOP_SIGNOFF=$(BUILD)/signoff/holm_twe_fast TOP_LAYOUT=$(FAST_TOP)
	cp $(FAST)/maps/twe_lane_ir.png doc/images/twe_lane_fast_ir.png
	cp $(FAST)/maps/holm_twe_ir.png doc/images/holm_twe_fast_ir.png

# Routed pictures of release 1.4, the spare-cell base, and maps of its spare groups
.PHONY: spares-pictures
spares-pictures: spares-final-lane spares-final-top spares-views-lane
	convert $(SPARES_TOP)/final.png -resize 1600x doc/images/holm_twe_spares_routed.png
	convert $(SPARES_TOP)/final.png -resize 800x doc/images/holm_twe_spares_routed_small.png
	convert $(SPARES_LANE)/final.png -resize 500x doc/images/twe_lane_spares_routed.png
	$(PYTHON) scripts/spare_map.py --def $(SPARES_LANE)/final.def \
	 --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --width 500 --out doc/images/twe_lane_spares_map.png
	$(PYTHON) scripts/spare_map.py --def $(SPARES_TOP)/final.def --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	 --lef $(SPARES_LANE_LEF) --width 1600 --out doc/images/holm_twe_spares_map.png

# Routed picture of release 1.5's top, and IR maps from its sign-off runs
.PHONY: axi-pictures axi-ir-maps
axi-pictures: axi-final
	convert $(AXI_LAYOUT)/final.png -resize 1600x doc/images/holm_twe_axi_wvalid_routed.png
	convert $(AXI_LAYOUT)/final.png -resize 800x doc/images/holm_twe_axi_wvalid_routed_small.png
axi-ir-maps:
	$(MAKE) --no-print-directory ir-maps IR_MAPS=$(AXI_BUILD)/maps LANE_SIGNOFF=$(BUILD)/signoff/twe_lane_spares \
	 LANE_LAYOUT=$(SPARES_LANE) TOP_SIGNOFF=$(BUILD)/signoff/holm_twe_$(AXI_NAME) TOP_LAYOUT=$(AXI_LAYOUT)
	cp $(AXI_BUILD)/maps/holm_twe_ir.png doc/images/holm_twe_axi_wvalid_ir.png

# IR maps of release 1.4 from its sign-off runs
.PHONY: spares-ir-maps
spares-ir-maps:
	$(MAKE) --no-print-directory ir-maps IR_MAPS=$(SPARES)/maps LANE_SIGNOFF=$(BUILD)/signoff/twe_lane_spares \
	 LANE_LAYOUT=$(SPARES_LANE) TOP_SIGNOFF=$(BUILD)/signoff/holm_twe_spares TOP_LAYOUT=$(SPARES_TOP)
	cp $(SPARES)/maps/twe_lane_ir.png doc/images/twe_lane_spares_ir.png
	cp $(SPARES)/maps/holm_twe_ir.png doc/images/holm_twe_spares_ir.png
