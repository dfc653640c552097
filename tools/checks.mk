# Own check rules

YOSYS ?= yosys
CHECKS ?= $(BUILD)/checks
CHECK_CASES := tests/cases/checks
LANE_LAYOUT ?= $(BUILD)/twe_lane
LANE_SIGNOFF ?= $(BUILD)/signoff/twe_lane
# The top's layout, sign-off run and RTL lists, which the ECO's checks name instead
TOP_LAYOUT ?= $(BUILD)/holm_twe
TOP_SIGNOFF ?= $(BUILD)/signoff/holm_twe
TOP_RTL_LISTS ?= -f $(LANE_LIST) -f $(TOP_LIST)
TOP_LAYOUT_DEF = $(firstword $(wildcard $(TOP_LAYOUT)/final.def) $(TOP_LAYOUT)/4_place.def)
SLVT_LIMIT := 35
SIM_OPTIONS = --seed 1 --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS)

# Run a check that must fail on a bad input: name, command, log, verdict line
# The check must print its own verdict line, so a case that cannot run or compile does not count as caught.
define expect_failure
	@mkdir -p $(dir $(3))
	@if $(2) > $(3) 2>&1; then cat $(3); echo "cases: $(1) passed, but it must fail"; exit 1; fi; \
	 grep -q -E '$(4)' $(3) || { tail -20 $(3); echo "cases: $(1) stopped without a verdict, see $(3)"; exit 1; }; \
	 echo "cases: $(1) fails as it must ($$(grep -E '$(4)' $(3) | tail -1))"
endef
SCRIPT_FAILURE = ^[a-z]+: FAIL,
BENCH_FAILURE = ^BENCH FAIL$$

# SLVT share
.PHONY: check-slvt check-slvt-cases
check-slvt:
	@echo "check: SLVT share of the routed lane"
	@$(PYTHON) scripts/slvt_share.py --design $(LANE_LAYOUT)/final.def --limit $(SLVT_LIMIT)
	@echo "check: SLVT share of the top with eight lanes, from $(TOP_LAYOUT_DEF)"
	@$(PYTHON) scripts/slvt_share.py --design $(TOP_LAYOUT_DEF) --block twe_lane=$(LANE_LAYOUT)/final.def --limit $(SLVT_LIMIT)

check-slvt-cases:
	$(call expect_failure,slvt_over_limit,$(PYTHON) scripts/slvt_share.py --design $(CHECK_CASES)/slvt_over_limit.def,$(CHECKS)/cases/slvt_over_limit.log,$(SCRIPT_FAILURE))
	$(call expect_failure,slvt_top_over_limit,$(PYTHON) scripts/slvt_share.py --design $(CHECK_CASES)/slvt_top.def --block twe_lane=$(CHECK_CASES)/slvt_over_limit.def,$(CHECKS)/cases/slvt_top_over_limit.log,$(SCRIPT_FAILURE))
	$(call expect_failure,slvt_unknown_flavour,$(PYTHON) scripts/slvt_share.py --design $(CHECK_CASES)/slvt_unknown_flavour.def,$(CHECKS)/cases/slvt_unknown_flavour.log,$(SCRIPT_FAILURE))
	$(call expect_failure,slvt_count_short,$(PYTHON) scripts/slvt_share.py --design $(CHECK_CASES)/slvt_count_short.def,$(CHECKS)/cases/slvt_count_short.log,$(SCRIPT_FAILURE))

# IR drop of both levels at 1.25 times the power virus's power
.PHONY: check-ir check-ir-cases
check-ir:
	@echo "check: static IR drop of the lane and the top"
	@$(PYTHON) scripts/ir_total.py --level twe_lane=$(LANE_SIGNOFF)/report.json \
	 --level holm_twe=$(TOP_SIGNOFF)/report.json --scale 1.25 --limit 3

check-ir-cases:
	@for case in over_limit missing_rail unreadable_item not_run; do \
	   $(MAKE) --no-print-directory ir-case-$$case || exit 1; \
	 done
ir-case-%: $(CHECK_CASES)/ir_top_%.json
	$(call expect_failure,ir_top_$*,$(PYTHON) scripts/ir_total.py --level twe_lane=$(CHECK_CASES)/ir_lane.json --level holm_twe=$(CHECK_CASES)/ir_top_$*.json,$(CHECKS)/cases/ir_top_$*.log,$(SCRIPT_FAILURE))

