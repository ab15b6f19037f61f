# Four-state runs of the testbench in Poppy: make -f tb/tb.mk sim-poppy

POPPY ?= poppy

.PHONY: sim-poppy

sim-poppy:
	@mkdir -p $(TB_BUILD)/poppy
	@failed=0; total=$$(date +%s%N); \
	for test in $(TB_RUNS); do \
	  start=$$(date +%s%N); \
	  status=0; $(POPPY) sim --top $(TB_TOP) -I $(TB_INCLUDE) --threads $(TB_THREADS) --cache $(TB_BUILD)/poppy/cache \
	    $(TB_RTL) $(TB_MACRO_MODEL) $(TB_KIT_CELLS) $(TB_FILES) +test=$$test +period_ns=$(TB_PERIOD_NS) \
	    > $(TB_BUILD)/poppy/$$test.log 2>&1 || status=$$?; \
	  $(call tb_verdict,$$status,$(TB_BUILD)/poppy/$$test.log); \
	  $(call tb_report,$(TB_BUILD)/poppy,$$test,$$start); \
	done; \
	printf 'all runs %6d ms\n' $$(( ($$(date +%s%N) - total) / 1000000 )); \
	exit $$failed
