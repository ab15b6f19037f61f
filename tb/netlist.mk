# Scan flush and four-state reset simulations of the routed netlist:
# make scan-flush | scan-flush-selftest | four-state-reset | four-state-reset-selftest

NETLIST_BUILD ?= $(BUILD)/netlist
NETLIST_UNDER_TEST ?= $(FINAL_NETLIST)
NETLIST_MACRO_MODEL ?= tb/models/fakeregfile_128x64.sv
NETLIST_KIT_MODELS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
NETLIST_KIT_FILES = $(wildcard $(NETLIST_KIT_MODELS)/asap7sc7p5t_*_RVT_*.v) $(wildcard $(NETLIST_KIT_MODELS)/empty.v)
NETLIST_CELLS := $(NETLIST_BUILD)/cells/asap7_cells.v

SCAN_FLUSH_TB := tb/netlist/scan_flush_tb.sv
FOUR_STATE_TB := tb/netlist/four_state_reset_tb.sv
FOUR_STATE_RUNS ?= power_up_minimum together core_alone apb_alone apb_only after_scan
# Reported, but outside the specification's power-up order and so not in the verdict
FOUR_STATE_OUTSIDE_RUNS ?= power_up_core_first

# Broken copies for the self-tests
SCAN_SELFTEST_CHAIN ?= 5
SCAN_SELFTEST_GATE ?= u_bist.u_gate.u_icg
FOUR_STATE_SELFTEST_OUTPUT ?= opd_s0_valid
FOUR_STATE_SELFTEST_REGISTER ?= u_bist.state[0]
FOUR_STATE_SELFTEST_RUNS ?= together power_up_minimum
FOUR_STATE_SELFTEST_SCAN_RUNS ?= together after_scan

.PHONY: scan-flush scan-flush-selftest four-state-reset four-state-reset-selftest

# Cell models
# The kit models its RVT cells only. The LVT and SLVT cells of the netlist have the same functions, so the
# models are repeated under their names. The primitives inside are guarded, so the repeats define none twice.
$(NETLIST_CELLS): $(NETLIST_KIT_FILES)
	@test -n "$(filter %SEQ_RVT_TT_220101.v,$^)" || { echo "no kit cell models in $(NETLIST_KIT_MODELS)"; exit 1; }
	@mkdir -p $(@D)
	for threshold in R L SL; do sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $^; done > $@.part
	mv $@.part $@

netlist-present = @test -f $(1) || { echo "$(2): FAIL, no netlist $(1)"; exit 1; }

# $(call scan_flush,NETLIST,DIR) traces every chain and shifts a pattern through all of them
define scan_flush
	rm -rf $(2)
	mkdir -p $(2)
	status=0; $(PYTHON) scripts/scan_chains.py $(1) --out $(2) > $(2)/trace.log 2>&1 || status=$$?; \
	  echo $$status > $(2)/trace.status
	$(call netlist_sim,scan_flush_tb,tb/netlist $(2),$(NETLIST_CELLS) $(NETLIST_MACRO_MODEL) $(1) $(SCAN_FLUSH_TB),,$(2)/simulation.log)
endef

# $(call four_state,NETLIST,DIR,RUNS) runs the reset sequences from an unknown start
# The scan run takes its load length from a trace of the same netlist. A failed trace leaves that run to fail.
define four_state
	rm -rf $(2)
	mkdir -p $(2)
	status=0; $(PYTHON) scripts/scan_chains.py $(1) --out $(2) > $(2)/trace.log 2>&1 || status=$$?; \
	  echo $$status > $(2)/trace.status
	for run in $(3); do \
	  $(call netlist_sim,four_state_reset_tb,tb/netlist $(2),$(NETLIST_CELLS) $(NETLIST_MACRO_MODEL) $(1) $(FOUR_STATE_TB),+reset=$$run,$(2)/$$run.log); \
	done
endef

# $(call verdict,COMMAND,REPORT) keeps the report and passes on the command's status
verdict = status=0; $(1) > $(2) || status=$$?; cat $(2); exit $$status

scan-flush: $(NETLIST_CELLS)
	$(call netlist-present,$(NETLIST_UNDER_TEST),scan-flush)
	@echo "scan flush of $(NETLIST_UNDER_TEST)"
	$(call scan_flush,$(NETLIST_UNDER_TEST),$(NETLIST_BUILD)/scan)
	@$(call verdict,$(PYTHON) scripts/scan_flush_report.py $(NETLIST_BUILD)/scan,$(NETLIST_BUILD)/scan/report.txt)

