# vireo_fprf: synthesis, floorplan, scan, placement and checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci-flow

DESIGN := vireo_fprf
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS ?= 8
# Threshold voltages of the layout's libraries, and spare cells for metal-only
# ECOs (1 inserts them); both set by the speed grade
VT_FLAVORS ?= LVT RVT
SPARES ?= 0
export FLOW_HOME DESIGN THREADS VT_FLAVORS SPARES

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
# Outline fixed at RTL freeze, from the floorplan of layout R5
DIE_WIDTH := 96.12
MACRO_COUNT := 12
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
MIN_CLOCK_ROUTING_LAYER := M4
TOP_SUPPLY_LAYER := M9

# Placement
PLACE_DENSITY := 0.65

# Clock tree and repair
CTS_MAX_SKEW := 40
MACRO_CLOCK_ADVANCE := 50
SETUP_SLACK_MARGIN := 0
HOLD_SLACK_MARGIN := 10
# Percent of each slew limit kept in hand: sign-off's extraction read slews
# up to 18% above the flow's own.
SLEW_MARGIN := 20
SDC_SHIFT := constraints/vireo_fprf_shift.sdc

# Routing
ROUTING_ADJUSTMENT := 0.25

# GDS
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
VT_TAG = $(patsubst SLVT,SL,$(patsubst LVT,L,$(patsubst RVT,R,$(1))))
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call VT_TAG,$(vt))_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_GDS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call VT_TAG,$(vt))_220121a.gds)
# The register-file macro is an abstract with no drawn layout.
GDS_ALLOW_EMPTY := fakeregfile_.*

export SDC = $(SDC_FUNC)
export MACRO_LIB CORE_UTILIZATION DIE_WIDTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER PLACE_DENSITY
export CTS_MAX_SKEW MACRO_CLOCK_ADVANCE SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SLEW_MARGIN SDC_SHIFT ROUTING_ADJUSTMENT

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
CTS_ODB := $(BUILD)/$(DESIGN)_cts.odb
CTS_DEF := $(BUILD)/$(DESIGN)_cts.def
REPAIR_ODB := $(BUILD)/$(DESIGN)_repair.odb
REPAIR_DEF := $(BUILD)/$(DESIGN)_repair.def
GROUTE_ODB := $(BUILD)/$(DESIGN)_groute.odb
GROUTE_DEF := $(BUILD)/$(DESIGN)_groute.def
CONGESTION_REPORT := $(BUILD)/$(DESIGN)_congestion.rpt
CONGESTION_PNG := $(BUILD)/$(DESIGN)_congestion.png
ROUTE_ODB := $(BUILD)/$(DESIGN)_route.odb
ROUTE_DEF := $(BUILD)/$(DESIGN)_route.def
DRC_REPORT := $(BUILD)/$(DESIGN)_route_drc.rpt
FINAL_ODB := $(BUILD)/$(DESIGN)_final.odb
FINAL_DEF := $(BUILD)/$(DESIGN)_final.def
FINAL_NETLIST := $(BUILD)/$(DESIGN)_final.v
FINAL_GDS := $(BUILD)/$(DESIGN)_final.gds
FINAL_PNG := $(BUILD)/$(DESIGN)_final.png
FINAL_TIMING := $(BUILD)/$(DESIGN)_final_timing.rpt
CLOCK_ARRIVALS := $(BUILD)/$(DESIGN)_clock_arrivals.tsv
CLOCK_SUMMARY := $(BUILD)/$(DESIGN)_clocks.txt

.PHONY: ci ci-function ci-flow model-reset-check-eco1 synth floorplan scan spares place stitch timing check-floorplan check-floorplan-selftest early clean-flow FORCE
.PHONY: cts repair global-route route finish gds clocks pictures layout signoff power-sources power-sources-check

ci-flow: timing check-floorplan check-floorplan-selftest
	@cat $(TIMING_SUMMARY)

