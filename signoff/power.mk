# Power of the three workloads, macro enable duty, the specification's ratios and the summary

POWER_BUILD := $(BUILD)/power
POWER_WORKLOADS := workload partial idle
POWER_JOBS ?= 4
POWER_CHECKS ?= power,ir
POWER_SUMMARY := doc/power_summary.rst

DUTY_BUILD := $(POWER_BUILD)/duty
DUTY_TOP := vireo_fprf_duty_probe
DUTY_PROBE := tb/vireo_fprf_duty_probe.sv
DUTY_LOGS := $(foreach workload,$(POWER_WORKLOADS),$(DUTY_BUILD)/$(workload).log)

include tools/power_sim.mk

# The specification's estimate of an enabled macro, in mW
POWER_MACRO_MW ?= 2.5
RATIO_INPUTS = $(foreach workload,$(POWER_WORKLOADS),--report $(workload)=$(POWER_BUILD)/$(workload)/report.json \
	--duty $(workload)=$(DUTY_BUILD)/$(workload).log) --layout-def $(FINAL_DEF) --macro-mw $(POWER_MACRO_MW)

.PHONY: power-workloads power-duty power-ratios power-ratios-selftest power-summary

# Sign-off power and IR of the routed layout, one run per workload, side by side
power-workloads:
	@test -f $(FINAL_DEF) -a -f $(FINAL_NETLIST) || { echo "power-workloads: no routed layout in $(BUILD)"; exit 1; }
	@mkdir -p $(POWER_BUILD)
	@for workload in $(POWER_WORKLOADS); do \
	  ( start=$$(date +%s); \
	    signoff run $(SIGNOFF_CONFIG) --only $(POWER_CHECKS) -D build=$(BUILD) -D workload=$$workload -j $(POWER_JOBS) \
	      --out $(POWER_BUILD)/$$workload > $(POWER_BUILD)/$$workload.log 2>&1 && status=0 || status=$$?; \
	    echo "$$status $$(( $$(date +%s) - start ))" > $(POWER_BUILD)/$$workload.status ) & \
	done; \
	wait; \
	failed=0; \
	for workload in $(POWER_WORKLOADS); do \
	  read status seconds < $(POWER_BUILD)/$$workload.status; \
	  printf '%-9s exit %d  %5d s  %s\n' $$workload $$status $$seconds "$$(tail -n 1 $(POWER_BUILD)/$$workload.log)"; \
	  [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# Enable duty of each macro over the power window, from the RTL
# The first run finds the window that the bench prints, the second counts over it.
power-duty: $(DUTY_LOGS)

DUTY_SIM := $(DUTY_BUILD)/obj/duty

$(DUTY_SIM): $(TB_RTL) $(TB_MACRO_MODEL) $(TB_FILES) tb/vireo_fprf_tb_runs.svh $(DUTY_PROBE) tools/power_sim.mk
	$(call build_duty_sim,$(DUTY_BUILD))

$(DUTY_BUILD)/%.log: $(DUTY_SIM)
	$(call run_duty_sim,$(DUTY_BUILD),$*,,$(DUTY_BUILD)/$*.window.log)
	from=$$(awk '$$1 == "FIGURE" && $$2 == "power_from_ns" {print $$3}' $(DUTY_BUILD)/$*.window.log); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "power_to_ns" {print $$3}' $(DUTY_BUILD)/$*.window.log); \
	test -n "$$from" -a -n "$$to" || { echo "power-duty: the $* run printed no power window"; exit 1; }; \
	$(call run_duty_sim,$(DUTY_BUILD),$*,+duty_from_ns=$$from +duty_to_ns=$$to,$@.new)
	@grep -q '^BENCH PASS' $@.new && ! grep -q 'BENCH FAIL' $@.new || { echo "power-duty: the $* run did not pass"; exit 1; }
	@mv $@.new $@
	@grep '^DUTY window' $@

# Ratios of the specification from the three sign-off reports and the duty
power-ratios: $(DUTY_LOGS) scripts/power_ratios.py
	$(PYTHON) scripts/power_ratios.py $(RATIO_INPUTS) | tee $(POWER_BUILD)/ratios.txt

# The ratio script must refuse each bad input below, each for its own reason
SELFTEST := $(POWER_BUILD)/selftest
REPORT_OF = $(POWER_BUILD)/$(1)/report.json
DUTY_OF = $(DUTY_BUILD)/$(1).log

# $(call ratio_must_fail,CASE,EXPECTED_MESSAGE,INPUTS)
define ratio_must_fail
	@if $(PYTHON) scripts/power_ratios.py $(3) > $(SELFTEST)/$(1).txt 2>&1; then \
	  echo "power-ratios-selftest: $(1) passed"; exit 1; \
	fi
	@grep -q "$(2)" $(SELFTEST)/$(1).txt || { echo "power-ratios-selftest: $(1) failed for another reason"; \
	  cat $(SELFTEST)/$(1).txt; exit 1; }
	@echo "power-ratios-selftest: $(1) rejected: $$(grep -m 1 "$(2)" $(SELFTEST)/$(1).txt)"
endef

# A copy of one workload's report, edited, beside that run's netlist activity
# $(call edit_report,WORKLOAD,CASE,PYTHON_STATEMENT) with report, figures and full in scope
define edit_report
	@mkdir -p $(SELFTEST)/$(2)
	ln -sfn $(abspath $(POWER_BUILD)/$(1)/activity) $(SELFTEST)/$(2)/activity
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); figures = report["figures"]; \
	  full = json.load(open(sys.argv[3]))["figures"]; $(3); json.dump(report, open(sys.argv[2], "w"))' \
	  $(call REPORT_OF,$(1)) $(SELFTEST)/$(2)/report.json $(call REPORT_OF,workload)
