# Testbench of vireo_fprf: make -f tb/tb.mk sim | bist-fault

TB_BUILD ?= build/bench
TB_THREADS ?= 4
TB_PERIOD_NS ?= 1.25
TB_RUNS ?= workload partial idle random loads hazards rotation lrb bist_apb bist_test apb resets
TB_TOP := vireo_fprf_tb
TB_FILES := tb/vireo_fprf_tb.sv
TB_INCLUDE := tb
TB_MACRO_MODEL ?= tb/models/fakeregfile_128x64.sv
TB_FAULT_MODELS ?= tb/models/fakeregfile_128x64_stuck.sv tb/models/fakeregfile_128x64_lastread.sv
TB_KIT_CELLS ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# RTL sources in rtl/rtl.f order, without any macro model that it names
TB_RTL = $(filter-out %fakeregfile_128x64.sv,$(shell grep -v '^\s*\(#\|//\)' rtl/rtl.f))

VERILATOR ?= verilator
TB_VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
             --top-module $(TB_TOP) -I$(TB_INCLUDE) --build-jobs $(TB_THREADS)

# $(call tb_build,DIR,MACRO_MODEL)
define tb_build
	mkdir -p $(1)
	$(VERILATOR) $(TB_VFLAGS) -Mdir $(1)/obj -o $(TB_TOP) $(TB_RTL) $(2) $(TB_KIT_CELLS) $(TB_FILES) \
	  > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }
endef

# A run passes when it exits cleanly, prints no BENCH FAIL and ends with BENCH PASS
# $(call tb_verdict,STATUS,LOG) sets the shell variable result
define tb_verdict
	if [ $(1) -eq 0 ] && ! grep -q 'BENCH FAIL' $(2) && [ "$$(grep -v '^- ' $(2) | tail -n 1)" = "BENCH PASS" ]; \
	then result=pass; else result=FAIL; fi
endef

# $(call tb_run,DIR,TEST)
define tb_run
	status=0; $(1)/obj/$(TB_TOP) +verilator+quiet +test=$(2) +period_ns=$(TB_PERIOD_NS) > $(1)/$(2).log 2>&1 \
	  || status=$$?; \
	$(call tb_verdict,$$status,$(1)/$(2).log)
endef

# $(call tb_report,DIR,TEST,START_NS) prints one line of the run table
define tb_report
	printf '%-10s %-4s %6d ms  %s\n' $(2) $$result $$(( ($$(date +%s%N) - $(3)) / 1000000 )) \
	  "$$(grep '^FIGURE' $(1)/$(2).log | tr '\n' ' ')"; \
	if [ $$result != pass ]; then failed=1; grep -m 5 -e 'BENCH FAIL' -e '%Error' -e '^ERROR' $(1)/$(2).log || true; fi
endef

.PHONY: sim sim-build bist-fault

sim-build:
	$(call tb_build,$(TB_BUILD),$(TB_MACRO_MODEL))

sim: sim-build
	@failed=0; total=$$(date +%s%N); \
	for test in $(TB_RUNS); do \
	  start=$$(date +%s%N); \
	  $(call tb_run,$(TB_BUILD),$$test); \
	  $(call tb_report,$(TB_BUILD),$$test,$$start); \
	done; \
	printf 'all runs %6d ms\n' $$(( ($$(date +%s%N) - total) / 1000000 )); \
	exit $$failed

# Each faulty macro model must make both BIST runs report the failure, on APB and on the test pins
bist-fault:
	@failed=0; \
	for model in $(TB_FAULT_MODELS); do \
	  dir=$(TB_BUILD)/fault_$$(basename $$model .sv); \
	  $(MAKE) -f tb/tb.mk --no-print-directory sim-build TB_BUILD=$$dir TB_MACRO_MODEL=$$model || exit 1; \
	  for test in bist_apb bist_test; do \
	    $(call tb_run,$$dir,$$test); \
	    where=APB; [ $$test = bist_test ] && where='the test pins'; \
	    if [ $$result = FAIL ] && grep -q "NOTE BIST failure reported on $$where" $$dir/$$test.log; \
	    then echo "$$(basename $$model) $$test: BIST failure reported"; \
	    else echo "$$(basename $$model) $$test: no BIST failure reported"; failed=1; fi; \
	  done; \
	done; \
	exit $$failed

# The four-state runs live with the other simulator commands
-include tools/bench.mk
