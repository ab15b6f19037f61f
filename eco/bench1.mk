# Bench correction 1 for release 2.0: the patches in eco/bench1/ are applied to
# a copy of ECO 1's patched bench under build/bench1/src/tb. Only the grade's
# sign-off configuration runs that copy.

BENCH1 ?= build/bench1
BENCH1_SRC := $(BENCH1)/src
BENCH1_PATCHES := $(sort $(wildcard eco/bench1/*.patch))
BENCH1_TB := $(BENCH1_SRC)/tb/vireo_fprf_tb.sv

.PHONY: bench1-source
bench1-source: $(BENCH1_TB)

# Corrected copy
# ECO 1's copy stands for the base files, since its stamp follows their
# content. The copy is made afresh whenever a patch or that stamp changes.
$(BENCH1_TB): $(BENCH1)/stamps/source $(ECO1_DESIGN)
	rm -rf $(BENCH1_SRC)/tb
	mkdir -p $(BENCH1_SRC)
	cp -r $(ECO1_SRC)/tb $(BENCH1_SRC)/
	for patch in $(BENCH1_PATCHES); do patch -p1 -s -N -d $(BENCH1_SRC) < $$patch || exit 1; done
	touch $@
	@echo "bench1: $(words $(BENCH1_PATCHES)) patches applied in $(BENCH1_SRC)"

$(BENCH1)/stamps/source: $(BENCH1_PATCHES) $(ECO1)/stamps/source eco/bench1.mk FORCE
	$(call write_stamp,)

# Faulty copies
# Each patch in eco/bench1/faults/ is applied to a copy of the corrected bench
# and of release 1.1's RTL, and the named run must fail at both periods with
# the named message as its first failure. @GROUP@ stands for the group that
# the run names as the last one presented before rst_n falls.
BENCH1_SELFTEST := $(BENCH1)/selftest
BENCH1_FAULTS := $(basename $(notdir $(sort $(wildcard eco/bench1/faults/*.patch))))
BENCH1_FAULT_PERIODS := 1.25 1.111

BENCH1_RUN_n3_late_result := workload
BENCH1_EXPECT_n3_late_result := BENCH FAIL workload cycle [0-9]+: group [0-9]+ slot [01] reads f[0-9]+ before the FMA result taken 7 groups earlier
BENCH1_RUN_n3_late_result_reset := idle
BENCH1_EXPECT_n3_late_result_reset := BENCH FAIL idle cycle [0-9]+: group @GROUP@ slot 0 reads f40 before the FMA result taken 7 groups earlier
BENCH1_RUN_n4_sample_line1 := resets
BENCH1_EXPECT_n4_sample_line1 := BENCH FAIL resets cycle [0-9]+: core reset inside the handshake, request in line 2: BIST_STATUS reads [0-9a-f]+, expected done and aborted
BENCH1_RUN_n4_sample_line3 := resets
BENCH1_EXPECT_n4_sample_line3 := BENCH FAIL resets cycle [0-9]+: core reset inside the handshake, request in line 3: iss_stall never rose
BENCH1_RUN_n4_start_when_high := resets
BENCH1_EXPECT_n4_start_when_high := BENCH FAIL resets cycle [0-9]+: core reset inside the handshake, request in line 2: BIST_STATUS reads [0-9a-f]+, expected done and aborted

.PHONY: bench1-selftest $(addprefix bench1-selftest-,$(BENCH1_FAULTS))

bench1-selftest: $(addprefix bench1-selftest-,$(BENCH1_FAULTS))
	@test -n "$(BENCH1_FAULTS)" || { echo "bench1-selftest: no faulty copies in eco/bench1/faults"; exit 1; }
	@cat $(addsuffix /verdict.txt,$(addprefix $(BENCH1_SELFTEST)/,$(BENCH1_FAULTS)))
	@! grep -q -v ': fails with ' $(addsuffix /verdict.txt,$(addprefix $(BENCH1_SELFTEST)/,$(BENCH1_FAULTS)))

$(addprefix bench1-selftest-,$(BENCH1_FAULTS)): bench1-selftest-%: bench1-source eco/bench1/faults/%.patch
	@test -n "$(BENCH1_RUN_$*)" || { echo "bench1-selftest: no run named for $*"; exit 1; }
	rm -rf $(BENCH1_SELFTEST)/$*
	mkdir -p $(BENCH1_SELFTEST)/$*
	cp -r $(BENCH1_SRC)/tb $(ECO1_SRC)/rtl $(BENCH1_SELFTEST)/$*/
	patch -p1 -s -N -d $(BENCH1_SELFTEST)/$* < eco/bench1/faults/$*.patch
	$(MAKE) --no-print-directory sim-build TB_BUILD=$(BENCH1_SELFTEST)/$* \
		TB_FILES=$(BENCH1_SELFTEST)/$*/tb/vireo_fprf_tb.sv TB_INCLUDE=$(BENCH1_SELFTEST)/$*/tb \
		TB_RTL="$(patsubst $(ECO1_SRC)/%,$(BENCH1_SELFTEST)/$*/%,$(ECO1_TB_RTL))"
	@dir=$(BENCH1_SELFTEST)/$*; rm -f $$dir/verdict.txt; \
	for period in $(BENCH1_FAULT_PERIODS); do \
	  log=$$dir/$(BENCH1_RUN_$*)_$$period.log; status=0; \
	  $$dir/obj/$(TB_TOP) +verilator+quiet +test=$(BENCH1_RUN_$*) +period_ns=$$period > $$log 2>&1 || status=$$?; \
	  $(call tb_verdict,$$status,$$log); \
	  group=$$(sed -n 's/^NOTE group \([0-9]*\) is the last presented before rst_n falls$$/\1/p' $$log | head -1); \
	  expect='$(BENCH1_EXPECT_$*)'; \
	  case "$$expect" in *@GROUP@*) [ -n "$$group" ] || group=missing; expect=$$(echo "$$expect" | sed "s/@GROUP@/$$group/");; esac; \
	  first=$$(grep -m 1 '^BENCH FAIL' $$log || true); \
	  if [ $$result = FAIL ] && echo "$$first" | grep -q -E -x "$$expect"; \
	  then echo "$* $(BENCH1_RUN_$*) $$period: fails with $$first" >> $$dir/verdict.txt; \
	  else echo "$* $(BENCH1_RUN_$*) $$period: $$result, first failure: $${first:-none}" >> $$dir/verdict.txt; fi; \
	done; \
	cat $$dir/verdict.txt; \
	! grep -q -v ': fails with ' $$dir/verdict.txt

# Seed sweep
# make bench1-sweep runs the corrected bench on release 1.1's sources.
# BENCH1_SWEEP_SOURCES=1.0 takes release 1.0's RTL, where only the runs whose
# tasks ECO 1's bench patch leaves as they are can pass, since apb and resets
# gained its sticky-bit clears. BENCH1_SWEEP_BENCH=eco1 takes ECO 1's bench
# without the correction.
BENCH1_SWEEP_SOURCES ?= 1.1
BENCH1_SWEEP_BENCH ?= corrected
BENCH1_SWEEP_PERIODS ?= 1.25,1.111
BENCH1_SWEEP_SEEDS ?= 1:200
BENCH1_SWEEP_JOBS ?= 6
BENCH1_UNCHANGED_RUNS := $(filter-out apb resets,$(TB_RUNS))
BENCH1_SWEEP_RUNS ?= $(if $(filter 1.0,$(BENCH1_SWEEP_SOURCES)),$(BENCH1_UNCHANGED_RUNS),$(TB_RUNS))
BENCH1_SWEEP_OUT := $(BENCH1)/sweep/$(BENCH1_SWEEP_BENCH)_$(BENCH1_SWEEP_SOURCES)
BENCH1_SWEEP_TB := $(if $(filter eco1,$(BENCH1_SWEEP_BENCH)),$(ECO1_SRC)/tb,$(BENCH1_SRC)/tb)
BENCH1_SWEEP_RTL = $(if $(filter 1.0,$(BENCH1_SWEEP_SOURCES)),$(TB_RTL),$(ECO1_TB_RTL))
BENCH1_SWEEP_FLAGS := $(if $(filter 1.0,$(BENCH1_SWEEP_SOURCES)),--plusarg +id_revision=01)
bench1_comma := ,
bench1_space := $(subst ,, )

.PHONY: bench1-sweep
bench1-sweep: bench1-source scripts/bench_sweep.py
	$(MAKE) --no-print-directory sim-build TB_BUILD=$(BENCH1_SWEEP_OUT)/bench \
		TB_FILES=$(BENCH1_SWEEP_TB)/vireo_fprf_tb.sv TB_INCLUDE=$(BENCH1_SWEEP_TB) TB_RTL="$(BENCH1_SWEEP_RTL)"
	$(PYTHON) scripts/bench_sweep.py --binary $(BENCH1_SWEEP_OUT)/bench/obj/$(TB_TOP) \
		--runs $(subst $(bench1_space),$(bench1_comma),$(strip $(BENCH1_SWEEP_RUNS))) --periods $(BENCH1_SWEEP_PERIODS) \
		--seeds $(BENCH1_SWEEP_SEEDS) $(BENCH1_SWEEP_FLAGS) --jobs $(BENCH1_SWEEP_JOBS) --out $(BENCH1_SWEEP_OUT)/runs
