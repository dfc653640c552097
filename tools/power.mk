# Toggle counts of the power virus argument

TOGGLES := $(BUILD)/toggles
TOGGLE_STREAMS := virus inverted_beats random_uniform two_colors quarter_distinct distinct_inverse random_distinct random_mixed
TOGGLE_JOBS := 4
TOGGLE_THREADS := 1
TOGGLE_BENCH = -f $(LANE_LIST) -f $(TOP_LIST) tb/models/asap7_icg.v tb/models/fakeram_256x128.v tb/twe_bench_pkg.sv \
  tests/power/holm_twe_toggle_tb.sv
TOGGLE_DESIGN = -f $(LANE_LIST) -f $(TOP_LIST) --source tb/models/asap7_icg.v --source tb/models/fakeram_256x128.v \
  --macro fakeram_256x128 --macro ICGx1_ASAP7_75t_L

# Run every stream, four at once, then tabulate
# Arrays are dumped too, since the drain's chain wires and the command queue are arrays.
.PHONY: toggles
toggles:
	@rm -rf $(TOGGLES) && mkdir -p $(TOGGLES)
	@echo "toggles: $(words $(TOGGLE_STREAMS)) streams, $(TOGGLE_JOBS) at once, into $(TOGGLES)"
	@start=$$(date +%s); \
	 $(MAKE) --no-print-directory -k -j $(TOGGLE_JOBS) $(addprefix toggle-stream-,$(TOGGLE_STREAMS)); \
	 status=$$?; \
	 echo "toggles: streams took $$(( $$(date +%s) - start )) s"; \
	 summary=$(TOGGLES)/summary.txt; \
	 echo "commit $$(git log -1 --format=%h), $$(git status --porcelain | wc -l) paths changed or untracked" > $$summary; \
	 printf '%-18s %14s %16s %9s %10s\n' stream "cycles a tile" "toggles a cycle" "in lanes" elsewhere >> $$summary; \
	 for stream in $(TOGGLE_STREAMS); do \
	   line=$$(grep -h '^toggles: PASS,' $(TOGGLES)/$$stream.count 2>/dev/null); \
	   if [ -z "$$line" ]; then echo "toggles: no count for stream $$stream"; status=1; continue; fi; \
	   echo "$$line" | sed -E 's/^toggles: PASS, ([0-9.]+) cycles a tile, ([0-9]+) toggles a cycle, ([0-9]+) in lanes, ([0-9]+) elsewhere$$/\1 \2 \3 \4/' \
	   | { read cycles total lanes other; printf '%-18s %14s %16s %9s %10s\n' $$stream $$cycles $$total $$lanes $$other; } >> $$summary; \
	 done; \
	 cat $$summary; \
	 if [ $$status -ne 0 ]; then echo "toggles: failed"; exit 1; fi; \
	 echo "toggles: table in $$summary"

toggle-stream-%:
	@echo "toggles: stream $* started"
	@start=$$(date +%s); \
	 log=$(TOGGLES)/$*.log; \
	 $(POPPY) sim $(TOGGLE_BENCH) --top holm_twe_toggle_tb --timescale 1ns/1ps --threads $(TOGGLE_THREADS) \
	  --build-threads $(TOGGLE_THREADS) --seed 1 +vcd_arrays +stream=$* +vcd=$(TOGGLES)/$*.vcd < /dev/null > $$log 2>&1; \
	 status=$$?; \
	 if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log; then \
	   tail -5 $$log; echo "toggles: stream $* failed, see $$log"; exit 1; \
	 fi; \
	 grep -h '^window:' $$log | sed 's/^/toggles: $* /'; \
	 $(PYTHON) scripts/toggle_count.py --vcd $(TOGGLES)/$*.vcd --log $$log $(TOGGLE_DESIGN) > $(TOGGLES)/$*.count 2>&1; \
	 status=$$?; \
	 sed 's/^toggles: /toggles: $* /' $(TOGGLES)/$*.count; \
	 if [ $$status -ne 0 ]; then echo "toggles: count of stream $* failed"; exit 1; fi; \
	 echo "toggles: stream $* done after $$(( $$(date +%s) - start )) s"