# Cell models from the kit's Liberty, with the clock gate's model from the benches
# The Liberty reader leaves out the clock gates, which carry a state table and no function.
CELL_MODELS := $(CHECKS)/cells/cells.v
CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(call VT_LIBS,$(vt)))
$(CELL_MODELS): $(CELL_LIBS)
	@echo "check: cell models from $(words $(CELL_LIBS)) Liberty files"
	@mkdir -p $(dir $@)
	@$(YOSYS) -q -l $(dir $@)models.log -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.part" \
	 || { tail -20 $(dir $@)models.log; exit 1; }
	@mv $@.part $@
	@echo "check: $$(grep -c '^module' $@) cell models in $@"
GATE_MODELS = $(CELL_MODELS) tb/models/asap7_icg.v

# Routed lane netlist for simulation, with the chain lengths from the finishing stage's log
LANE_GATES := $(CHECKS)/lane_gates
$(LANE_GATES)/netlist.v: $(LANE_LAYOUT)/final.v $(LANE_LAYOUT)/finish.log scripts/scan_netlist.py
	@$(PYTHON) scripts/scan_netlist.py --netlist $(LANE_LAYOUT)/final.v --log $(LANE_LAYOUT)/finish.log --out $(LANE_GATES)

# Top netlist for simulation, from its latest layout, with its own chains from the placement log
# The top is not routed yet, so its placed database stands in, with the routed lane in each lane instance.
TOP_GATES := $(CHECKS)/top_gates
TOP_SCAN_DB = $(firstword $(wildcard $(TOP_LAYOUT)/final.odb) $(TOP_LAYOUT)/4_place.odb)
TOP_SCAN_LOG ?= $(TOP_LAYOUT)/place.log
$(TOP_GATES)/layout.v: $(TOP_SCAN_DB)
	@echo "check: netlist of $(TOP_SCAN_DB)"
	@mkdir -p $(TOP_GATES)
	@DB=$(TOP_SCAN_DB) NETLIST_OUT=$@ $(LAYPNR) -exit tools/netlist.tcl > $(TOP_GATES)/netlist.log 2>&1 \
	 || { tail -20 $(TOP_GATES)/netlist.log; exit 1; }
TOP_CHAIN_OPTIONS = --log $(TOP_SCAN_LOG) --chains 48 --lane-log $(LANE_LAYOUT)/finish.log --lanes 8
$(TOP_GATES)/netlist.v: $(TOP_GATES)/layout.v $(TOP_SCAN_LOG) $(LANE_LAYOUT)/finish.log scripts/scan_netlist.py
	@$(PYTHON) scripts/scan_netlist.py --netlist $(TOP_GATES)/layout.v $(TOP_CHAIN_OPTIONS) --out $(TOP_GATES)

# Scan shift through every chain: bench, netlists, folder of chains.f
define scan_shift
	@echo "check: scan shift, $(1) on $(2)"
	@$(POPPY) sim $(GATE_MODELS) $(2) tests/scan/$(1).sv -f $(3)/chains.f \
	 --top $(1) -nospecify $(SIM_OPTIONS) < /dev/null > $(3)/scan.log 2>&1; \
	 status=$$?; \
	 grep -E '^(scan:|BENCH)' $(3)/scan.log; \
	 if [ $$status -ne 0 ] || ! grep -q 'BENCH PASS' $(3)/scan.log; then \
	   tail -5 $(3)/scan.log; echo "check: scan shift failed, see $(3)/scan.log"; exit 1; \
	 fi
endef
TOP_SCAN_FILES = tb/models/fakeram_256x128.v $(LANE_GATES)/netlist.v

.PHONY: check-scan-lane check-scan-top check-scan-cases
check-scan-lane: $(CELL_MODELS) $(LANE_GATES)/netlist.v
	$(call scan_shift,twe_lane_scan_tb,$(LANE_GATES)/netlist.v,$(LANE_GATES))

check-scan-top: $(CELL_MODELS) $(LANE_GATES)/netlist.v $(TOP_GATES)/netlist.v
	$(call scan_shift,holm_twe_scan_tb,$(TOP_SCAN_FILES) $(TOP_GATES)/netlist.v,$(TOP_GATES))

