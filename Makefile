# vireo_fprf: synthesis, floorplan, scan, placement and checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci-flow

DESIGN := vireo_fprf
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS ?= 8
export FLOW_HOME DESIGN THREADS

BUILD := build/flow
VIEWS := build/views
STAMPS := $(BUILD)/stamps

# Design and constraints
RTL_LIST := rtl/rtl.f
RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_LIST) 2>/dev/null)
SDC_FUNC := constraints/vireo_fprf_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
MACRO_SOURCE := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
MACRO_LIB := $(VIEWS)/fakeregfile_128x64.lib
SIGNOFF_CONFIG := signoff/vireo_fprf.toml

# Floorplan
CORE_UTILIZATION := 0.54
ASPECT_RATIO := 2
MACRO_COUNT := 12
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
MIN_CLOCK_ROUTING_LAYER := M4
TOP_SUPPLY_LAYER := M9

# Placement
PLACE_DENSITY := 0.65

export SDC = $(SDC_FUNC)
export MACRO_LIB CORE_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER PLACE_DENSITY

include tools/tools.mk
-include tb/tb.mk
-include model/model.mk

# Checkpoints
SYNTH_NETLIST := $(BUILD)/$(DESIGN)_synth.v
FLOORPLAN_ODB := $(BUILD)/$(DESIGN)_floorplan.odb
FLOORPLAN_DEF := $(BUILD)/$(DESIGN)_floorplan.def
SCAN_ODB := $(BUILD)/$(DESIGN)_scan.odb
SCAN_DEF := $(BUILD)/$(DESIGN)_scan.def
GLOBAL_ODB := $(BUILD)/$(DESIGN)_global.odb
GLOBAL_DEF := $(BUILD)/$(DESIGN)_global.def
GLOBAL_NETLIST := $(BUILD)/$(DESIGN)_global.v
PLACED_ODB := $(BUILD)/$(DESIGN)_placed.odb
PLACED_DEF := $(BUILD)/$(DESIGN)_placed.def
PLACED_NETLIST := $(BUILD)/$(DESIGN)_placed.v
TIMING_REPORT := $(BUILD)/$(DESIGN)_placed_timing.rpt
TIMING_SUMMARY := $(BUILD)/$(DESIGN)_placed_summary.txt
FLOORPLAN_CHECK := $(BUILD)/$(DESIGN)_floorplan_check.txt

.PHONY: ci ci-function ci-flow synth floorplan scan place stitch timing check-floorplan check-floorplan-selftest early clean-flow FORCE

ci-flow: timing check-floorplan check-floorplan-selftest
	@cat $(TIMING_SUMMARY)

# Continuous integration, the README's test command: the bench with its
# mutants, the flow through global placement with its checks, equivalence of
# the placed netlist with the RTL, and the constraints and taps of the placed
# design. Any failure stops it.
ci: ci-function ci-flow eqcheck eqcheck-selftest early
	@echo "ci: function, flow, floorplan, equivalence and early checks passed"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/ci/function

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_ODB)
scan: $(SCAN_ODB)
place: $(GLOBAL_ODB)
stitch: $(PLACED_ODB)
timing: $(TIMING_SUMMARY)
check-floorplan: $(FLOORPLAN_CHECK)

# Wall time of a recipe line, printed after it
# $(call timed,STAGE,COMMAND)
timed = start=$$(date +%s); $(2); echo "$(1): $$(( $$(date +%s) - start )) s"

# Content stamps
# Each stage depends on a stamp that lists the checksums of its inputs and
# settings. The stamp is rewritten only when that list changes, so a touched
# file or a fresh checkout reruns nothing whose content is unchanged.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "settings $(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Macro view without power tables
$(MACRO_LIB): $(STAMPS)/macro_lib
	$(PYTHON) scripts/strip_macro_power.py $(MACRO_SOURCE) $@

$(STAMPS)/macro_lib: scripts/strip_macro_power.py $(MACRO_SOURCE) FORCE
	$(call write_stamp,)

# Synthesis
$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(BUILD)/synth
	$(call timed,synth,$(call run_synthesis,$@,$(BUILD)/synth) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; })
	@grep -h "FLOW-040" $(BUILD)/synth.log || true

$(STAMPS)/synth: $(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(MACRO_LIB) FORCE
	$(call write_stamp,$(THREADS))

# Floorplan: outline, macros, pins, taps and power grid
$(FLOORPLAN_ODB): $(STAMPS)/floorplan
	$(call timed,floorplan,NETLIST=$(SYNTH_NETLIST) OUT_ODB=$@ OUT_DEF=$(FLOORPLAN_DEF) \
		$(call run_layout,flow/floorplan.tcl) > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; })
	@grep -h "^floorplan:" $(BUILD)/floorplan.log

$(STAMPS)/floorplan: $(SYNTH_NETLIST) flow/floorplan.tcl flow/libraries.tcl flow/settings.tcl $(SDC_FILES) $(MACRO_LIB) FORCE
	$(call write_stamp,$(CORE_UTILIZATION) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER))