# Continuous integration, the README's test command: the bench with its
# coverage and mutants, on the block's sources and on the patched copies of
# functional ECOs 1 and 2, the lock and design checks of the speed grade, the
# flow through global placement with its checks, equivalence of the placed
# netlist with the RTL, the constraints and taps of the placed design, the
# port model against both RTLs across core resets, the strict front end on
# ECO 2's RTL and ECO 2's own test, each with its self-test. Any failure
# stops it.
ci: ci-function ci-flow equivalence equivalence-selftest early model-reset-check model-reset-check-selftest model-reset-check-eco1 \
	rtl-strict rtl-strict-selftest eco2-test eco2-test-selftest
	@echo "ci: bench, coverage, mutants, flow, floorplan, equivalence, early, port model, strict front end and ECO 2 test checks passed"

ci-function: eco1-source eco2-source sg900-source sg900-eco2-source
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/eco1-function
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/eco2-function
	signoff run $(SG900_CONFIG) -D build=$(SG900) -D views=$(SG900)/views --only lock,design --out build/ci/sg900-function
	signoff run $(SG900_ECO2_CONFIG) --only lock,design --out build/ci/sg900-eco2-function

# ECO 1's sources in a build folder of their own
model-reset-check-eco1: eco1-source
	$(MAKE) --no-print-directory model-reset-check RESET_CHECK_RTL_LIST=$(ECO1_RTL_LIST) RESET_CHECK_BUILD=build/model_reset_check_eco1

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_ODB)
scan: $(SCAN_ODB)
spares: $(SPARES_ODB)
place: $(GLOBAL_ODB)
stitch: $(PLACED_ODB)
timing: $(TIMING_SUMMARY)
check-floorplan: $(FLOORPLAN_CHECK)
cts: $(CTS_ODB)
repair: $(REPAIR_ODB)
global-route: $(GROUTE_ODB) $(CONGESTION_PNG)
route: $(ROUTE_ODB)
finish: $(FINAL_GDS)
gds: $(FINAL_GDS)
clocks: $(CLOCK_SUMMARY)
pictures: $(FINAL_PNG) $(CONGESTION_PNG)

# The routed layout through GDS, with its clock figures and pictures
layout: $(FINAL_GDS) $(CLOCK_SUMMARY) $(FINAL_PNG) $(CONGESTION_PNG)
	@grep -h -E "^(cts|repair|global route|route|finish):" $(BUILD)/cts.log $(BUILD)/repair.log \
		$(BUILD)/global_route.log $(BUILD)/route.log $(BUILD)/finish.log
	@cat $(CLOCK_SUMMARY)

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

$(STAMPS)/floorplan: $(SYNTH_NETLIST) flow/floorplan.tcl flow/power_grid.tcl flow/libraries.tcl flow/settings.tcl $(SDC_FILES) $(MACRO_LIB) FORCE
	$(call write_stamp,$(CORE_UTILIZATION) $(DIE_WIDTH) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER))

# Scan flops
$(SCAN_ODB): $(STAMPS)/scan
	$(call timed,scan,IN_ODB=$(FLOORPLAN_ODB) OUT_ODB=$@ OUT_DEF=$(SCAN_DEF) \
		$(call run_layout,flow/scan.tcl) > $(BUILD)/scan.log 2>&1 || { tail -20 $(BUILD)/scan.log; exit 1; })
	@grep -h "^scan:" $(BUILD)/scan.log

$(STAMPS)/scan: $(FLOORPLAN_ODB) flow/scan.tcl flow/libraries.tcl $(MACRO_LIB) FORCE
	$(call write_stamp,)

# Spare cells for metal-only ECOs, placed in clusters before global placement
SPARES_ODB := $(BUILD)/$(DESIGN)_spares.odb
SPARES_DEF := $(BUILD)/$(DESIGN)_spares.def
PLACE_IN_ODB := $(if $(filter 1,$(SPARES)),$(SPARES_ODB),$(SCAN_ODB))

$(SPARES_ODB): $(STAMPS)/spares
	$(call timed,spares,IN_ODB=$(SCAN_ODB) OUT_ODB=$@ OUT_DEF=$(SPARES_DEF) \
		$(call run_layout,flow/spares.tcl) > $(BUILD)/spares.log 2>&1 || { tail -20 $(BUILD)/spares.log; exit 1; })
	@grep -h "^spares:" $(BUILD)/spares.log