# One cut link must fail its chain in the trace and in the simulation, and a clock gate whose test enable is
# tied low must fail some of the chains clocked through it and no other
scan-flush-selftest: $(NETLIST_CELLS)
	$(call netlist-present,$(NETLIST_UNDER_TEST),scan-flush-selftest)
	@mkdir -p $(NETLIST_BUILD)/scan_selftest
	$(PYTHON) scripts/scan_break.py $(NETLIST_UNDER_TEST) --cut-chain $(SCAN_SELFTEST_CHAIN) \
	  --out $(NETLIST_BUILD)/scan_selftest/cut_link.v
	$(call scan_flush,$(NETLIST_BUILD)/scan_selftest/cut_link.v,$(NETLIST_BUILD)/scan_selftest/cut_link)
	$(PYTHON) scripts/scan_break.py $(NETLIST_UNDER_TEST) --gate-test-enable-low '$(SCAN_SELFTEST_GATE)' \
	  --out $(NETLIST_BUILD)/scan_selftest/gate_enable.v
	$(call scan_flush,$(NETLIST_BUILD)/scan_selftest/gate_enable.v,$(NETLIST_BUILD)/scan_selftest/gate_enable)
	@failed=0; \
	$(PYTHON) scripts/scan_flush_report.py $(NETLIST_BUILD)/scan_selftest/cut_link \
	  --expect-trace-fail $(SCAN_SELFTEST_CHAIN) --expect-sim-fail $(SCAN_SELFTEST_CHAIN) \
	  > $(NETLIST_BUILD)/scan_selftest/cut_link/report.txt || failed=1; \
	echo "cut link in chain $(SCAN_SELFTEST_CHAIN): $$(tail -n 1 $(NETLIST_BUILD)/scan_selftest/cut_link/report.txt)"; \
	$(PYTHON) scripts/scan_flush_report.py $(NETLIST_BUILD)/scan_selftest/gate_enable \
	  --expect-trace-fail none --expect-sim-fail-behind '$(SCAN_SELFTEST_GATE)' \
	  > $(NETLIST_BUILD)/scan_selftest/gate_enable/report.txt || failed=1; \
	echo "test enable of $(SCAN_SELFTEST_GATE) low: $$(tail -n 1 $(NETLIST_BUILD)/scan_selftest/gate_enable/report.txt)"; \
	exit $$failed

four-state-reset: $(NETLIST_CELLS)
	$(call netlist-present,$(NETLIST_UNDER_TEST),four-state-reset)
	@echo "four-state reset runs of $(NETLIST_UNDER_TEST)"
	$(call four_state,$(NETLIST_UNDER_TEST),$(NETLIST_BUILD)/reset,$(FOUR_STATE_RUNS) $(FOUR_STATE_OUTSIDE_RUNS))
	@$(call verdict,$(PYTHON) scripts/reset_report.py $(NETLIST_BUILD)/reset $(FOUR_STATE_RUNS) \
	  $(addprefix --outside ,$(FOUR_STATE_OUTSIDE_RUNS)),$(NETLIST_BUILD)/reset/report.txt)

# The register of one control output, and the BIST state register behind iss_stall, each lose their reset in a
# copy of their own, and each copy must show exactly the output behind it unknown. In a third copy the register
# of that output holds whatever it had, which the scan run must find as a difference between its loads.
four-state-reset-selftest: $(NETLIST_CELLS)
	$(call netlist-present,$(NETLIST_UNDER_TEST),four-state-reset-selftest)
	@mkdir -p $(NETLIST_BUILD)/reset_selftest
	$(PYTHON) scripts/reset_break.py $(NETLIST_UNDER_TEST) --output $(FOUR_STATE_SELFTEST_OUTPUT) \
	  --out $(NETLIST_BUILD)/reset_selftest/output_register.v
	$(call four_state,$(NETLIST_BUILD)/reset_selftest/output_register.v,$(NETLIST_BUILD)/reset_selftest/output_register,$(FOUR_STATE_SELFTEST_RUNS))
	$(PYTHON) scripts/reset_break.py $(NETLIST_UNDER_TEST) --register '$(FOUR_STATE_SELFTEST_REGISTER)' \
	  --out $(NETLIST_BUILD)/reset_selftest/bist_state.v
	$(call four_state,$(NETLIST_BUILD)/reset_selftest/bist_state.v,$(NETLIST_BUILD)/reset_selftest/bist_state,$(FOUR_STATE_SELFTEST_RUNS))
	$(PYTHON) scripts/reset_break.py $(NETLIST_UNDER_TEST) --output $(FOUR_STATE_SELFTEST_OUTPUT) --hold \
	  --out $(NETLIST_BUILD)/reset_selftest/output_hold.v
	$(call four_state,$(NETLIST_BUILD)/reset_selftest/output_hold.v,$(NETLIST_BUILD)/reset_selftest/output_hold,$(FOUR_STATE_SELFTEST_SCAN_RUNS))
	@failed=0; \
	$(PYTHON) scripts/reset_report.py $(NETLIST_BUILD)/reset_selftest/output_register $(FOUR_STATE_SELFTEST_RUNS) \
	  --expect-fail $(FOUR_STATE_SELFTEST_OUTPUT) > $(NETLIST_BUILD)/reset_selftest/output_register/report.txt || failed=1; \
	echo "register of $(FOUR_STATE_SELFTEST_OUTPUT) without reset: $$(tail -n 1 $(NETLIST_BUILD)/reset_selftest/output_register/report.txt)"; \
	$(PYTHON) scripts/reset_report.py $(NETLIST_BUILD)/reset_selftest/bist_state $(FOUR_STATE_SELFTEST_RUNS) \
	  --expect-fail iss_stall > $(NETLIST_BUILD)/reset_selftest/bist_state/report.txt || failed=1; \
	echo "BIST state register without reset: $$(tail -n 1 $(NETLIST_BUILD)/reset_selftest/bist_state/report.txt)"; \
	$(PYTHON) scripts/reset_report.py $(NETLIST_BUILD)/reset_selftest/output_hold $(FOUR_STATE_SELFTEST_SCAN_RUNS) \
	  --expect-fail $(FOUR_STATE_SELFTEST_OUTPUT) --expect-differs \
	  > $(NETLIST_BUILD)/reset_selftest/output_hold/report.txt || failed=1; \
	echo "register of $(FOUR_STATE_SELFTEST_OUTPUT) holding its state: $$(tail -n 1 $(NETLIST_BUILD)/reset_selftest/output_hold/report.txt)"; \
	exit $$failed

# The simulator command lines
-include tools/netlist_sim.mk
