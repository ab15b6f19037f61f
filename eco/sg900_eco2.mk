# Functional ECO 2 on the 900 MHz grade: ECO 2's patches on the grade's
# routed layout R10, with the grade's synthesis settings, constraints and
# corrected bench. The layout folder of the grade is read, never built here.

SG900_ECO2 ?= build/sg900_eco2
SG900_ECO2_SRC := $(SG900_ECO2)/src
SG900_ECO2_DESIGN := $(SG900_ECO2_SRC)/design.json
SG900_ECO2_TB := $(SG900_ECO2_SRC)/tb/vireo_fprf_tb.sv
SG900_ECO2_SYNTH := $(SG900_ECO2)/synth/vireo_fprf_synth.v
SG900_ECO2_SDC_DIR := constraints/sg900_eco2
SG900_ECO2_SDC_FUNC := $(SG900_ECO2_SDC_DIR)/vireo_fprf_func.sdc
SG900_ECO2_SDC_SHIFT := $(SG900_ECO2_SDC_DIR)/vireo_fprf_shift.sdc
SG900_ECO2_SDC_CAPTURE := $(SG900_ECO2_SDC_DIR)/vireo_fprf_capture.sdc
SG900_ECO2_SDC_FILES := $(wildcard constraints/*.sdc $(SG900_ECO2_SDC_DIR)/*.sdc)

.PHONY: sg900-eco2-source sg900-eco2-synth

sg900-eco2-source: $(SG900_ECO2_DESIGN)
sg900-eco2-synth: $(SG900_ECO2_SYNTH)

# Bench: the grade's corrected copy with ECO 2's bench patch
$(SG900_ECO2_TB): $(SG900_ECO2)/stamps/source $(BENCH1_TB)
	rm -rf $(SG900_ECO2_SRC)/tb
	mkdir -p $(SG900_ECO2_SRC)
	cp -r $(BENCH1_SRC)/tb $(SG900_ECO2_SRC)/
	patch -p1 -s -N -d $(SG900_ECO2_SRC) < eco/eco2/tb.patch
	touch $@

$(SG900_ECO2)/stamps/source: eco/eco2/tb.patch $(BENCH1)/stamps/source eco/sg900_eco2.mk FORCE
	$(call write_stamp,)

# Design file: ECO 2's, with the grade's clock, constraints and bench
$(SG900_ECO2_DESIGN): $(ECO2_DESIGN) $(SG900_ECO2_TB) eco/sg900_eco2.mk
	sed -E '/"port": "clk"/ s@"period_ns": [0-9.]+, "target_ns": [0-9.]+@"period_ns": $(SG900_PERIOD_NS), "target_ns": $(SG900_PERIOD_NS)@; s@"constraints/vireo_fprf_func.sdc"@"$(SG900_ECO2_SDC_FUNC)"@; s@"$(ECO2_SRC)/tb/@"$(SG900_ECO2_SRC)/tb/@g; s@"inc": \["$(ECO2_SRC)/tb"\]@"inc": ["$(SG900_ECO2_SRC)/tb"]@' $< > $@.tmp
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); clock = {"port": "clk", "period_ns": float(sys.argv[2]), "target_ns": float(sys.argv[2])}; bench = sys.argv[3] + "/tb"; sys.exit(0 if design["clocks"][0] == clock and design["flow"]["sdc"] == [sys.argv[4]] and design["bench"]["files"] == [bench + "/vireo_fprf_tb.sv"] and design["bench"]["inc"] == [bench] else "sg900-eco2: clk, constraints or bench not set in " + sys.argv[1])' $@.tmp $(SG900_PERIOD_NS) $(SG900_ECO2_SRC) $(SG900_ECO2_SDC_FUNC)
	mv $@.tmp $@

# Synthesis of ECO 2's RTL with the grade's script and settings, as R10's
$(SG900_ECO2_SYNTH): $(ECO2_DESIGN)
	$(SG900_MAKE) BUILD=$(SG900_ECO2)/synth_build RTL_LIST=$(ECO2_RTL_LIST) synth
	@mkdir -p $(@D)
	cp $(SG900_ECO2)/synth_build/$(DESIGN)_synth.v $@

# The ECO layout on the grade's routed database
SG900_ECO2_LAYOUT := $(SG900_ECO2)/layout
SG900_ECO2_PATCH := $(SG900_ECO2_LAYOUT)/$(DESIGN)_eco2.patch
SG900_ECO2_ODB := $(SG900_ECO2_LAYOUT)/$(DESIGN)_eco2.odb
SG900_ECO2_DEF := $(SG900_ECO2_LAYOUT)/$(DESIGN)_eco2.def
SG900_ECO2_NETLIST := $(SG900_ECO2_LAYOUT)/$(DESIGN)_eco2.v
SG900_ECO2_GDS := $(SG900_ECO2_LAYOUT)/$(DESIGN)_eco2.gds
SG900_ECO2_REPORT := $(SG900_ECO2_LAYOUT)/$(DESIGN)_eco2_report.txt
SG900_BASE_SYNTH = $(SG900)/$(DESIGN)_synth.v
SG900_BASE_NETLIST = $(SG900)/$(DESIGN)_final.v
SG900_BASE_ODB = $(SG900)/$(DESIGN)_final.odb
SG900_BASE_DEF = $(SG900)/$(DESIGN)_final.def
SG900_ECO2_LEFS := $(ECO1_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: sg900-eco2-patch sg900-eco2-layout

sg900-eco2-patch: $(SG900_ECO2_PATCH)
sg900-eco2-layout: $(SG900_ECO2_GDS) $(SG900_ECO2_REPORT)
	@cat $(SG900_ECO2_REPORT)

# The grade's synthesis folds the BIST compare into every result register's
# cone, so no net of R10 carries the run's result without the reset and the
# cones cannot be rebuilt from R10's nets. The changed endpoints are taken
# from the two synthesized netlists, and each must be a register that the ECO
# holds in reset: its D becomes rst ? Q : D.
$(SG900_ECO2_PATCH): $(SG900_ECO2)/stamps/patch
	@mkdir -p $(SG900_ECO2_LAYOUT)
	@test -f $(SG900_BASE_NETLIST) || { echo "sg900-eco2: no layout of the grade in $(SG900)"; exit 1; }
	$(call timed,sg900 eco2 patch,$(PYTHON) scripts/eco_cones.py $(addprefix --lef ,$(SG900_ECO2_LEFS)) \
		$(addprefix --liberty ,$(ECO1_LIBERTY)) $(SG900_BASE_SYNTH) $(SG900_ECO2_SYNTH) > $(SG900_ECO2_LAYOUT)/eco_cones.txt)
	$(PYTHON) scripts/eco_hold_in_reset.py --layout $(SG900_BASE_NETLIST) --cones $(SG900_ECO2_LAYOUT)/eco_cones.txt \
		--reset u_reset_sync.rst_out --patch $@.new
	@mv $@.new $@

$(SG900_ECO2)/stamps/patch: $(SG900_ECO2_SYNTH) scripts/eco_cones.py scripts/eco_hold_in_reset.py eco/sg900_eco2.mk FORCE
	$(call write_stamp,$(call eco1_base_sums,$(SG900_BASE_SYNTH) $(SG900_BASE_NETLIST)))

$(SG900_ECO2_ODB): $(SG900_ECO2)/stamps/layout
	$(call timed,sg900 eco2 layout,ECO_NAME=eco2 ECO_TEST_PORTS="rst_n presetn" VT_FLAVORS="$(SG900_VT_FLAVORS)" \
		IN_ODB=$(SG900_BASE_ODB) PATCH=$(SG900_ECO2_PATCH) OUT_ODB=$@ OUT_DEF=$(SG900_ECO2_DEF) \
		OUT_NETLIST=$(SG900_ECO2_NETLIST) DRC_REPORT=$(SG900_ECO2_LAYOUT)/$(DESIGN)_eco2_drc.rpt \
		SDC=$(SG900_ECO2_SDC_FUNC) SDC_SHIFT=$(SG900_ECO2_SDC_SHIFT) SDC_CAPTURE=$(SG900_ECO2_SDC_CAPTURE) \
		$(call run_layout,flow/eco.tcl) > $(SG900_ECO2_LAYOUT)/eco2.log 2>&1 || { tail -20 $(SG900_ECO2_LAYOUT)/eco2.log; exit 1; })
	@grep -h -E "^eco2: (before|after|[0-9]+ router)" $(SG900_ECO2_LAYOUT)/eco2.log

$(SG900_ECO2)/stamps/layout: $(SG900_ECO2_PATCH) flow/eco.tcl $(BACK_END_SCRIPTS) $(SG900_ECO2_SDC_FILES) $(MACRO_LIB) FORCE
	$(call write_stamp,$(call eco1_base_sums,$(SG900_BASE_ODB)) $(SG900_VT_FLAVORS) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(SLEW_MARGIN) $(THREADS))

$(SG900_ECO2_DEF) $(SG900_ECO2_NETLIST): $(SG900_ECO2_ODB)

$(SG900_ECO2_REPORT): $(SG900_ECO2_ODB) scripts/eco_layout_report.py
	$(PYTHON) scripts/eco_layout_report.py --name eco2 --log $(SG900_ECO2_LAYOUT)/eco2.log $(SG900_BASE_DEF) $(SG900_ECO2_DEF) > $@.new
	@mv $@.new $@

$(SG900_ECO2_GDS): $(SG900_ECO2_ODB) scripts/merge_gds.py
	$(call timed,sg900 eco2 gds,$(PYTHON) scripts/merge_gds.py --tech $(KLAYOUT_TECH) \
		$(addprefix --lef ,$(LAYOUT_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef) \
		$(addprefix --gds ,$(CELL_GDS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds) --allow-empty '$(GDS_ALLOW_EMPTY)' \
		--top $(DESIGN) $(SG900_ECO2_DEF) $@.new)
	@mv $@.new $@

# Checks of the ECO layout
# The grade's own checks with the ECO's layout, sources, constraints and
# configuration. The IR sweep runs the two placements that were worst on R10.
SG900_ECO2_CONFIG := signoff/vireo_fprf_sg900_eco2.toml
SG900_ECO2_VIEWS := $(SG900_ECO2)/views
SG900_ECO2_SIGNOFF_OUT := $(SG900_ECO2)/signoff
SG900_ECO2_IR_PLACEMENTS := x38.2_y34.3 x38.2_y34.3_swapped
SG900_ECO2_MAKE = $(SG900_MAKE) \
	-o $(SG900_ECO2_ODB) -o $(SG900_ECO2_DEF) -o $(SG900_ECO2_NETLIST) -o $(SG900_ECO2_GDS) \
	-o $(SG900)/vireo_fprf_scan.odb -o $(SG900)/vireo_fprf_scan.def \
	BUILD=$(SG900_ECO2_LAYOUT) VIEWS=$(SG900_ECO2_VIEWS) SIGNOFF_CONFIG=$(SG900_ECO2_CONFIG) \
	FINAL_ODB=$(SG900_ECO2_ODB) FINAL_DEF=$(SG900_ECO2_DEF) FINAL_NETLIST=$(SG900_ECO2_NETLIST) FINAL_GDS=$(SG900_ECO2_GDS) \
	PLACED_ODB=$(SG900_ECO2_ODB) PLACED_DEF=$(SG900_ECO2_DEF) \
	SCAN_ODB=$(SG900)/vireo_fprf_scan.odb SCAN_DEF=$(SG900)/vireo_fprf_scan.def \
	RTL_LIST=$(ECO2_RTL_LIST) SDC_FUNC=$(SG900_ECO2_SDC_FUNC) SDC_SHIFT=$(SG900_ECO2_SDC_SHIFT) \
	SDC_FILES="$(SG900_ECO2_SDC_FILES)" SDC_DIR=$(SG900_ECO2_SDC_DIR) \
	COMMITTED_VIEWS=views/sg900_eco2 TOP_RTL=$(ECO2_SRC)/rtl/vireo_fprf.sv \
	TB_RTL="$(ECO2_TB_RTL)" TB_FILES=$(SG900_ECO2_TB) TB_INCLUDE=$(SG900_ECO2_SRC)/tb \
	IR_OFFSET_BUILD=$(SG900_ECO2)/ir_offsets IR_OFFSET_NAMES="$(SG900_ECO2_IR_PLACEMENTS)" IR_OFFSET_JOBS=2 IR_OFFSET_THREADS=4 \
	IR_OFFSET_LIMITS=signoff/vireo_fprf_sg900.limits.toml \
	DUTY_PROBE=$(ECO2_SRC)/tb/vireo_fprf_duty_probe.sv \
	FOUR_STATE_TB=$(ECO2_SRC)/tb/netlist/four_state_reset_tb.sv \
	SCAN_FLUSH_TB=$(ECO2_SRC)/tb/netlist/scan_flush_tb.sv

SG900_ECO2_OWN_CHECKS := scan-flush scan-flush-selftest four-state-reset four-state-reset-selftest \
	gating-share vt-share check-floorplan bist-netlist bist-netlist-selftest \
	power-workloads power-ratios power-ratios-selftest \
	views-check views-check-selftest views-sdc-check views-sdc-check-selftest ir-offsets

.PHONY: sg900-eco2 sg900-eco2-views sg900-eco2-views-update sg900-eco2-own-checks sg900-eco2-signoff sg900-eco2-lef-pins \
	sg900-eco2-power-sources-check

sg900-eco2: sg900-eco2-layout sg900-eco2-views

SG900_ECO2_DERIVED := $(SG900_ECO2_VIEWS) $(SG900_ECO2_LAYOUT)/checks $(SG900_ECO2_LAYOUT)/netlist \
	$(SG900_ECO2_LAYOUT)/power $(SG900_ECO2_LAYOUT)/$(DESIGN)_floorplan_check.txt $(SG900_ECO2)/ir_offsets
define sg900_eco2_clear_derived
	@current="$$(sha256sum $(SG900_ECO2_DEF) | cut -c1-64)"; \
	if [ "$$(cat $(SG900_ECO2)/derived_from.txt 2>/dev/null)" != "$$current" ]; then \
		rm -rf $(SG900_ECO2_DERIVED); echo "$$current" > $(SG900_ECO2)/derived_from.txt; \
		echo "sg900-eco2: views and checks of an older ECO layout removed"; \
	fi
endef

sg900-eco2-views: $(SG900_ECO2_DEF) $(SG900_ECO2_GDS) $(SG900_ECO2_DESIGN)
	$(call sg900_eco2_clear_derived)
	$(SG900_ECO2_MAKE) views

sg900-eco2-views-update: sg900-eco2-views
	$(SG900_ECO2_MAKE) views-update

sg900-eco2-own-checks: $(SG900_ECO2_DEF) $(SG900_ECO2_DESIGN)
	$(call sg900_eco2_clear_derived)
	$(SG900_ECO2_MAKE) -k $(SG900_ECO2_OWN_CHECKS)

sg900-eco2-lef-pins: sg900-eco2-views scripts/compare_lef_pins.py
	$(PYTHON) scripts/compare_lef_pins.py views/vireo_fprf.lef $(SG900_ECO2_VIEWS)/handoff/vireo_fprf.lef

# The committed feed points must be those of the ECO layout.
sg900-eco2-power-sources-check: $(SG900_ECO2_DEF)
	$(SG900_ECO2_MAKE) power-sources-check

sg900-eco2-signoff: sg900-eco2 $(SG900_ECO2_DESIGN)
	@status=0; \
	$(MAKE) --no-print-directory sg900-eco2-power-sources-check || status=1; \
	signoff run $(SG900_ECO2_CONFIG) -D eco=$(SG900_ECO2) -D base=$(SG900) -D build=$(SG900_ECO2_LAYOUT) \
		-D views=$(SG900_ECO2_VIEWS) -j $(THREADS) --out $(SG900_ECO2_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory sg900-eco2-own-checks || status=1; \
	$(MAKE) --no-print-directory sg900-eco2-lef-pins || status=1; \
	if [ $$status = 0 ]; then echo "sg900-eco2 signoff: the command and every own check passed"; \
	else echo "sg900-eco2 signoff: a check failed, see above"; fi; \
	exit $$status

SG900_ECO2_PNG := $(SG900_ECO2_LAYOUT)/$(DESIGN)_sg900_eco2.png

.PHONY: sg900-eco2-picture
sg900-eco2-picture: $(SG900_ECO2_PNG)

$(SG900_ECO2_PNG): $(SG900_ECO2_DEF) scripts/layout_picture.py scripts/congestion_map.py
	$(PYTHON) scripts/layout_picture.py $(addprefix --lef ,$(LAYOUT_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef) \
		--added-since $(SG900_BASE_DEF) $< $@