$(STAMPS)/spares: $(SCAN_ODB) flow/spares.tcl flow/spare_sites.tcl flow/libraries.tcl FORCE
	$(call write_stamp,)

# Global placement
$(GLOBAL_ODB): $(STAMPS)/place
	$(call timed,place,IN_ODB=$(PLACE_IN_ODB) OUT_ODB=$@ OUT_DEF=$(GLOBAL_DEF) OUT_NETLIST=$(GLOBAL_NETLIST) \
		$(call run_layout,flow/place.tcl) > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; })

$(STAMPS)/place: $(PLACE_IN_ODB) flow/place.tcl $(LAYOUT_HOOKS) flow/libraries.tcl flow/settings.tcl $(SDC_FILES) $(MACRO_LIB) FORCE
	$(call write_stamp,$(PLACE_DENSITY) $(THREADS))

# Scan chains by location: the placed design
$(PLACED_ODB): $(STAMPS)/stitch
	$(call timed,stitch,IN_ODB=$(GLOBAL_ODB) OUT_ODB=$@ OUT_DEF=$(PLACED_DEF) OUT_NETLIST=$(PLACED_NETLIST) \
		$(call run_layout,flow/stitch.tcl) > $(BUILD)/stitch.log 2>&1 || { tail -20 $(BUILD)/stitch.log; exit 1; })
	@grep -h "^stitch:" $(BUILD)/stitch.log

$(STAMPS)/stitch: $(GLOBAL_ODB) flow/stitch.tcl flow/libraries.tcl flow/settings.tcl $(SDC_FILES) $(MACRO_LIB) FORCE
	$(call write_stamp,$(SLEW_MARGIN))

# Timing at the slow corner
$(TIMING_SUMMARY): $(STAMPS)/timing
	$(call timed,timing,IN_ODB=$(PLACED_ODB) REPORT=$(TIMING_REPORT) SUMMARY=$@ \
		$(call run_layout,flow/report_timing.tcl) > $(BUILD)/timing.log 2>&1 || { tail -20 $(BUILD)/timing.log; exit 1; })

$(STAMPS)/timing: $(PLACED_ODB) flow/report_timing.tcl flow/libraries.tcl flow/settings.tcl $(SDC_FILES) $(MACRO_LIB) FORCE
	$(call write_stamp,$(THREADS))

# Floorplan and scan targets held against the placed design
CHECK_SETTINGS = --utilization $(CORE_UTILIZATION) --aspect $(ASPECT_RATIO) --macros $(MACRO_COUNT) \
	--signal-layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) --supply-layer $(TOP_SUPPLY_LAYER)

# The starting utilization counts the spare cells where the layout has them.
CHECK_START_ODB = $(if $(filter 1,$(SPARES)),$(SPARES_ODB),$(SCAN_ODB))
CHECK_START_DEF = $(if $(filter 1,$(SPARES)),$(SPARES_DEF),$(SCAN_DEF))

$(FLOORPLAN_CHECK): $(PLACED_ODB) $(CHECK_START_ODB) scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py $(CHECK_SETTINGS) --start $(CHECK_START_DEF) $(PLACED_DEF) | tee $@.new
	@mv $@.new $@

# The check must reject a placed design with one macro turned R90, and one
# with a scan chain cut at its first stitch.
# $(call expect_failure,CASE,FAILED_CHECK)
define expect_failure
	@! cmp -s $(PLACED_DEF) $(BUILD)/selftest/$(1).def || { echo "selftest: $(1) is not altered"; exit 1; }
	@if $(PYTHON) scripts/check_floorplan.py $(CHECK_SETTINGS) --start $(CHECK_START_DEF) $(BUILD)/selftest/$(1).def > $(BUILD)/selftest/$(1).txt; then \
		echo "selftest: the check passed $(1)"; exit 1; \
	fi
	@grep "^FAIL $(2)" $(BUILD)/selftest/$(1).txt
