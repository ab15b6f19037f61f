# BIST of the routed netlist with faulty macro models: make bist-netlist | bist-netlist-selftest
# Uses the netlist simulation of tb/netlist.mk, which is included first.

# Each faulty macro model must make both of the bench's BIST runs report the failure, on APB and on the test pins.
# The same runs with the good model are part of the sign-off's gate-level simulation and are not repeated here.
# The faulty models come from the same bench copy as the testbench
BIST_NETLIST_MODELS ?= $(patsubst tb/%,$(firstword $(TB_INCLUDE))/%,$(TB_FAULT_MODELS))
BIST_NETLIST_RUNS := bist_apb bist_test
BIST_SELFTEST_REGISTER ?= u_bist.run_fail_bits

.PHONY: bist-netlist bist-netlist-selftest

# $(call bist_runs,NETLIST,DIR) runs the bench on the netlist with each faulty model, and lists the runs with their
# times in DIR/runs.tsv
define bist_runs
	rm -rf $(2)
	mkdir -p $(2)
	for model in $(BIST_NETLIST_MODELS); do \
	  name=$$(basename $$model .sv); \
	  for test in $(BIST_NETLIST_RUNS); do \
	    start=$$(date +%s%N); \
	    $(call netlist_sim,$(TB_TOP),$(TB_INCLUDE),$(NETLIST_CELLS) $$model $(1) $(TB_FILES),+test=$$test +period_ns=$(TB_PERIOD_NS),$(2)/$${name}_$$test.log); \
	    printf '%s\t%s\t%d\n' $$name $$test $$(( ($$(date +%s%N) - start) / 1000000 )) >> $(2)/runs.tsv; \
	  done; \
	done
endef

bist-netlist: $(NETLIST_CELLS)
	$(call netlist-present,$(NETLIST_UNDER_TEST),bist-netlist)
	@echo "BIST runs of $(NETLIST_UNDER_TEST) with $(TB_FILES) at $(TB_PERIOD_NS) ns"
	$(call bist_runs,$(NETLIST_UNDER_TEST),$(NETLIST_BUILD)/bist)
	@$(call verdict,$(PYTHON) scripts/bist_report.py $(NETLIST_BUILD)/bist,$(NETLIST_BUILD)/bist/report.txt)

# In a copy whose BIST fail-bit registers never leave zero, every run must finish with no failure reported
bist-netlist-selftest: $(NETLIST_CELLS)
	$(call netlist-present,$(NETLIST_UNDER_TEST),bist-netlist-selftest)
	@mkdir -p $(NETLIST_BUILD)/bist_selftest
	$(PYTHON) scripts/bist_break.py $(NETLIST_UNDER_TEST) --register '$(BIST_SELFTEST_REGISTER)' \
	  --out $(NETLIST_BUILD)/bist_selftest/fail_bits_low.v
	$(call bist_runs,$(NETLIST_BUILD)/bist_selftest/fail_bits_low.v,$(NETLIST_BUILD)/bist_selftest/fail_bits_low)
	@$(call verdict,$(PYTHON) scripts/bist_report.py $(NETLIST_BUILD)/bist_selftest/fail_bits_low --expect-unreported,$(NETLIST_BUILD)/bist_selftest/fail_bits_low/report.txt)
