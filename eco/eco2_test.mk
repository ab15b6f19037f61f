# Test of ECO 2: a failing and a refused BIST from APB cut by a core reset at every cycle from the run's end on,
# and the pclk edge at which BIST_STATUS shows done in bist_apb

ECO2_TEST ?= build/eco2/test
ECO2_TEST_RUN := bist_reset_result
ECO2_TEST_MACROS := 400
ECO2_TEST_PERIODS := 1.25 1.111
ECO2_TEST_EXPECT := BENCH FAIL $(ECO2_TEST_RUN) cycle [0-9]+: core reset from E\+[0-9]+, read phase [01]: BIST_STATUS reads [0-9a-f]{8}, done without fail or aborted
ECO2_TEST_REFUSAL := refused BIST, reset starts with done read without refused or aborted
ECO2_TEST_RTL = $(filter-out %fakeregfile_128x64.sv,$(shell grep -v '^\s*\(#\|//\)' $(ECO2_RTL_LIST) 2>/dev/null))

# Runs on ECO 2's sources, with their own plusargs
ECO2_TEST_RUNS := $(ECO2_TEST_RUN) bist_apb
ECO2_TEST_ARGS_bist_reset_result := +stuck_macros=$(ECO2_TEST_MACROS)
ECO2_TEST_ARGS_bist_apb :=