endef

check-floorplan-selftest: $(PLACED_ODB) $(CHECK_START_ODB) scripts/check_floorplan.py
	@mkdir -p $(BUILD)/selftest
	sed -E 's/^( *- u_rf_b0_c0 fakeregfile_128x64 [^;]*\)) (N|FN) /\1 W /' $(PLACED_DEF) > $(BUILD)/selftest/rotated_macro.def
	$(call expect_failure,rotated_macro,macro orientation)
	sed '0,/ SI ) + USE SIGNAL ;/ s/( [^ ]* SI ) + USE SIGNAL ;/+ USE SIGNAL ;/' $(PLACED_DEF) > $(BUILD)/selftest/cut_chain.def
	$(call expect_failure,cut_chain,scan chains)
	sed -E '/^ *- VDD \( PIN VDD \)/,/^ *- VSS \( PIN VSS \)/{/ M9 [0-9]+ \+ SHAPE STRIPE \( (1[7-9]|2[0-9]|3[0-2])[0-9]{3} 0 \)/d}' \
		$(PLACED_DEF) > $(BUILD)/selftest/bare_pad.def
	$(call expect_failure,bare_pad,bump straps VDD M9)
	@echo "selftest: rotated macro, cut chain and VDD pad without M9 straps rejected"

# Back end
# Each stage reads the last checkpoint and both corners, and writes its own.
BACK_END_SCRIPTS := flow/corners.tcl flow/settings.tcl flow/stage_report.tcl $(LAYOUT_HOOKS)

# Clock trees, with the macro clocks hung on the clk tree early
$(CTS_ODB): $(STAMPS)/cts
	$(call timed,cts,IN_ODB=$(PLACED_ODB) OUT_ODB=$@ OUT_DEF=$(CTS_DEF) \
		$(call run_layout,flow/cts.tcl) > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; })
	@grep -h "^cts:" $(BUILD)/cts.log

$(STAMPS)/cts: $(PLACED_ODB) flow/cts.tcl $(BACK_END_SCRIPTS) $(SDC_FILES) $(MACRO_LIB) FORCE
	$(call write_stamp,$(CTS_MAX_SKEW) $(MACRO_CLOCK_ADVANCE) $(THREADS))

# Setup repair at SS, hold at FF, then hold in scan shift
$(REPAIR_ODB): $(STAMPS)/repair
	$(call timed,repair,IN_ODB=$(CTS_ODB) OUT_ODB=$@ OUT_DEF=$(REPAIR_DEF) \
		$(call run_layout,flow/repair.tcl) > $(BUILD)/repair.log 2>&1 || { tail -20 $(BUILD)/repair.log; exit 1; })
	@grep -h "^repair:" $(BUILD)/repair.log