# Scan flops
$(SCAN_ODB): $(STAMPS)/scan
	$(call timed,scan,IN_ODB=$(FLOORPLAN_ODB) OUT_ODB=$@ OUT_DEF=$(SCAN_DEF) \
		$(call run_layout,flow/scan.tcl) > $(BUILD)/scan.log 2>&1 || { tail -20 $(BUILD)/scan.log; exit 1; })
	@grep -h "^scan:" $(BUILD)/scan.log

$(STAMPS)/scan: $(FLOORPLAN_ODB) flow/scan.tcl flow/libraries.tcl $(MACRO_LIB) FORCE
	$(call write_stamp,)

# Global placement
$(GLOBAL_ODB): $(STAMPS)/place
	$(call timed,place,IN_ODB=$(SCAN_ODB) OUT_ODB=$@ OUT_DEF=$(GLOBAL_DEF) OUT_NETLIST=$(GLOBAL_NETLIST) \
		$(call run_layout,flow/place.tcl) > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; })

$(STAMPS)/place: $(SCAN_ODB) flow/place.tcl flow/libraries.tcl flow/settings.tcl $(SDC_FILES) $(MACRO_LIB) FORCE
	$(call write_stamp,$(PLACE_DENSITY) $(THREADS))

# Scan chains by location: the placed design
$(PLACED_ODB): $(STAMPS)/stitch
	$(call timed,stitch,IN_ODB=$(GLOBAL_ODB) OUT_ODB=$@ OUT_DEF=$(PLACED_DEF) OUT_NETLIST=$(PLACED_NETLIST) \
		$(call run_layout,flow/stitch.tcl) > $(BUILD)/stitch.log 2>&1 || { tail -20 $(BUILD)/stitch.log; exit 1; })
	@grep -h "^stitch:" $(BUILD)/stitch.log

$(STAMPS)/stitch: $(GLOBAL_ODB) flow/stitch.tcl flow/libraries.tcl $(MACRO_LIB) FORCE
	$(call write_stamp,)

# Timing at the slow corner
$(TIMING_SUMMARY): $(STAMPS)/timing
	$(call timed,timing,IN_ODB=$(PLACED_ODB) REPORT=$(TIMING_REPORT) SUMMARY=$@ \
		$(call run_layout,flow/report_timing.tcl) > $(BUILD)/timing.log 2>&1 || { tail -20 $(BUILD)/timing.log; exit 1; })

$(STAMPS)/timing: $(PLACED_ODB) flow/report_timing.tcl flow/libraries.tcl flow/settings.tcl $(SDC_FILES) $(MACRO_LIB) FORCE
	$(call write_stamp,$(THREADS))

# Floorplan and scan targets held against the placed design
CHECK_SETTINGS = --utilization $(CORE_UTILIZATION) --aspect $(ASPECT_RATIO) --macros $(MACRO_COUNT) \
	--signal-layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) --supply-layer $(TOP_SUPPLY_LAYER)

$(FLOORPLAN_CHECK): $(PLACED_ODB) $(SCAN_ODB) scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py $(CHECK_SETTINGS) --start $(SCAN_DEF) $(PLACED_DEF) | tee $@.new
	@mv $@.new $@

# The check must reject a placed design with one macro turned R90, and one
# with a scan chain cut at its first stitch.
# $(call expect_failure,CASE,FAILED_CHECK)
define expect_failure
	@! cmp -s $(PLACED_DEF) $(BUILD)/selftest/$(1).def || { echo "selftest: $(1) is not altered"; exit 1; }
	@if $(PYTHON) scripts/check_floorplan.py $(CHECK_SETTINGS) --start $(SCAN_DEF) $(BUILD)/selftest/$(1).def > $(BUILD)/selftest/$(1).txt; then \
		echo "selftest: the check passed $(1)"; exit 1; \
	fi
	@grep "^FAIL $(2)" $(BUILD)/selftest/$(1).txt
endef

check-floorplan-selftest: $(PLACED_ODB) $(SCAN_ODB) scripts/check_floorplan.py
	@mkdir -p $(BUILD)/selftest
	sed -E 's/^( *- u_rf_b0_c0 fakeregfile_128x64 [^;]*\)) (N|FN) /\1 W /' $(PLACED_DEF) > $(BUILD)/selftest/rotated_macro.def
	$(call expect_failure,rotated_macro,macro orientation)
	sed '0,/ SI ) + USE SIGNAL ;/ s/( [^ ]* SI ) + USE SIGNAL ;/+ USE SIGNAL ;/' $(PLACED_DEF) > $(BUILD)/selftest/cut_chain.def
	$(call expect_failure,cut_chain,scan chains)
	@echo "selftest: rotated macro and cut chain rejected"

# Constraints and taps of the placed design, by the sign-off command
early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

clean-flow:
	rm -rf $(BUILD) $(MACRO_LIB)

FORCE:
