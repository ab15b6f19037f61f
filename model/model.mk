# Reference models: Murphi runs, the directed replay cases and the port model against the RTL across resets.
# `make -f model/model.mk model` needs Debian's rumur package, which this file never installs.

MODEL_DIR   ?= model
CASES_DIR   ?= tests/cases
MODEL_BUILD ?= build/model
PYTHON      ?= python3
RUMUR       ?= rumur
CC          ?= cc
MODEL_THREADS ?= 8
MODEL_LIMIT ?= 300

RUMUR_FLAGS = --quiet --threads $(MODEL_THREADS)
MODEL_CFLAGS = -std=c11 -O2 -mcx16

MURPHI_DIR = $(MODEL_BUILD)/murphi

.PHONY: model cases model-credit-link model-pipeline model-mutants

model: model-credit-link model-pipeline model-mutants

# A model passes only on the verifier's own "No error found"; a time-out, a crash or a missing tool fails.
# The recipes keep going after a failing command, since the top Makefile runs its shell with -e.
define run_murphi
	@mkdir -p $(MURPHI_DIR)
	@command -v $(RUMUR) >/dev/null || { echo "FAIL: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $(MURPHI_DIR)/$(1).c $(2)
	$(CC) $(MODEL_CFLAGS) -o $(MURPHI_DIR)/$(1) $(MURPHI_DIR)/$(1).c -lpthread
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_LIMIT) $(MURPHI_DIR)/$(1) > $(MURPHI_DIR)/$(1).log 2>&1 || status=$$?; \
	end=$$(date +%s); \
	grep -E "states, .* rules fired" $(MURPHI_DIR)/$(1).log | tail -1 || true; \
	if [ $$status -eq 0 ] && grep -q "No error found" $(MURPHI_DIR)/$(1).log; then \
	  echo "PASS: $(1) in $$((end - start)) s"; \
	else \
	  echo "FAIL: $(1) (exit $$status after $$((end - start)) s, log in $(MURPHI_DIR)/$(1).log)"; exit 1; \
	fi
endef

# A changed copy of a model that must fail with the named message
define murphi_expect_failure
	@mkdir -p $(MURPHI_DIR)
	sed -e '$(3)' $(2) > $(MURPHI_DIR)/$(1).m
	$(RUMUR) $(RUMUR_FLAGS) --output $(MURPHI_DIR)/$(1).c $(MURPHI_DIR)/$(1).m
	$(CC) $(MODEL_CFLAGS) -o $(MURPHI_DIR)/$(1) $(MURPHI_DIR)/$(1).c -lpthread
	@timeout $(MODEL_LIMIT) $(MURPHI_DIR)/$(1) > $(MURPHI_DIR)/$(1).log 2>&1 || true; \
	if grep -q '$(4)' $(MURPHI_DIR)/$(1).log; then \
	  echo "PASS: $(1) fails as expected ($(4))"; \
	else \
	  echo "FAIL: $(1) did not report '$(4)' (log in $(MURPHI_DIR)/$(1).log)"; exit 1; \
	fi
endef

model-credit-link:
	$(call run_murphi,credit_link,$(MODEL_DIR)/murphi/credit_link.m)
	$(call run_murphi,credit_link_depth3,$(MURPHI_DIR)/credit_link_depth3.m)

$(MURPHI_DIR)/credit_link_depth3.m: $(MODEL_DIR)/murphi/credit_link.m
	@mkdir -p $(MURPHI_DIR)
	sed -e 's/DEPTH: 2;/DEPTH: 3;/' -e 's/PATTERNS: 9;/PATTERNS: 27;/' $< > $@

model-credit-link: $(MURPHI_DIR)/credit_link_depth3.m

model-pipeline:
	$(call run_murphi,pipeline,$(MODEL_DIR)/murphi/pipeline.m)

# Each check is seen to fail once on a model with one rule taken out
model-mutants:
	$(call murphi_expect_failure,credit_link_no_seen_down,$(MODEL_DIR)/murphi/credit_link.m,s/SEEN_DOWN_RULE: true/SEEN_DOWN_RULE: false/,a transfer made before a reset was accepted)
	$(call murphi_expect_failure,credit_link_one_cycle_drop,$(MODEL_DIR)/murphi/credit_link.m,s/TWO_CYCLE_DROP: true/TWO_CYCLE_DROP: false/,a return for a request made before the last drop was accepted)
	$(call murphi_expect_failure,credit_link_no_owed_count,$(MODEL_DIR)/murphi/credit_link.m,s/OWED_COUNT: true/OWED_COUNT: false/,credits conserved while the link is up)
	$(call murphi_expect_failure,pipeline_no_write_bypass,$(MODEL_DIR)/murphi/pipeline.m,s/BYPASS_WRITE_PORTS: true/BYPASS_WRITE_PORTS: false/,operand is not the last value written)
	$(call murphi_expect_failure,pipeline_no_lrb_compare,$(MODEL_DIR)/murphi/pipeline.m,s/LRB_COMPARE_IN_R: true/LRB_COMPARE_IN_R: false/,operand is not the last value written)
	$(call murphi_expect_failure,pipeline_no_bubble_rule,$(MODEL_DIR)/murphi/pipeline.m,s/BUBBLE_RULE: true/BUBBLE_RULE: false/,one taken cycle after it was taken)

# Regenerate the replay cases and fail if they differ from the committed ones
cases:
	@rm -rf $(MODEL_BUILD)/cases
	@mkdir -p $(MODEL_BUILD)/cases
	$(PYTHON) $(MODEL_DIR)/gen_cases.py --out $(MODEL_BUILD)/cases
	@diff -r $(MODEL_BUILD)/cases $(CASES_DIR) > $(MODEL_BUILD)/cases.diff || \
	  { echo "FAIL: $(CASES_DIR) differs from the generator's output (see $(MODEL_BUILD)/cases.diff)"; exit 1; }
	@echo "PASS: $(CASES_DIR) matches the generator"

# The port model against the RTL across core resets
include $(MODEL_DIR)/reset_check/reset_check.mk