$(STAMPS)/repair: $(CTS_ODB) flow/repair.tcl $(BACK_END_SCRIPTS) $(SDC_FILES) $(MACRO_LIB) FORCE
	$(call write_stamp,$(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(SLEW_MARGIN) $(THREADS))

# Global route and repair on its wires
$(GROUTE_ODB): $(STAMPS)/global_route
	$(call timed,global_route,IN_ODB=$(REPAIR_ODB) OUT_ODB=$@ OUT_DEF=$(GROUTE_DEF) CONGESTION_REPORT=$(CONGESTION_REPORT) \
		$(call run_layout,flow/global_route.tcl) > $(BUILD)/global_route.log 2>&1 || { tail -20 $(BUILD)/global_route.log; exit 1; })
	@grep -h -E "^global route:|GRT-9010|GRT-01" $(BUILD)/global_route.log

$(STAMPS)/global_route: $(REPAIR_ODB) flow/global_route.tcl $(BACK_END_SCRIPTS) $(SDC_FILES) $(MACRO_LIB) FORCE
	$(call write_stamp,$(ROUTING_ADJUSTMENT) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(SLEW_MARGIN) $(THREADS))

$(CONGESTION_REPORT): $(GROUTE_ODB)

$(CONGESTION_PNG): $(GROUTE_ODB) scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py $(GROUTE_DEF) $(CONGESTION_REPORT) $@

# Detailed route
$(ROUTE_ODB): $(STAMPS)/route
	$(call timed,route,IN_ODB=$(GROUTE_ODB) OUT_ODB=$@ OUT_DEF=$(ROUTE_DEF) DRC_REPORT=$(DRC_REPORT) \
		$(call run_layout,flow/route.tcl) > $(BUILD)/route.log 2>&1 || { tail -20 $(BUILD)/route.log; exit 1; })
	@grep -h "^route:" $(BUILD)/route.log

$(STAMPS)/route: $(GROUTE_ODB) flow/route.tcl $(BACK_END_SCRIPTS) $(SDC_FILES) $(MACRO_LIB) FORCE
	$(call write_stamp,$(THREADS))

# Fill, supplies, the final database, netlist and timing
$(FINAL_ODB): $(STAMPS)/finish
	$(call timed,finish,IN_ODB=$(ROUTE_ODB) OUT_ODB=$@ OUT_DEF=$(FINAL_DEF) OUT_NETLIST=$(FINAL_NETLIST) \
		TIMING_REPORT=$(FINAL_TIMING) CLOCK_REPORT=$(CLOCK_ARRIVALS) \
		$(call run_layout,flow/finish.tcl) > $(BUILD)/finish.log 2>&1 || { tail -20 $(BUILD)/finish.log; exit 1; })
	@grep -h "^finish:" $(BUILD)/finish.log

$(STAMPS)/finish: $(ROUTE_ODB) flow/finish.tcl $(BACK_END_SCRIPTS) $(SDC_FILES) $(MACRO_LIB) FORCE
	$(call write_stamp,$(THREADS))

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_TIMING) $(CLOCK_ARRIVALS): $(FINAL_ODB)

# GDS: the cells' own layouts merged into the routed DEF
$(FINAL_GDS): $(FINAL_ODB) scripts/merge_gds.py
	$(call timed,gds,$(PYTHON) scripts/merge_gds.py --tech $(KLAYOUT_TECH) $(addprefix --lef ,$(LAYOUT_LEFS)) \
		$(addprefix --gds ,$(CELL_GDS)) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN) $(FINAL_DEF) $@.new)
	@mv $@.new $@

# Skew and insertion delay by clock and corner
$(CLOCK_SUMMARY): $(FINAL_ODB) scripts/clock_report.py
	$(PYTHON) scripts/clock_report.py $(CLOCK_ARRIVALS) | tee $@.new
	@mv $@.new $@

$(FINAL_PNG): $(FINAL_ODB) scripts/layout_picture.py scripts/congestion_map.py
	$(PYTHON) scripts/layout_picture.py $(addprefix --lef ,$(LAYOUT_LEFS)) $(FINAL_DEF) $@

# Constraints and taps of the placed design, by the sign-off command
early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

# Grid estimate
# Each rail's static drop at placements on the bump grid, solved by the router
# on the routed database with the instance power of a sign-off power run. An
# estimate for the grid's design: GRID="M8/M9 width, spacing, M7 width, pitch"
# rebuilds the grid with other straps. Sign-off's IR check is the measurement.
GRID ?=
GRID_ESTIMATE_POWER ?= $(BUILD)/signoff/power/instances.tsv
GRID_ESTIMATE_MACRO_MW ?= 2.5
GRID_ESTIMATE_OFFSETS ?= 25,25 0,0 0,0,swapped 38.2,34.3 38.2,34.3,swapped 7.9,7.9 7.9,7.9,swapped \
	38.2,7.9 38.2,7.9,swapped 7.9,34.3 7.9,34.3,swapped

empty :=
space := $(empty) $(empty)
GRID_ESTIMATE_OUT = $(BUILD)/grid_estimate/$(if $(GRID),grid_$(subst $(space),_,$(GRID)),layout)

