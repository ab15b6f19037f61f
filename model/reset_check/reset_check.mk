# Port model against the RTL across core resets in mid-traffic: make model-reset-check | model-reset-check-selftest

RESET_CHECK_DIR := $(MODEL_DIR)/reset_check
RESET_CHECK_BUILD ?= build/model_reset_check
RESET_CHECK_SEEDS ?= 1 2 3
RESET_CHECK_CYCLES ?= 4000
RESET_CHECK_PERIOD_NS ?= 1.25
RESET_CHECK_THREADS ?= 2
RESET_CHECK_RTL_LIST ?= rtl/rtl.f
RESET_CHECK_RTL = $(filter-out %fakeregfile_128x64.sv,$(shell grep -v '^\s*\(#\|//\)' $(RESET_CHECK_RTL_LIST)))
RESET_CHECK_MACRO_MODEL ?= tb/models/fakeregfile_128x64.sv
RESET_CHECK_CELLS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_CHECK_RUNS = $(foreach seed,$(RESET_CHECK_SEEDS),$(RESET_CHECK_BUILD)/seed$(seed))
RESET_CHECK_SELFTEST = $(RESET_CHECK_BUILD)/selftest
RESET_CHECK_SCRIPT := $(PYTHON) $(RESET_CHECK_DIR)/reset_check.py

.PHONY: model-reset-check model-reset-check-runs model-reset-check-selftest

# One simulation per seed. Its status and log go beside the trace, and the replay fails a run without them.
model-reset-check-runs: NETLIST_SIM_THREADS = $(RESET_CHECK_THREADS)
model-reset-check-runs:
	@test -f $(RESET_CHECK_RTL_LIST) || { echo "FAIL: no RTL list $(RESET_CHECK_RTL_LIST)"; exit 1; }
	@for seed in $(RESET_CHECK_SEEDS); do \
	  dir=$(RESET_CHECK_BUILD)/seed$$seed; rm -rf $$dir; mkdir -p $$dir; \
	  $(call netlist_sim,reset_check_tb,,$(RESET_CHECK_RTL) $(RESET_CHECK_MACRO_MODEL) $(RESET_CHECK_CELLS) \
	    $(RESET_CHECK_DIR)/reset_check_tb.sv,+seed=$$seed +cycles=$(RESET_CHECK_CYCLES) \
	    +period_ns=$(RESET_CHECK_PERIOD_NS) +trace=$$dir/trace.txt,$$dir/simulation.log); \
	done

model-reset-check: model-reset-check-runs
	@status=0; $(RESET_CHECK_SCRIPT) $(RESET_CHECK_RUNS) > $(RESET_CHECK_BUILD)/report.txt || status=$$?; \
	cat $(RESET_CHECK_BUILD)/report.txt; exit $$status

# $(call reset_check_expect_failure,NAME,ARGUMENTS,PATTERN) passes only on a clean FAIL that names PATTERN
define reset_check_expect_failure
	status=0; $(RESET_CHECK_SCRIPT) $(2) > $(RESET_CHECK_SELFTEST)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && [ "$$(tail -n 1 $(RESET_CHECK_SELFTEST)/$(1).log)" = FAIL ] && \
	  grep -qE '$(3)' $(RESET_CHECK_SELFTEST)/$(1).log; then \
	  echo "PASS: $(1) fails as expected: $$(grep -m 1 -E '$(3)' $(RESET_CHECK_SELFTEST)/$(1).log)"; \
	else \
	  echo "FAIL: $(1) did not fail with '$(3)' (exit $$status, log in $(RESET_CHECK_SELFTEST)/$(1).log)"; failed=1; \
	fi
endef

reset_check_model = --model $(RESET_CHECK_SELFTEST)/$(1).py $(RESET_CHECK_RUNS)
RESET_CHECK_FIELD_HELD := MISMATCH .* opd_s[01]_(op|pdst|pdst2|src[012]) \(valid low\)
RESET_CHECK_REGISTER_KEPT := MISMATCH .* opd_s[01]_src[012] \(valid high\)
RESET_CHECK_HOLD_BROKEN := opd_s0_pdst \(valid low\): HOLD broken

# Copies of the model with reset rules switched off, a field that moves after line 2 and broken runs must each fail.
# The copy with both rules off is the port model as it stood before them.
model-reset-check-selftest: model-reset-check-runs
	@rm -rf $(RESET_CHECK_SELFTEST)
	@mkdir -p $(RESET_CHECK_SELFTEST)
	@sed -e 's/^OPERANDS_OPEN_IN_RESET = True$$/OPERANDS_OPEN_IN_RESET = False/' \
	  -e 's/^REGISTERS_OPEN_AFTER_RESET = True$$/REGISTERS_OPEN_AFTER_RESET = False/' \
	  $(MODEL_DIR)/vireo_fprf_model.py > $(RESET_CHECK_SELFTEST)/model_before.py
	@sed -e 's/^OPERANDS_OPEN_IN_RESET = True$$/OPERANDS_OPEN_IN_RESET = False/' \
	  $(MODEL_DIR)/vireo_fprf_model.py > $(RESET_CHECK_SELFTEST)/model_operands_held.py
	@sed -e 's/^REGISTERS_OPEN_AFTER_RESET = True$$/REGISTERS_OPEN_AFTER_RESET = False/' \
	  $(MODEL_DIR)/vireo_fprf_model.py > $(RESET_CHECK_SELFTEST)/model_registers_kept.py
	@run=$(firstword $(RESET_CHECK_RUNS)); broken=$(RESET_CHECK_SELFTEST)/runs; \
	for name in no_end unparsed crashed; do mkdir -p $$broken/$$name; cp $$run/* $$broken/$$name/; done; \
	sed -i '$$d' $$broken/no_end/trace.txt; \
	sed -i '100s/^\([0-9]* [01]\) [01]/\1 q/' $$broken/unparsed/trace.txt; \
	echo 139 > $$broken/crashed/simulation.status
	@failed=0; \
	$(call reset_check_expect_failure,model_before,$(call reset_check_model,model_before),$(RESET_CHECK_FIELD_HELD)); \
	$(call reset_check_expect_failure,model_operands_held,$(call reset_check_model,model_operands_held),$(RESET_CHECK_FIELD_HELD)); \
	$(call reset_check_expect_failure,model_registers_kept,$(call reset_check_model,model_registers_kept),$(RESET_CHECK_REGISTER_KEPT)); \
	$(call reset_check_expect_failure,field_moved_after_line_2,--inject-hold $(RESET_CHECK_RUNS),$(RESET_CHECK_HOLD_BROKEN)); \
	$(call reset_check_expect_failure,trace_without_end,$(RESET_CHECK_SELFTEST)/runs/no_end,no END line); \
	$(call reset_check_expect_failure,unparsed_line,$(RESET_CHECK_SELFTEST)/runs/unparsed,line 100 inputs: unparsed); \
	$(call reset_check_expect_failure,simulation_crashed,$(RESET_CHECK_SELFTEST)/runs/crashed,ended with status 139); \
	exit $$failed

# The simulator command line
ifndef netlist_sim
-include tools/netlist_sim.mk
endif