# Faulty copies, in eco/eco2/faults/
ECO2_TEST_FAULTS = $(ECO2_TEST)/faults
ECO2_FAULTS := $(basename $(notdir $(sort $(wildcard eco/eco2/faults/*.patch))))

# $(call eco2_test_build,DIR,TB_DIR,RTL) builds the bench of TB_DIR with its own macro model
define eco2_test_build
	$(MAKE) --no-print-directory sim-build TB_BUILD=$(1) TB_FILES=$(2)/vireo_fprf_tb.sv TB_INCLUDE=$(2) \
		TB_MACRO_MODEL=$(2)/models/fakeregfile_128x64.sv TB_RTL="$(3)"
endef

# $(call eco2_test_run,DIR,PERIOD,RUN) runs RUN in DIR, and sets result and the shell variables log and time_ms
define eco2_test_run
	log=$(1)/$(3)_$(2).log; status=0; start=$$(date +%s%N); \
	$(1)/obj/$(TB_TOP) +test=$(3) $(ECO2_TEST_ARGS_$(3)) +period_ns=$(2) > $$log 2>&1 \
	  || status=$$?; \
	time_ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	$(call tb_verdict,$$status,$$log)
endef

.PHONY: eco2-test eco2-test-selftest eco2-test-selftest-release1.1

# ECO 2's sources must pass every run at both periods
eco2-test: eco2-source
	rm -rf $(ECO2_TEST)/eco2
	$(call eco2_test_build,$(ECO2_TEST)/eco2,$(ECO2_SRC)/tb,$(ECO2_TEST_RTL))
	@dir=$(ECO2_TEST)/eco2; failed=0; \
	$(foreach run,$(ECO2_TEST_RUNS),for period in $(ECO2_TEST_PERIODS); do \
	  $(call eco2_test_run,$$dir,$$period,$(run)); \
	  echo "eco2-test $(run) $$period ns: $$result in $$time_ms ms"; \
	  if [ $$result != pass ]; then failed=1; grep -m 5 'BENCH FAIL' $$log || tail -n 5 $$log; fi; \
	done;) \
	exit $$failed

# Release 1.1's RTL and every faulty copy must fail
eco2-test-selftest: eco2-test-selftest-release1.1 $(addprefix eco2-test-selftest-,$(ECO2_FAULTS))
	@test -n "$(ECO2_FAULTS)" || { echo "eco2-test-selftest: no faulty copies in eco/eco2/faults"; exit 1; }
	@cat $(ECO2_TEST_SELFTEST)/verdict.txt $(addsuffix /verdict.txt,$(addprefix $(ECO2_TEST_FAULTS)/,$(ECO2_FAULTS)))
	@! grep -q -v ': fails with ' $(ECO2_TEST_SELFTEST)/verdict.txt \
		$(addsuffix /verdict.txt,$(addprefix $(ECO2_TEST_FAULTS)/,$(ECO2_FAULTS)))

# Release 1.1's RTL with ECO 2's bench must fail at both periods, with a status read that shows done without fail
# or aborted as its first failure, and with such a read after a refused run too
ECO2_TEST_SELFTEST = $(ECO2_TEST)/release1.1

eco2-test-selftest-release1.1: eco1-source eco2-source
	@! cmp -s $(ECO1_SRC)/rtl/vireo_fprf_bist.sv $(ECO2_SRC)/rtl/vireo_fprf_bist.sv \
		|| { echo "eco2-test-selftest: release 1.1's BIST controller is the same as ECO 2's"; exit 1; }
	rm -rf $(ECO2_TEST_SELFTEST)
	mkdir -p $(ECO2_TEST_SELFTEST)
	cp -r $(ECO2_SRC)/tb $(ECO1_SRC)/rtl $(ECO2_TEST_SELFTEST)/
	$(call eco2_test_build,$(ECO2_TEST_SELFTEST),$(ECO2_TEST_SELFTEST)/tb,$(patsubst $(ECO1_SRC)/%,$(ECO2_TEST_SELFTEST)/%,$(ECO1_TB_RTL)))
	@dir=$(ECO2_TEST_SELFTEST); rm -f $$dir/verdict.txt; \
	for period in $(ECO2_TEST_PERIODS); do \
	  $(call eco2_test_run,$$dir,$$period,$(ECO2_TEST_RUN)); \
	  first=$$(grep -m 1 '^BENCH FAIL' $$log || true); \
	  starts=$$(sed -n 's/^NOTE reset starts with done read without fail or aborted, read phase \([01]\):/phase \1:/p' $$log \
	    | paste -s -d ';' -); \
	  refused=$$(sed -n 's/^NOTE $(ECO2_TEST_REFUSAL), read phase \([01]\):/phase \1:/p' $$log | paste -s -d ';' -); \
	  if [ $$result = FAIL ] && echo "$$first" | grep -q -E -x '$(ECO2_TEST_EXPECT)' && echo "$$refused" | grep -q 'E+'; \
	  then echo "release 1.1 $(ECO2_TEST_RUN) $$period ns: fails with $$first ($$starts; refused BIST $$refused; $$time_ms ms)" \
	    >> $$dir/verdict.txt; \
	  else echo "release 1.1 $(ECO2_TEST_RUN) $$period ns: $$result, first failure: $${first:-none}, refused BIST: $${refused:-no summary}" \
	    >> $$dir/verdict.txt; fi; \
	done; \
	cat $$dir/verdict.txt; \
	! grep -q -v ': fails with ' $$dir/verdict.txt

# Faulty copies
# Each patch in eco/eco2/faults/ is applied to a copy of ECO 2's bench and RTL, and the named run must fail at
# both periods with the named message as its first failure. Mutant 12 of the sign-off's draw on ECO 2 inverts
# done_prev in the APB block, so BIST_STATUS shows done one pclk edge late.
ECO2_FAULT_RUN_refused_core_reset := bist_reset_result
ECO2_FAULT_EXPECT_refused_core_reset := BENCH FAIL bist_reset_result cycle [0-9]+: refused BIST, core reset from E\+[0-9]+, read phase [01]: BIST_STATUS reads [0-9a-f]{8}, done without refused or aborted
ECO2_FAULT_RUN_mutant12_done_prev := bist_apb
ECO2_FAULT_EXPECT_mutant12_done_prev := BENCH FAIL bist_apb cycle [0-9]+: done edge, pclk edge 1 (before|after) iss_stall falls, read phase 0: BIST_STATUS reads [0-9a-f]{8} at pclk edge 3 after the done level rose, expected 00000002

.PHONY: $(addprefix eco2-test-selftest-,$(ECO2_FAULTS))

$(addprefix eco2-test-selftest-,$(ECO2_FAULTS)): eco2-test-selftest-%: eco2-source eco/eco2/faults/%.patch
	@test -n "$(ECO2_FAULT_RUN_$*)" || { echo "eco2-test-selftest: no run named for $*"; exit 1; }
	rm -rf $(ECO2_TEST_FAULTS)/$*
	mkdir -p $(ECO2_TEST_FAULTS)/$*
	cp -r $(ECO2_SRC)/tb $(ECO2_SRC)/rtl $(ECO2_TEST_FAULTS)/$*/
	patch -p1 -s -N -d $(ECO2_TEST_FAULTS)/$* < eco/eco2/faults/$*.patch
	$(call eco2_test_build,$(ECO2_TEST_FAULTS)/$*,$(ECO2_TEST_FAULTS)/$*/tb,$(patsubst $(ECO2_SRC)/%,$(ECO2_TEST_FAULTS)/$*/%,$(ECO2_TEST_RTL)))
	@dir=$(ECO2_TEST_FAULTS)/$*; rm -f $$dir/verdict.txt; \
	for period in $(ECO2_TEST_PERIODS); do \
	  $(call eco2_test_run,$$dir,$$period,$(ECO2_FAULT_RUN_$*)); \
	  first=$$(grep -m 1 '^BENCH FAIL' $$log || true); \
	  if [ $$result = FAIL ] && echo "$$first" | grep -q -E -x '$(ECO2_FAULT_EXPECT_$*)'; \
	  then echo "$* $(ECO2_FAULT_RUN_$*) $$period ns: fails with $$first ($$time_ms ms)" >> $$dir/verdict.txt; \
	  else echo "$* $(ECO2_FAULT_RUN_$*) $$period ns: $$result, first failure: $${first:-none}" >> $$dir/verdict.txt; fi; \
	done; \
	cat $$dir/verdict.txt; \
	! grep -q -v ': fails with ' $$dir/verdict.txt