.PHONY: grid-estimate
grid-estimate: $(FINAL_ODB) $(FINAL_DEF) scripts/grid_estimate.py flow/grid_estimate.tcl flow/power_grid.tcl
	@test -f $(GRID_ESTIMATE_POWER) || { echo "grid-estimate: no instance power report $(GRID_ESTIMATE_POWER)"; exit 1; }
	@mkdir -p $(dir $(GRID_ESTIMATE_OUT))
	$(PYTHON) scripts/grid_estimate.py --tool "$(call run_layout,)" --script flow/grid_estimate.tcl \
		--odb $(FINAL_ODB) --def $(FINAL_DEF) --power $(GRID_ESTIMATE_POWER) --macro-mw $(GRID_ESTIMATE_MACRO_MW) --grid "$(GRID)" \
		--out $(GRID_ESTIMATE_OUT) --jobs 4 --threads 2 $(GRID_ESTIMATE_OFFSETS) > $(GRID_ESTIMATE_OUT).txt
	@cat $(GRID_ESTIMATE_OUT).txt

# IR feed points
# The committed feed points are generated from the routed DEF and must match
# the layout that is signed off. The first line names the DEF file, which an
# ECO layout names after itself, so it is left out of the comparison.
POWER_SOURCES := signoff/$(DESIGN).power.toml

power-sources: $(FINAL_DEF) signoff/power_sources.py
	$(PYTHON) signoff/power_sources.py $(FINAL_DEF) $(POWER_SOURCES)

power-sources-check: $(FINAL_DEF) signoff/power_sources.py
	$(PYTHON) signoff/power_sources.py $(FINAL_DEF) $(BUILD)/power_sources.toml
	@cmp -s <(tail -n +2 $(BUILD)/power_sources.toml) <(tail -n +2 $(POWER_SOURCES)) || \
	  { echo "power-sources-check: $(POWER_SOURCES) does not match $(FINAL_DEF); run make power-sources"; exit 1; }

# The whole sign-off of the routed layout, then the project's own checks of
# what the command does not measure, each with its self-test, and then the
# same for the layouts of functional ECO 1 built on it (eco/eco1.mk) and of
# ECO 2 built on that (eco/eco2.mk), for the speed grade's layout
# (flow/sg900.mk) and for ECO 2 on the grade's layout (eco/sg900_eco2.mk)
SIGNOFF_OUT = $(BUILD)/signoff
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=
OWN_CHECKS := scan-flush scan-flush-selftest four-state-reset four-state-reset-selftest \
	own-checks checks-selftest power-workloads power-ratios power-ratios-selftest views-check views-check-selftest \
	views-sdc-check views-sdc-check-selftest

# The views are built first, since the sign-off run compares them with the
# committed ones. The grade's layout and views are prerequisites too, so
# that make -j2 builds them beside the block's. The sign-off runs and the own
# checks then go one at a time, as they were run singly before.
signoff: layout power-sources-check views sg900
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -D views=$(VIEWS) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
		|| status=1; \
	$(MAKE) -j1 --no-print-directory -k $(OWN_CHECKS) || status=1; \
	$(MAKE) -j1 --no-print-directory eco1-signoff || status=1; \
	$(MAKE) -j1 --no-print-directory eco2-signoff || status=1; \
	$(MAKE) -j1 --no-print-directory sg900-signoff || status=1; \
	$(MAKE) -j1 --no-print-directory sg900-eco2-signoff || status=1; \
	if [ $$status = 0 ]; then echo "signoff: the command and every own check passed on all five layouts"; \
	else echo "signoff: a check failed, see above"; fi; \
	exit $$status

clean-flow:
	rm -rf $(BUILD) $(MACRO_LIB)

FORCE:

# Own checks, power workloads and hand-off views, after the checkpoint names
-include tb/netlist.mk
-include scripts/bist.mk
-include scripts/checks.mk
-include signoff/power.mk
-include flow/views.mk
-include signoff/ir_offsets.mk
-include eco/eco1.mk
-include eco/eco2.mk
-include eco/eco2_test.mk
-include scripts/rtl_strict.mk
-include eco/bench1.mk
-include flow/sg900.mk
-include eco/sg900_eco2.mk
-include flow/spare_grid.mk
-include flow/sg900_metal.mk
