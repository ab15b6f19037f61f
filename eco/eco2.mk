# Functional ECO 2 on release 1.1: the BIST result bits kept through a core
# reset, and the BIST controller's declarations ahead of their first use. The
# patches in eco/eco2/ are applied after ECO 1's to a copy of the sources under
# build/eco2/src, and the ECO layout starts from ECO 1's routed database.

ECO2 ?= build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_DESIGN := $(ECO2_SRC)/design.json
ECO2_RTL_LIST := $(ECO2_SRC)/rtl/rtl.f
ECO2_SYNTH := $(ECO2)/synth/vireo_fprf_synth.v

.PHONY: eco2-source eco2-synth

eco2-source: $(ECO2_DESIGN)
eco2-synth: $(ECO2_SYNTH)

# Patched copy
# ECO 1's patches go first, then ECO 2's. ECO 1's source stamp stands for the
# base files and ECO 1's patches, since it follows their content.
$(ECO2_DESIGN): $(ECO2)/stamps/source
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model tests design.json $(ECO2_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do patch -p1 -s -N -d $(ECO2_SRC) < $$patch || exit 1; done
	sed -i -E 's@^(rtl/)@$(ECO2_SRC)/\1@' $(ECO2_RTL_LIST)
	sed -i -E 's@"(rtl|tb|model|tests)/@"$(ECO2_SRC)/\1/@g; s@"inc": \["tb"\]@"inc": ["$(ECO2_SRC)/tb"]@' $@
	sed -i -E 's@"tests/cases/@"$(ECO2_SRC)/tests/cases/@g' $(ECO2_SRC)/tb/*.sv $(ECO2_SRC)/tb/*.svh
	@echo "eco2: $(words $(ECO1_PATCHES)) + $(words $(ECO2_PATCHES)) patches applied in $(ECO2_SRC)"

$(ECO2)/stamps/source: $(ECO2_PATCHES) $(ECO1)/stamps/source eco/eco2.mk FORCE
	$(call write_stamp,)

# Synthesis of the patched RTL with release 1.0's script and settings
$(ECO2_SYNTH): $(ECO2)/stamps/synth
	@mkdir -p $(ECO2)/synth
	$(call timed,eco2 synth,$(call run_synthesis,$@,$(ECO2)/synth/reports) > $(ECO2)/synth.log 2>&1 || { tail -20 $(ECO2)/synth.log; exit 1; })

$(ECO2_SYNTH): RTL_LIST = $(ECO2_RTL_LIST)

$(ECO2)/stamps/synth: $(ECO2)/stamps/source $(ECO2_DESIGN) tools/synth.tcl $(SDC_FILES) $(MACRO_LIB) FORCE
	$(call write_stamp,$(THREADS))

# Constraints
# The reset pins are pattern inputs in shift and capture (constraints/eco2/).
ECO2_SDC_DIR := constraints/eco2
ECO2_SDC_FUNC := $(ECO2_SDC_DIR)/vireo_fprf_func.sdc
ECO2_SDC_SHIFT := $(ECO2_SDC_DIR)/vireo_fprf_shift.sdc
ECO2_SDC_CAPTURE := $(ECO2_SDC_DIR)/vireo_fprf_capture.sdc
ECO2_SDC_FILES := $(wildcard constraints/*.sdc $(ECO2_SDC_DIR)/*.sdc)

# The ECO layout on ECO 1's routed database
ECO2_LAYOUT := $(ECO2)/layout
ECO2_PATCH := $(ECO2_LAYOUT)/$(DESIGN)_eco2.patch
ECO2_ODB := $(ECO2_LAYOUT)/$(DESIGN)_eco2.odb
ECO2_DEF := $(ECO2_LAYOUT)/$(DESIGN)_eco2.def
ECO2_NETLIST := $(ECO2_LAYOUT)/$(DESIGN)_eco2.v
ECO2_GDS := $(ECO2_LAYOUT)/$(DESIGN)_eco2.gds
ECO2_REPORT := $(ECO2_LAYOUT)/$(DESIGN)_eco2_report.txt

.PHONY: eco2-patch eco2-layout

eco2-patch: $(ECO2_PATCH)
eco2-layout: $(ECO2_GDS) $(ECO2_REPORT)
	@cat $(ECO2_REPORT)

# Patch: changed endpoints and their cones, on ECO 1's nets
# ECO 1's layout files are read, never built here, as in ECO 1's own rules.
$(ECO2_PATCH): $(ECO2)/stamps/patch
	@mkdir -p $(ECO2_LAYOUT)
	@test -f $(ECO1_NETLIST) || { echo "eco2: no ECO 1 layout in $(ECO1_LAYOUT)"; exit 1; }
	$(call timed,eco2 patch,$(PYTHON) scripts/eco_cones.py $(addprefix --lef ,$(ECO1_LEFS)) \
		$(addprefix --liberty ,$(ECO1_LIBERTY)) --layout $(ECO1_NETLIST) --patch $@.new \
		$(ECO1_SYNTH) $(ECO2_SYNTH) > $(ECO2_LAYOUT)/eco_cones.txt)
	@mv $@.new $@
	@grep -A 20 "^Patch on the layout" $(ECO2_LAYOUT)/eco_cones.txt | grep -E "^(total|cells left)"

$(ECO2)/stamps/patch: $(ECO2_SYNTH) scripts/eco_cones.py eco/eco2.mk FORCE
	$(call write_stamp,$(call eco1_base_sums,$(ECO1_SYNTH) $(ECO1_NETLIST)))

# ECO stage on the routed database, with the hold repair of the reset pins in
# the test modes
$(ECO2_ODB): $(ECO2)/stamps/layout
	$(call timed,eco2 layout,ECO_NAME=eco2 ECO_TEST_PORTS="rst_n presetn" IN_ODB=$(ECO1_ODB) PATCH=$(ECO2_PATCH) \
		OUT_ODB=$@ OUT_DEF=$(ECO2_DEF) OUT_NETLIST=$(ECO2_NETLIST) DRC_REPORT=$(ECO2_LAYOUT)/$(DESIGN)_eco2_drc.rpt \
		SDC=$(ECO2_SDC_FUNC) SDC_SHIFT=$(ECO2_SDC_SHIFT) SDC_CAPTURE=$(ECO2_SDC_CAPTURE) \
		$(call run_layout,flow/eco.tcl) > $(ECO2_LAYOUT)/eco2.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/eco2.log; exit 1; })
	@grep -h -E "^eco2: (before|after|[0-9]+ router)" $(ECO2_LAYOUT)/eco2.log

$(ECO2)/stamps/layout: $(ECO2_PATCH) flow/eco.tcl $(BACK_END_SCRIPTS) $(ECO2_SDC_FILES) $(MACRO_LIB) FORCE
	$(call write_stamp,$(call eco1_base_sums,$(ECO1_ODB)) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(SLEW_MARGIN) $(THREADS))

$(ECO2_DEF) $(ECO2_NETLIST): $(ECO2_ODB)

# What the ECO changed, against ECO 1's DEF
$(ECO2_REPORT): $(ECO2_ODB) scripts/eco_layout_report.py
	$(PYTHON) scripts/eco_layout_report.py --name eco2 --log $(ECO2_LAYOUT)/eco2.log $(ECO1_DEF) $(ECO2_DEF) > $@.new
	@mv $@.new $@

# GDS: the cells' own layouts merged into the ECO's DEF
$(ECO2_GDS): $(ECO2_ODB) scripts/merge_gds.py
	$(call timed,eco2 gds,$(PYTHON) scripts/merge_gds.py --tech $(KLAYOUT_TECH) $(addprefix --lef ,$(LAYOUT_LEFS)) \
		$(addprefix --gds ,$(CELL_GDS)) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN) $(ECO2_DEF) $@.new)
	@mv $@.new $@

# Checks of the ECO layout
# As for ECO 1: the block's own checks, views and power runs with the ECO's
# layout, sources, constraints and configuration. The scan-stage database is
# release 1.0's, on which both ECOs stand.
ECO2_CONFIG := signoff/vireo_fprf_eco2.toml
ECO2_VIEWS := $(ECO2)/views
ECO2_SIGNOFF_OUT := $(ECO2)/signoff
ECO2_TB_RTL = $(filter-out %fakeregfile_128x64.sv,$(shell grep -v '^\s*\(#\|//\)' $(ECO2_RTL_LIST) 2>/dev/null))
ECO2_MAKE = $(MAKE) --no-print-directory \
	-o $(ECO2_ODB) -o $(ECO2_DEF) -o $(ECO2_NETLIST) -o $(ECO2_GDS) \
	-o $(ECO1_BASE)/vireo_fprf_scan.odb -o $(ECO1_BASE)/vireo_fprf_scan.def \
	BUILD=$(ECO2_LAYOUT) VIEWS=$(ECO2_VIEWS) SIGNOFF_CONFIG=$(ECO2_CONFIG) \
	FINAL_ODB=$(ECO2_ODB) FINAL_DEF=$(ECO2_DEF) FINAL_NETLIST=$(ECO2_NETLIST) FINAL_GDS=$(ECO2_GDS) \
	PLACED_ODB=$(ECO2_ODB) PLACED_DEF=$(ECO2_DEF) \
	SCAN_ODB=$(ECO1_BASE)/vireo_fprf_scan.odb SCAN_DEF=$(ECO1_BASE)/vireo_fprf_scan.def \
	SDC_FUNC=$(ECO2_SDC_FUNC) SDC_SHIFT=$(ECO2_SDC_SHIFT) SDC_FILES="$(ECO2_SDC_FILES)" SDC_DIR=$(ECO2_SDC_DIR) \
	COMMITTED_VIEWS=views/eco2 TOP_RTL=$(ECO2_SRC)/rtl/vireo_fprf.sv \
	TB_RTL="$(ECO2_TB_RTL)" TB_FILES=$(ECO2_SRC)/tb/vireo_fprf_tb.sv TB_INCLUDE=$(ECO2_SRC)/tb \
	DUTY_PROBE=$(ECO2_SRC)/tb/vireo_fprf_duty_probe.sv \
	FOUR_STATE_TB=$(ECO2_SRC)/tb/netlist/four_state_reset_tb.sv \
	SCAN_FLUSH_TB=$(ECO2_SRC)/tb/netlist/scan_flush_tb.sv

ECO2_OWN_CHECKS := $(ECO1_OWN_CHECKS)

.PHONY: eco2 eco2-views eco2-views-update eco2-own-checks eco2-signoff eco2-lef-pins eco2-picture

# The ECO alone, from existing layouts of release 1.0 and 1.1: make eco2
eco2: eco2-layout eco2-views

ECO2_DERIVED := $(ECO2_VIEWS) $(ECO2_LAYOUT)/checks $(ECO2_LAYOUT)/netlist $(ECO2_LAYOUT)/power \
	$(ECO2_LAYOUT)/$(DESIGN)_floorplan_check.txt
define eco2_clear_derived
	@current="$$(sha256sum $(ECO2_DEF) | cut -c1-64)"; \
	if [ "$$(cat $(ECO2)/derived_from.txt 2>/dev/null)" != "$$current" ]; then \
		rm -rf $(ECO2_DERIVED); echo "$$current" > $(ECO2)/derived_from.txt; \
		echo "eco2: views and checks of an older ECO layout removed"; \
	fi
endef

eco2-views: $(ECO2_DEF) $(ECO2_GDS) $(ECO2_DESIGN)
	$(call eco2_clear_derived)
	$(ECO2_MAKE) views

eco2-views-update: eco2-views
	$(ECO2_MAKE) views-update

eco2-own-checks: $(ECO2_DEF) $(ECO2_DESIGN)
	$(call eco2_clear_derived)
	$(ECO2_MAKE) -k $(ECO2_OWN_CHECKS)

# The abstract of the ECO layout must have the pins of release 1.0's.
eco2-lef-pins: eco2-views scripts/compare_lef_pins.py
	$(PYTHON) scripts/compare_lef_pins.py views/vireo_fprf.lef $(ECO2_VIEWS)/handoff/vireo_fprf.lef

# Sign-off of the ECO layout: the command, then the own checks
eco2-signoff: eco2 $(ECO2_DESIGN)
	@status=0; \
	signoff run $(ECO2_CONFIG) -D eco=$(ECO2) -D base=$(ECO1_LAYOUT) -D build=$(ECO2_LAYOUT) -D views=$(ECO2_VIEWS) \
		-j $(THREADS) --out $(ECO2_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco2-own-checks || status=1; \
	$(MAKE) --no-print-directory eco2-lef-pins || status=1; \
	if [ $$status = 0 ]; then echo "eco2 signoff: the command and every own check passed"; \
	else echo "eco2 signoff: a check failed, see above"; fi; \
	exit $$status

# Picture of the ECO layout with its added cells marked
ECO2_PNG := $(ECO2_LAYOUT)/$(DESIGN)_eco2.png

eco2-picture: $(ECO2_PNG)

$(ECO2_PNG): $(ECO2_DEF) scripts/layout_picture.py scripts/congestion_map.py
	$(PYTHON) scripts/layout_picture.py $(addprefix --lef ,$(LAYOUT_LEFS)) --added-since $(ECO1_DEF) \
		$(ECO2_DEF) $@

# One-page power and IR summary of the ECO layout, from its sign-off power runs.
# The ECO's own stamps name the inputs of its layout.
.PHONY: eco2-power-summary
eco2-power-summary: $(ECO2_DESIGN)
	$(ECO2_MAKE) power-summary POWER_SUMMARY=doc/power_summary_eco2.rst STAMPS=$(ECO2)/stamps
