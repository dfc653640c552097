# Hand-off rules

VECTORS ?= $(BUILD)/vectors
HANDOFF := $(BUILD)/handoff

# The top's layout targets and bench list, which release 1.1 names for the ECO's top
TOP_TARGETS ?= final-top views-top
# The lane's layout targets, which release 1.2 names for the respun lane
LANE_TARGETS ?= final-lane views-lane
# Open items that a delivered run may have, from a pending list; release 1.2 delivers its lane and top open
HANDOFF_PENDING ?=
TOP_BENCH_LIST ?= tb/holm_twe_tb.f

# Power-virus run on the routed netlists
# The bench prints its window only when it ends, so a whole run finds the window, and each activity run is
# started again and stopped at the window's end by the vectors_window module, since activity has a start option only.
# The bench runs at the clock period of the delivered grade.
VECTOR_PERIOD_NS ?= 1
VECTOR_SIM = $(POPPY) sim $(GATE_MODELS) $(TOP_SCAN_FILES) $(TOP_GATES)/netlist.v -nospecify -f $(TOP_BENCH_LIST) $(VECTORS)/window.sv \
  --top holm_twe_tb --top vectors_window $(SIM_OPTIONS) +test=power_virus +period_ns=$(VECTOR_PERIOD_NS)
VECTOR_OUTPUTS := holm_twe_ports.vcd holm_twe.saif twe_lane.saif window.txt

