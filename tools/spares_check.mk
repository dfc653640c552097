# Spare cell check of release 1.4

SPARES_CHECK := $(CHECKS)/spares
SPARES_CASES := $(SPARES_CHECK)/cases

# One check session: database, level
spares_check = DB=$(1) LEVEL=$(2) $(LAYPNR) -exit -threads $(THREADS) scripts/check_spares.tcl

# The routed lane and top of the base, or the top of an ECO on it
# The rules read the layouts as they are and never build them.
SPARES_CHECK_TOP ?= $(SPARES_TOP)
.PHONY: check-spares check-spares-cases
check-spares:
	@mkdir -p $(SPARES_CHECK)
	@failed=0; \
	 for pair in twe_lane:$(SPARES_LANE) holm_twe:$(SPARES_CHECK_TOP); do \
	   level=$${pair%%:*}; \
	   database=$${pair#*:}/final.odb; \
	   log=$(SPARES_CHECK)/$$level.log; \
	   echo "check: spare cells of $$database"; \
	   $(call spares_check,$$database,$$level) < /dev/null > $$log 2>&1; \
	   status=$$?; \
	   grep '^spares:' $$log; \
	   if [ $$status -ne 0 ] || ! grep -q '^spares: PASS,' $$log; then \
	     tail -5 $$log | grep -v '^spares:'; echo "check: spare cells of $$level failed, see $$log"; failed=1; \
	   fi; \
	 done; \
	 test $$failed -eq 0

# One bad case: fault, level, good database, what the verdict must name
# A case's database is removed once it has failed as it must, since the top's is 300 MB.
define spares_case
	@mkdir -p $(SPARES_CASES)
	@echo "cases: spares_$(1) from $(3)"
	@DB=$(3) FAULT=$(1) OUT=$(SPARES_CASES)/$(1).odb $(LAYPNR) -exit -threads $(THREADS) tests/cases/spares/fault.tcl \
	 < /dev/null > $(SPARES_CASES)/$(1).fault.log 2>&1 \
	 || { tail -5 $(SPARES_CASES)/$(1).fault.log; echo "cases: spares_$(1) could not be made"; exit 1; }
	@grep '^fault:' $(SPARES_CASES)/$(1).fault.log
	$(call expect_failure,spares_$(1),$(call spares_check,$(SPARES_CASES)/$(1).odb,$(2)),$(SPARES_CASES)/$(1).log,^spares: FAIL$(comma).*$(4))
	@rm -f $(SPARES_CASES)/$(1).odb
endef

check-spares-cases:
	$(call spares_case,missing_cell,twe_lane,$(SPARES_LANE)/final.odb,group core[0-9]+ lacks nand1)
	$(call spares_case,no_dont_touch,twe_lane,$(SPARES_LANE)/final.odb,spare_core[0-9]+_xnor has no dont_touch)
	$(call spares_case,floating_input,twe_lane,$(SPARES_LANE)/final.odb,spare_core[0-9]+_nor0/A is on no net)
	$(call spares_case,group_removed,twe_lane,$(SPARES_LANE)/final.odb,positions of the lane region over 20 um)
	$(call spares_case,out_of_chain,twe_lane,$(SPARES_LANE)/final.odb,spare_core[0-9]+_flop/SI is driven by no scan flop)
	$(call spares_case,wrong_clock,holm_twe,$(SPARES_TOP)/final.odb,spare_west_ring_clk_flop is on clk)
	$(call expect_failure,spares_release_1_3_lane,$(call spares_check,$(FAST_LANE)/final.odb,twe_lane),$(SPARES_CASES)/release_1_3_lane.log,^spares: FAIL$(comma).*no spare group in twe_lane)