# Each fault file changes a copy of a level's netlist
check-scan-cases: $(CELL_MODELS) $(LANE_GATES)/netlist.v $(TOP_GATES)/layout.v
	@for fault in $(basename $(notdir $(wildcard $(CHECK_CASES)/scan_*.fault))); do \
	   $(MAKE) --no-print-directory scan-case-$${fault#scan_} || exit 1; \
	 done
scan-case-lane_%: $(CHECK_CASES)/scan_lane_%.fault
	@$(PYTHON) scripts/scan_netlist.py --netlist $(LANE_LAYOUT)/final.v --log $(LANE_LAYOUT)/finish.log \
	 --fault $< --out $(CHECKS)/cases/scan_lane_$*
	$(call expect_failure,scan_lane_$*,$(MAKE) --no-print-directory scan-shift-lane-$*,$(CHECKS)/cases/scan_lane_$*.log,$(BENCH_FAILURE))
scan-shift-lane-%:
	$(call scan_shift,twe_lane_scan_tb,$(CHECKS)/cases/scan_lane_$*/netlist.v,$(CHECKS)/cases/scan_lane_$*)
scan-case-top_%: $(CHECK_CASES)/scan_top_%.fault
	@$(PYTHON) scripts/scan_netlist.py --netlist $(TOP_GATES)/layout.v $(TOP_CHAIN_OPTIONS) --fault $< --out $(CHECKS)/cases/scan_top_$*
	$(call expect_failure,scan_top_$*,$(MAKE) --no-print-directory scan-shift-top-$*,$(CHECKS)/cases/scan_top_$*.log,$(BENCH_FAILURE))
scan-shift-top-%:
	$(call scan_shift,holm_twe_scan_tb,$(TOP_SCAN_FILES) $(CHECKS)/cases/scan_top_$*/netlist.v,$(CHECKS)/cases/scan_top_$*)

# Control outputs after reset in four states: bench, files, what runs, log
define xprop_run
	@echo "check: control outputs after reset, $(1) on $(3)"
	@$(POPPY) sim $(2) tests/xprop/$(1).sv --top $(1) $(SIM_OPTIONS) < /dev/null > $(4) 2>&1; \
	 status=$$?; \
	 grep -E '^(xprop:|BENCH)' $(4); \
	 if [ $$status -ne 0 ] || ! grep -q 'BENCH PASS' $(4); then \
	   tail -5 $(4); echo "check: xprop failed, see $(4)"; exit 1; \
	 fi
endef

LANE_RTL = -f $(LANE_LIST) tb/models/asap7_icg.v
TOP_RTL = $(TOP_RTL_LISTS) tb/models/asap7_icg.v tb/models/fakeram_256x128.v

.PHONY: check-xprop check-xprop-cases
check-xprop: $(CELL_MODELS) $(LANE_GATES)/netlist.v $(TOP_GATES)/netlist.v
	@mkdir -p $(CHECKS)/xprop
	$(call xprop_run,twe_lane_xprop_tb,$(LANE_RTL),the lane RTL,$(CHECKS)/xprop/lane_rtl.log)
	$(call xprop_run,holm_twe_xprop_tb,$(TOP_RTL),the top RTL,$(CHECKS)/xprop/top_rtl.log)
	$(call xprop_run,twe_lane_xprop_tb,$(GATE_MODELS) $(LANE_GATES)/netlist.v -nospecify,the routed lane netlist,$(CHECKS)/xprop/lane_gates.log)
	$(call xprop_run,holm_twe_xprop_tb,$(GATE_MODELS) $(TOP_SCAN_FILES) $(TOP_GATES)/netlist.v -nospecify,the top netlist with routed lanes,$(CHECKS)/xprop/top_gates.log)

# The bad case is a patch to one RTL file, applied to a copy that replaces it in the file lists
XPROP_CASE := $(CHECKS)/cases/xprop_lane_reservation_unreset
check-xprop-cases:
	@rm -rf $(XPROP_CASE) && mkdir -p $(XPROP_CASE)
	@patch -s -o - rtl/lane/twe_lane_reservation.v < $(CHECK_CASES)/xprop_lane_reservation_unreset.patch > $(XPROP_CASE)/twe_lane_reservation.v \
	 || { echo "cases: the patch no longer applies to rtl/lane/twe_lane_reservation.v"; exit 1; }
	@sed 's@^rtl/lane/twe_lane_reservation.v$$@$(XPROP_CASE)/twe_lane_reservation.v@' $(LANE_LIST) > $(XPROP_CASE)/lane.f
	@grep -q '^$(XPROP_CASE)' $(XPROP_CASE)/lane.f || { echo "cases: $(LANE_LIST) no longer lists rtl/lane/twe_lane_reservation.v"; exit 1; }
	$(call expect_failure,xprop_lane_reservation_unreset on the lane,$(MAKE) --no-print-directory xprop-case-lane,$(XPROP_CASE)/lane.log,$(BENCH_FAILURE))
	$(call expect_failure,xprop_lane_reservation_unreset on the top,$(MAKE) --no-print-directory xprop-case-top,$(XPROP_CASE)/top.log,$(BENCH_FAILURE))
.PHONY: xprop-case-lane xprop-case-top
xprop-case-lane:
	$(call xprop_run,twe_lane_xprop_tb,-f $(XPROP_CASE)/lane.f tb/models/asap7_icg.v,the lane RTL with the bad patch,$(XPROP_CASE)/lane_sim.log)
xprop-case-top:
	$(call xprop_run,holm_twe_xprop_tb,-f $(XPROP_CASE)/lane.f -f $(TOP_LIST) tb/models/asap7_icg.v tb/models/fakeram_256x128.v,the top RTL with the bad patch,$(XPROP_CASE)/top_sim.log)

# Lane latency from the bench runs that print it
LATENCY_RUNS := latency full_store
.PHONY: check-latency check-latency-cases
check-latency:
	@mkdir -p $(CHECKS)/latency
	@for run in $(LATENCY_RUNS); do \
	   echo "check: lane bench run +test=$$run"; \
	   $(POPPY) sim $(BENCH_LISTS) -f tb/twe_lane_tb.f --top twe_lane_tb --threads $(THREADS) --build-threads $(THREADS) --seed 1 \
	    +test=$$run +period_ns=1 < /dev/null > $(CHECKS)/latency/$$run.log 2>&1 \
	   || { tail -5 $(CHECKS)/latency/$$run.log; echo "check: lane bench run +test=$$run failed"; exit 1; }; \
	 done
	@$(PYTHON) scripts/check_latency.py $(foreach run,$(LATENCY_RUNS),$(CHECKS)/latency/$(run).log) --limit 7

check-latency-cases:
	@for case in over_limit no_figure bench_failed unreadable_figure; do \
	   $(MAKE) --no-print-directory latency-case-$$case || exit 1; \
	 done
latency-case-%: $(CHECK_CASES)/latency_%.log
	$(call expect_failure,latency_$*,$(PYTHON) scripts/check_latency.py $(CHECK_CASES)/latency_$*.log,$(CHECKS)/cases/latency_$*.log,$(SCRIPT_FAILURE))

# Every check on its bad inputs
.PHONY: check-cases
check-cases: check-slvt-cases check-ir-cases check-scan-cases check-xprop-cases check-latency-cases

# All own checks, each run to its end, and the summary counts them
OWN_CHECKS := check-slvt check-ir check-scan-lane check-scan-top check-xprop check-latency check-cases
.PHONY: own-checks
own-checks:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/results
	@for check in $(OWN_CHECKS); do \
	   echo "own-checks: $$check"; \
	   start=$$(date +%s); \
	   if $(MAKE) --no-print-directory $$check; then result=passed; else result=failed; fi; \
	   echo "own-checks: $$check $$result after $$(( $$(date +%s) - start )) s"; \
	   echo "$$result $$check" >> $(CHECKS)/results; \
	 done
	@passed=$$(grep -c '^passed' $(CHECKS)/results); failed=$$(grep -c '^failed' $(CHECKS)/results); \
	 grep '^failed' $(CHECKS)/results | sed 's/^/own-checks: /'; \
	 echo "$$passed passed, $$failed failed"; \
	 test $$failed -eq 0

# Flat timing of the top with each lane's routed netlist and parasitics under its instance
# Each session loads one corner, because latencies of several corners in one session mix and can hide a hold miss.
FLAT_TOP_BUILD ?= $(BUILD)
FLAT_LANE_BUILD ?= $(BUILD)
FLAT := $(CHECKS)/flat
FLAT_CASES := $(CHECKS)/cases/flat

# One flat session: mode, corner, constraints, report folder, lane build, other settings
# FLAT_ENV gives the grade to the constraints.
FLAT_ENV ?=
flat_command = env SIGNOFF_MODE=$(1) CORNER=$(2) SDC=$(3) REPORT_DIR=$(4) TOP_BUILD=$(FLAT_TOP_BUILD) LANE_BUILD=$(5) \
  PLATFORM_DIR=$(PLATFORM_DIR) $(FLAT_ENV) $(6) $(LAYPNR) -exit -threads $(THREADS) scripts/flat_timing.tcl

.PHONY: check-flat check-flat-cases
check-flat:
	@mkdir -p $(FLAT)
	@failed=0; \
	 for mode in func shift; do \
	   for corner in slow fast; do \
	     echo "check: flat timing, $$mode mode at the $$corner corner"; \
	     log=$(FLAT)/$${mode}_$$corner.log; \
	     start=$$(date +%s); \
	     $(call flat_command,$$mode,$$corner,$(TOP_SDC),$(FLAT),$(FLAT_LANE_BUILD)) < /dev/null > $$log 2>&1; \
	     status=$$?; \
	     grep '^flat:' $$log; \
	     echo "check: flat session took $$(( $$(date +%s) - start )) s, see $$log"; \
	     if [ $$status -ne 0 ] || ! grep -q '^flat: PASS,' $$log; then \
	       tail -5 $$log; echo "check: flat timing failed in $$mode mode at the $$corner corner"; failed=1; \
	     fi; \
	   done; \
	 done; \
	 test $$failed -eq 0

# Bad inputs: more clock uncertainty, lane 7's parasitics left out or read under lane 6, an instance that does not exist,
# and a lane views folder without its parasitics
FLAT_INSTANCES = LANE_SPEF_INSTANCES="$$(cat $(CHECK_CASES)/flat_$(1).instances)"
check-flat-cases:
	@rm -rf $(FLAT_CASES) && mkdir -p $(FLAT_CASES)/no_spef/twe_lane/views
	@ln -s $(abspath $(FLAT_LANE_BUILD))/twe_lane/views/twe_lane.v $(FLAT_CASES)/no_spef/twe_lane/views/twe_lane.v
	$(call expect_failure,flat_setup_uncertainty,$(call flat_command,func,slow,$(CHECK_CASES)/flat_setup_uncertainty.sdc,$(FLAT_CASES)/setup_uncertainty,$(FLAT_LANE_BUILD)),$(FLAT_CASES)/setup_uncertainty.log,^flat: FAIL$(comma) setup slack -)
	$(call expect_failure,flat_hold_uncertainty,$(call flat_command,func,fast,$(CHECK_CASES)/flat_hold_uncertainty.sdc,$(FLAT_CASES)/hold_uncertainty,$(FLAT_LANE_BUILD)),$(FLAT_CASES)/hold_uncertainty.log,^flat: FAIL$(comma) hold slack -)
	$(call expect_failure,flat_lane7_left_out,$(call flat_command,func,slow,$(TOP_SDC),$(FLAT_CASES)/lane7_left_out,$(FLAT_LANE_BUILD),$(call FLAT_INSTANCES,lane7_left_out)),$(FLAT_CASES)/lane7_left_out.log,^flat: FAIL$(comma) driven nets without parasitics: .*u_lane7)
	$(call expect_failure,flat_lane7_under_lane6,$(call flat_command,func,slow,$(TOP_SDC),$(FLAT_CASES)/lane7_under_lane6,$(FLAT_LANE_BUILD),$(call FLAT_INSTANCES,lane7_under_lane6)),$(FLAT_CASES)/lane7_under_lane6.log,^flat: FAIL$(comma) driven nets without parasitics: .*u_lane7)
	$(call expect_failure,flat_unknown_lane,$(call flat_command,func,slow,$(TOP_SDC),$(FLAT_CASES)/unknown_lane,$(FLAT_LANE_BUILD),$(call FLAT_INSTANCES,unknown_lane)),$(FLAT_CASES)/unknown_lane.log,^flat: FAIL$(comma) the lane parasitics could not be read under u_lane8)
	$(call expect_failure,flat_lane_without_spef,$(call flat_command,func,slow,$(TOP_SDC),$(FLAT_CASES)/no_spef,$(FLAT_CASES)/no_spef),$(FLAT_CASES)/no_spef.log,^flat: FAIL$(comma) missing input .*twe_lane\.spef)

OWN_CHECKS += check-flat
check-cases: check-flat-cases

# IR map pictures on bad inputs: an empty rail and an unreadable voltage
MAP_FAILURE := ^ir_map: FAIL,
.PHONY: check-ir-map-cases
check-ir-map-cases:
	$(call expect_failure,ir_map_empty_rail,$(PYTHON) scripts/ir_map.py --level twe_lane --run $(CHECK_CASES)/ir_map_empty_rail \
	 --def $(CHECK_CASES)/ir_map_lane.def --width 500 --out $(CHECKS)/cases/ir_map_empty_rail.png,$(CHECKS)/cases/ir_map_empty_rail.log,$(MAP_FAILURE))
	$(call expect_failure,ir_map_unreadable_voltage,$(PYTHON) scripts/ir_map.py --level twe_lane --run $(CHECK_CASES)/ir_map_unreadable_voltage \
	 --def $(CHECK_CASES)/ir_map_lane.def --width 500 --out $(CHECKS)/cases/ir_map_unreadable_voltage.png,$(CHECKS)/cases/ir_map_unreadable_voltage.log,$(MAP_FAILURE))
check-cases: check-ir-map-cases

# Hand-off manifest on bad inputs: an empty view and a missing one
.PHONY: check-handoff-cases
check-handoff-cases:
	$(call expect_failure,handoff_empty_view,$(PYTHON) scripts/handoff_manifest.py --root $(CHECK_CASES)/handoff_views \
	 --out $(CHECKS)/cases/handoff_empty_view.txt twe_lane/twe_lane.lef twe_lane/twe_lane_TT.spef,$(CHECKS)/cases/handoff_empty_view.log,$(SCRIPT_FAILURE))
	$(call expect_failure,handoff_missing_view,$(PYTHON) scripts/handoff_manifest.py --root $(CHECK_CASES)/handoff_views \
	 --out $(CHECKS)/cases/handoff_missing_view.txt twe_lane/twe_lane.lef twe_lane/twe_lane_FF.spef,$(CHECKS)/cases/handoff_missing_view.log,$(SCRIPT_FAILURE))
	$(call expect_failure,handoff_report_of_other_layout,$(PYTHON) scripts/handoff_manifest.py --root $(CHECK_CASES)/handoff_views \
	 --out $(CHECKS)/cases/handoff_other_layout.txt --signed $(CHECK_CASES)/handoff_views/report_other_layout.json=$(CHECK_CASES)/handoff_views/twe_lane/twe_lane.lef \
	 twe_lane/twe_lane.lef,$(CHECKS)/cases/handoff_other_layout.log,$(SCRIPT_FAILURE))
	$(call expect_failure,handoff_open_not_pending,$(PYTHON) scripts/handoff_manifest.py --root $(CHECK_CASES)/handoff_views \
	 --out $(CHECKS)/cases/handoff_open_not_pending.txt --pending $(CHECK_CASES)/handoff_views/pending_other.txt \
	 --signed $(CHECK_CASES)/handoff_views/report_open.json=$(CHECK_CASES)/handoff_views/twe_lane/twe_lane.lef \
	 twe_lane/twe_lane.lef,$(CHECKS)/cases/handoff_open_not_pending.log,$(SCRIPT_FAILURE))
	$(call expect_failure,handoff_open_without_list,$(PYTHON) scripts/handoff_manifest.py --root $(CHECK_CASES)/handoff_views \
	 --out $(CHECKS)/cases/handoff_open_without_list.txt \
	 --signed $(CHECK_CASES)/handoff_views/report_open.json=$(CHECK_CASES)/handoff_views/twe_lane/twe_lane.lef \
	 twe_lane/twe_lane.lef,$(CHECKS)/cases/handoff_open_without_list.log,$(SCRIPT_FAILURE))
check-cases: check-handoff-cases

# Toggle counts on bad dumps: missing, empty, unreadable, and a window of no cycles
toggle_case = $(PYTHON) scripts/toggle_count.py --vcd $(1) --log $(CHECK_CASES)/toggle_$(2).log $(TOGGLE_DESIGN)
.PHONY: check-toggle-cases
check-toggle-cases:
	@rm -f $(CHECKS)/cases/toggle_missing.vcd
	$(call expect_failure,toggle_missing,$(call toggle_case,$(CHECKS)/cases/toggle_missing.vcd,window),$(CHECKS)/cases/toggle_missing.log,^toggles: FAIL$(comma) missing dump)
	$(call expect_failure,toggle_empty,$(call toggle_case,$(CHECK_CASES)/toggle_empty.vcd,window),$(CHECKS)/cases/toggle_empty.log,^toggles: FAIL$(comma) empty dump)
	$(call expect_failure,toggle_unparsable,$(call toggle_case,$(CHECK_CASES)/toggle_unparsable.vcd,window),$(CHECKS)/cases/toggle_unparsable.log,^toggles: FAIL$(comma) line [0-9]+: unreadable)
	$(call expect_failure,toggle_no_cycles,$(call toggle_case,$(CHECK_CASES)/toggle_no_cycles.vcd,no_cycles),$(CHECKS)/cases/toggle_no_cycles.log,^toggles: FAIL$(comma) the window holds no cycles)
check-cases: check-toggle-cases

# Power-virus vectors on bad inputs: a short SAIF, a dump that starts late, an empty dump, a missing file, no window end
vectors_case = $(call expect_failure,vectors_$(1),$(PYTHON) scripts/check_vectors.py --folder $(CHECK_CASES)/vectors_$(2) $(3) window.txt,$(CHECKS)/cases/vectors_$(1).log,$(SCRIPT_FAILURE))
.PHONY: check-vectors-cases
check-vectors-cases:
	$(call vectors_case,short_saif,short_saif,twe_lane.saif)
	$(call vectors_case,late_vcd,late_vcd,holm_twe_ports.vcd)
	$(call vectors_case,empty_vcd,empty_vcd,holm_twe_ports.vcd)
	$(call vectors_case,missing_saif,short_saif,holm_twe.saif)
	$(call vectors_case,no_window_end,no_end,twe_lane.saif)
check-cases: check-vectors-cases

# Lane read of a tile with one color per pixel, from an empty store and after a held tile
LANE_READ_DIR ?= $(CHECKS)/lane_read
LANE_READ_OPTIONS ?=
.PHONY: check-lane-read check-lane-read-cases
check-lane-read:
	@mkdir -p $(LANE_READ_DIR)
	@echo "check: lane read after a held store $(LANE_READ_OPTIONS)"
	@$(POPPY) sim -f $(LANE_LIST) $(wildcard tb/models/*.v) -f tests/lane_read/twe_lane_read_tb.f --top twe_lane_read_tb \
	  --threads $(THREADS) --build-threads $(THREADS) --seed 1 +period_ns=1 $(LANE_READ_OPTIONS) < /dev/null > $(LANE_READ_DIR)/run.log 2>&1; \
	 status=$$?; \
	 grep -E '^(FIGURE|BENCH)' $(LANE_READ_DIR)/run.log; \
	 if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(LANE_READ_DIR)/run.log || ! grep -q 'BENCH PASS' $(LANE_READ_DIR)/run.log; then \
	   tail -5 $(LANE_READ_DIR)/run.log; echo "check: lane read failed, see $(LANE_READ_DIR)/run.log"; exit 1; \
	 fi
OWN_CHECKS += check-lane-read

# A bound of 16 cycles after a held store must fail on the lane as built
check-lane-read-cases:
	$(call expect_failure,lane_read_bound_16,$(MAKE) --no-print-directory check-lane-read LANE_READ_OPTIONS=+READ_BOUND=16 LANE_READ_DIR=$(CHECKS)/cases/lane_read_bound_16,$(CHECKS)/cases/lane_read_bound_16.log,$(BENCH_FAILURE))
check-cases: check-lane-read-cases
