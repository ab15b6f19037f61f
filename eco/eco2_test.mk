# Test of ECO 2: a failing BIST from APB cut by a core reset at every cycle from the run's end on

ECO2_TEST ?= build/eco2/test
ECO2_TEST_RUN := bist_reset_result
ECO2_TEST_MACROS := 400
ECO2_TEST_PERIODS := 1.25 1.111
ECO2_TEST_EXPECT := BENCH FAIL $(ECO2_TEST_RUN) cycle [0-9]+: core reset from E\+[0-9]+, read phase [01]: BIST_STATUS reads [0-9a-f]{8}, done without fail or aborted
ECO2_TEST_RTL = $(filter-out %fakeregfile_128x64.sv,$(shell grep -v '^\s*\(#\|//\)' $(ECO2_RTL_LIST) 2>/dev/null))

# $(call eco2_test_build,DIR,TB_DIR,RTL) builds the bench of TB_DIR with its own macro model
define eco2_test_build
	$(MAKE) --no-print-directory sim-build TB_BUILD=$(1) TB_FILES=$(2)/vireo_fprf_tb.sv TB_INCLUDE=$(2) \
		TB_MACRO_MODEL=$(2)/models/fakeregfile_128x64.sv TB_RTL="$(3)"
endef

# $(call eco2_test_run,DIR,PERIOD) runs the test in DIR, and sets result and the shell variables log and time_ms
define eco2_test_run
	log=$(1)/$(ECO2_TEST_RUN)_$(2).log; status=0; start=$$(date +%s%N); \
	$(1)/obj/$(TB_TOP) +test=$(ECO2_TEST_RUN) +stuck_macros=$(ECO2_TEST_MACROS) +period_ns=$(2) > $$log 2>&1 \
	  || status=$$?; \
	time_ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	$(call tb_verdict,$$status,$$log)
endef

.PHONY: eco2-test eco2-test-selftest

# ECO 2's sources must pass at both periods
eco2-test: eco2-source
	rm -rf $(ECO2_TEST)/eco2
	$(call eco2_test_build,$(ECO2_TEST)/eco2,$(ECO2_SRC)/tb,$(ECO2_TEST_RTL))
	@dir=$(ECO2_TEST)/eco2; failed=0; \
	for period in $(ECO2_TEST_PERIODS); do \
	  $(call eco2_test_run,$$dir,$$period); \
	  echo "eco2-test $(ECO2_TEST_RUN) $$period ns: $$result in $$time_ms ms"; \
	  if [ $$result != pass ]; then failed=1; grep -m 5 'BENCH FAIL' $$log || tail -n 5 $$log; fi; \
	done; \
	exit $$failed

# Release 1.1's RTL with ECO 2's bench must fail at both periods, with a status read that shows done without fail
# or aborted as its first failure
ECO2_TEST_SELFTEST = $(ECO2_TEST)/release1.1

eco2-test-selftest: eco1-source eco2-source
	@! cmp -s $(ECO1_SRC)/rtl/vireo_fprf_bist.sv $(ECO2_SRC)/rtl/vireo_fprf_bist.sv \
		|| { echo "eco2-test-selftest: release 1.1's BIST controller is the same as ECO 2's"; exit 1; }
	rm -rf $(ECO2_TEST_SELFTEST)
	mkdir -p $(ECO2_TEST_SELFTEST)
	cp -r $(ECO2_SRC)/tb $(ECO1_SRC)/rtl $(ECO2_TEST_SELFTEST)/
	$(call eco2_test_build,$(ECO2_TEST_SELFTEST),$(ECO2_TEST_SELFTEST)/tb,$(patsubst $(ECO1_SRC)/%,$(ECO2_TEST_SELFTEST)/%,$(ECO1_TB_RTL)))
	@dir=$(ECO2_TEST_SELFTEST); rm -f $$dir/verdict.txt; \
	for period in $(ECO2_TEST_PERIODS); do \
	  $(call eco2_test_run,$$dir,$$period); \
	  first=$$(grep -m 1 '^BENCH FAIL' $$log || true); \
	  starts=$$(sed -n 's/^NOTE reset starts with done read without fail or aborted, read phase \([01]\):/phase \1:/p' $$log \
	    | paste -s -d ';' -); \
	  if [ $$result = FAIL ] && echo "$$first" | grep -q -E -x '$(ECO2_TEST_EXPECT)'; \
	  then echo "release 1.1 $(ECO2_TEST_RUN) $$period ns: fails with $$first ($$starts; $$time_ms ms)" >> $$dir/verdict.txt; \
	  else echo "release 1.1 $(ECO2_TEST_RUN) $$period ns: $$result, first failure: $${first:-none}" >> $$dir/verdict.txt; fi; \
	done; \
	cat $$dir/verdict.txt; \
	! grep -q -v ': fails with ' $$dir/verdict.txt