endef

power-ratios-selftest: $(DUTY_LOGS) scripts/power_ratios.py
	@mkdir -p $(SELFTEST)
	$(call edit_report,idle,no_macro_figure,figures.pop("macro_power_mw"))
	$(call ratio_must_fail,no_macro_figure,no figure macro_power_mw,\
	  $(subst $(call REPORT_OF,idle),$(SELFTEST)/no_macro_figure/report.json,$(RATIO_INPUTS)))
	$(call ratio_must_fail,swapped_reports,but it is the power check of +test=idle,\
	  $(subst workload=$(POWER_BUILD)/workload/,workload=$(POWER_BUILD)/idle/,\
	  $(subst idle=$(POWER_BUILD)/idle/,idle=$(POWER_BUILD)/workload/,$(RATIO_INPUTS))))
	grep -v '^DUTY u_rf_b1_c5 ' $(call DUTY_OF,partial) > $(SELFTEST)/cut_duty.log
	$(call ratio_must_fail,cut_duty,no duty for u_rf_b1_c5,$(subst $(call DUTY_OF,partial),$(SELFTEST)/cut_duty.log,$(RATIO_INPUTS)))
	sed 's/^\(DUTY u_rf_b0_c0 read [0-9]*\) write/\1 writes/' $(call DUTY_OF,partial) > $(SELFTEST)/garbled_duty.log
	$(call ratio_must_fail,garbled_duty,unparsed duty line,\
	  $(subst $(call DUTY_OF,partial),$(SELFTEST)/garbled_duty.log,$(RATIO_INPUTS)))
	sed 's/^DUTY u_rf_b1_c0 read [0-9]* write 0 enabled [0-9]*/DUTY u_rf_b1_c0 read 0 write 0 enabled 0/' \
	  $(call DUTY_OF,partial) > $(SELFTEST)/foreign_duty.log
	$(call ratio_must_fail,foreign_duty,its pins in the routed netlist,\
	  $(subst $(call DUTY_OF,partial),$(SELFTEST)/foreign_duty.log,$(RATIO_INPUTS)))
	$(call edit_report,idle,idle_over,\
	  figures["power_mw"] = figures["macro_power_mw"] + 0.16 * (full["power_mw"] - full["macro_power_mw"]))
	$(call ratio_must_fail,idle_over,MISS idle,$(subst $(call REPORT_OF,idle),$(SELFTEST)/idle_over/report.json,$(RATIO_INPUTS)))
	@echo "power-ratios-selftest: every bad input rejected"

# One-page power and IR summary for chip integration, generated
# SUMMARY_PLACEMENTS names IR offset runs of the same layout (make ir-offsets)
# whose drops join the summary, such as the worst placements.
SUMMARY_PLACEMENTS ?=
power-summary: $(DUTY_LOGS) scripts/power_summary.py scripts/power_ratios.py
	$(PYTHON) scripts/power_summary.py $(RATIO_INPUTS) $(addprefix --placement ,$(SUMMARY_PLACEMENTS)) \
		--layout-stamps $(STAMPS) --output $(POWER_SUMMARY)