define vectors_window_module
`timescale 1ns/1ps
module vectors_window;
  int from_ns;
  int to_ns;
  string vcd;

  initial begin
    if ($$value$$plusargs("vectors_from_ns=%d", from_ns) && $$value$$plusargs("vectors_to_ns=%d", to_ns)) begin
      #(from_ns);
      if ($$value$$plusargs("vectors_vcd=%s", vcd)) begin
        $$dumpfile(vcd);
        $$dumpvars(0, @PORTS@);
      end
      #(to_ns - from_ns);
      $$dumpflush;
      $$display("vectors: window from %0d ns to %0d ns", from_ns, to_ns);
      $$finish;
    end
  end
endmodule
endef

# The netlists are made in a second make call, which finds the routed top database once final-top has built it.
.PHONY: vectors
vectors: $(LANE_TARGETS) $(TOP_TARGETS)
	@$(MAKE) --no-print-directory $(VECTORS)/done

$(VECTORS)/done: export VECTORS_WINDOW_MODULE = $(vectors_window_module)
$(VECTORS)/done: $(GATE_MODELS) $(TOP_SCAN_FILES) $(TOP_GATES)/netlist.v $(TOP_BENCH_LIST) $(shell cat $(TOP_BENCH_LIST) 2>/dev/null) tools/handoff.mk \
  scripts/check_vectors.py
	@rm -rf $(VECTORS) && mkdir -p $(VECTORS)

	@# Write the window module with every port of the top
	@ports=$$(awk '/^module holm_twe[ (]/ {inside = 1} inside && /^ *(input|output|inout) / {name = $$NF; sub(/;$$/, "", name); print "holm_twe_tb.dut." name} inside && /^endmodule/ {exit}' $(TOP_GATES)/netlist.v | paste -sd, | sed 's/,/, /g'); \
	 test -n "$$ports" || { echo "vectors: no ports of holm_twe in $(TOP_GATES)/netlist.v"; exit 1; }; \
	 printf '%s\n' "$$VECTORS_WINDOW_MODULE" | sed "s/@PORTS@/$$ports/" > $(VECTORS)/window.sv; \
	 echo "vectors: $$(echo "$$ports" | tr ',' '\n' | wc -l) top ports to dump"

	@# Run the whole bench and take its window
	@echo "vectors: whole power virus run on the routed netlists"
	@start=$$(date +%s); \
	 $(VECTOR_SIM) < /dev/null > $(VECTORS)/bench.log 2>&1; \
	 status=$$?; \
	 grep -E '^(FIGURE|BENCH)' $(VECTORS)/bench.log; \
	 echo "vectors: whole run took $$(( $$(date +%s) - start )) s"; \
	 if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(VECTORS)/bench.log || ! grep -q 'BENCH PASS' $(VECTORS)/bench.log; then \
	   tail -20 $(VECTORS)/bench.log; echo "vectors: the power virus run failed, see $(VECTORS)/bench.log"; exit 1; \
	 fi
	@from=$$(sed -n 's/^FIGURE power_virus_from_ns \([0-9][0-9]*\)$$/\1/p' $(VECTORS)/bench.log); \
	 to=$$(sed -n 's/^FIGURE power_virus_to_ns \([0-9][0-9]*\)$$/\1/p' $(VECTORS)/bench.log); \
	 if [ -z "$$from" ] || [ -z "$$to" ] || [ $$(echo "$$from" | wc -l) -ne 1 ] || [ $$(echo "$$to" | wc -l) -ne 1 ] || [ "$$from" -ge "$$to" ]; then \
	   echo "vectors: no window in $(VECTORS)/bench.log (power_virus_from_ns '$$from', power_virus_to_ns '$$to')"; exit 1; \
	 fi; \
	 printf 'power_virus_from_ns %s\npower_virus_to_ns %s\n' $$from $$to > $(VECTORS)/window.txt

	@# Run to the window's end for each level's activity, with the top's port dump
	@# The activity start is given in ticks of 1 ps, and each file's duration must come out as the window's length.
	@from=$$(awk '$$1 == "power_virus_from_ns" {print $$2}' $(VECTORS)/window.txt); \
	 to=$$(awk '$$1 == "power_virus_to_ns" {print $$2}' $(VECTORS)/window.txt); \
	 for level in holm_twe twe_lane; do \
	   if [ $$level = holm_twe ]; then scope=holm_twe_tb.dut; dump=+vectors_vcd=$(VECTORS)/holm_twe_ports.vcd; \
	   else scope=holm_twe_tb.dut.u_lane0; dump=; fi; \
	   echo "vectors: activity of $$level at $$scope from $$from ns to $$to ns"; \
	   log=$(VECTORS)/$$level.log; \
	   start=$$(date +%s); \
	   $(VECTOR_SIM) +vectors_from_ns=$$from +vectors_to_ns=$$to $$dump \
	    --activity $(VECTORS)/$$level.saif --activity-scope $$scope --activity-from $$(( from * 1000 )) < /dev/null > $$log 2>&1; \
	   status=$$?; \
	   echo "vectors: $$level run took $$(( $$(date +%s) - start )) s"; \
	   if [ $$status -ne 0 ] || grep -q ' ERROR ' $$log || ! grep -q "^vectors: window from $$from ns to $$to ns$$" $$log; then \
	     tail -20 $$log; echo "vectors: the $$level activity run did not end at the window's end, see $$log"; exit 1; \
	   fi; \
	 done

	@# Check every output against the window
	@$(PYTHON) scripts/check_vectors.py --folder $(VECTORS) $(VECTOR_OUTPUTS)
	@touch $@

# Hand-off views of both levels, the vectors and the IR maps
# Each corner's parasitics come from that corner's views session, and the top's GDS has the lane merged in.
LEVEL_VIEWS = $(1).gds $(1).lef $(1)_SS.lib $(1)_TT.lib $(1)_FF.lib $(1).v $(1)_SS.spef $(1)_TT.spef $(1)_FF.spef \
  $(1)_func.sdc $(1)_shift.sdc $(1)_ir.png
HANDOFF_FILES = $(addprefix twe_lane/,$(call LEVEL_VIEWS,twe_lane)) $(addprefix holm_twe/,$(call LEVEL_VIEWS,holm_twe)) \
  $(addprefix vectors/,$(VECTOR_OUTPUTS))

# The IR maps are drawn into the hand-off folder from the sign-off runs under $(BUILD)/signoff, and the manifest
# fails unless each run passed on the delivered layout.
.PHONY: handoff-views
handoff-views: $(LANE_TARGETS) $(TOP_TARGETS) vectors
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/twe_lane $(HANDOFF)/holm_twe $(HANDOFF)/vectors
	@$(MAKE) --no-print-directory ir-maps IR_MAPS=$(HANDOFF)/maps
	@echo "handoff: collecting into $(HANDOFF)"
	@for level in twe_lane holm_twe; do \
	   if [ $$level = holm_twe ]; then layout=$(TOP_LAYOUT); else layout=$(LANE_LAYOUT); fi; \
	   cp $$layout/final.gds $(HANDOFF)/$$level/$$level.gds || exit 1; \
	   for view in $$level.lef $${level}_SS.lib $${level}_TT.lib $${level}_FF.lib $$level.v \
	     $${level}_SS.spef $${level}_TT.spef $${level}_FF.spef $${level}_func.sdc $${level}_shift.sdc; do \
	     cp $$layout/views/$$view $(HANDOFF)/$$level/ || exit 1; \
	   done; \
	   mv $(HANDOFF)/maps/$${level}_ir.png $(HANDOFF)/$$level/ || exit 1; \
	 done
	@cp $(addprefix $(VECTORS)/,$(VECTOR_OUTPUTS)) $(HANDOFF)/vectors/
	@rmdir $(HANDOFF)/maps
	@$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF) --out $(HANDOFF)/MANIFEST.txt \
	 $(if $(HANDOFF_PENDING),--pending $(HANDOFF_PENDING)) \
	 --signed $(LANE_SIGNOFF)/report.json=$(LANE_LAYOUT)/final.def,$(LANE_LAYOUT)/final.gds \
	 --signed $(TOP_SIGNOFF)/report.json=$(TOP_LAYOUT)/final.def,$(TOP_LAYOUT)/final.gds \
	 $(HANDOFF_FILES)
