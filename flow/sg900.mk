# The 900 MHz speed grade (level vireo_fprf_sg900): release 1.1's RTL, the
# patched copy that make eco1-source writes, synthesized and laid out again
# at 1.111 ns in its own build folder, through the block's own stage targets.

SG900 ?= build/sg900
SG900_CONFIG := signoff/vireo_fprf_sg900.toml
SG900_SDC_FILES := $(wildcard constraints/*.sdc constraints/sg900/*.sdc)
SG900_PERIOD_NS := 1.111

SG900_MAKE = $(MAKE) --no-print-directory \
	BUILD=$(SG900) VIEWS=$(SG900)/views SIGNOFF_CONFIG=$(SG900_CONFIG) \
	RTL_LIST=$(ECO1_RTL_LIST) SDC_FUNC=constraints/sg900/vireo_fprf_func.sdc \
	SDC_SHIFT=constraints/sg900/vireo_fprf_shift.sdc SDC_FILES="$(SG900_SDC_FILES)" SDC_DIR=constraints/sg900 \
	COMPARE_BUDGETS="1111 723 501 723 556" \
	VT_FLAVORS="$(SG900_VT_FLAVORS)" SPARES=$(SG900_SPARES) \
	COMMITTED_VIEWS=views/sg900 TOP_RTL=$(ECO1_SRC)/rtl/vireo_fprf.sv \
	TB_RTL="$(ECO1_TB_RTL)" TB_FILES=$(BENCH1_TB) TB_INCLUDE=$(BENCH1_SRC)/tb \
	TB_PERIOD_NS=$(SG900_PERIOD_NS) IR_OFFSET_BUILD=$(SG900)/ir_offsets POWER_SUMMARY=doc/power_summary_sg900.rst \
	GRID_ESTIMATE_MACRO_MW=2.82 POWER_MACRO_MW=2.82 IR_OFFSET_JOBS=5 IR_OFFSET_THREADS=3 \
	DUTY_PROBE=$(ECO1_SRC)/tb/vireo_fprf_duty_probe.sv \
	FOUR_STATE_TB=$(ECO1_SRC)/tb/netlist/four_state_reset_tb.sv \
	SCAN_FLUSH_TB=$(ECO1_SRC)/tb/netlist/scan_flush_tb.sv

# Threshold voltages that the layout may use at the grade, and its spare cells
SG900_VT_FLAVORS := LVT RVT SLVT
SG900_SPARES ?= 1

.PHONY: sg900-synth sg900-timing sg900-global-route sg900-layout sg900-grid-estimate

sg900-synth: eco1-source sg900-source
	$(SG900_MAKE) synth

# Placed timing and the floorplan check, where ideas are judged
sg900-timing: eco1-source
	$(SG900_MAKE) timing check-floorplan
	@cat $(SG900)/$(DESIGN)_placed_summary.txt

sg900-global-route: eco1-source
	$(SG900_MAKE) global-route

sg900-layout: eco1-source
	$(SG900_MAKE) layout

# The router's grid estimate on the grade's layout, from its full-load power run
sg900-grid-estimate: eco1-source
	$(SG900_MAKE) grid-estimate

# Design file of the grade
# Release 1.1's, with clk and its target at the grade's period, the grade's
# functional constraints and the corrected bench. The copy is checked after
# the edit, so a change in the ECO's design file can't slip through unedited.
SG900_DESIGN := $(SG900)/src/design.json

.PHONY: sg900-source
sg900-source: $(SG900_DESIGN) bench1-source

$(SG900_DESIGN): $(ECO1_DESIGN) flow/sg900.mk
	@mkdir -p $(@D)
	sed -E '/"port": "clk"/ s@"period_ns": [0-9.]+, "target_ns": [0-9.]+@"period_ns": $(SG900_PERIOD_NS), "target_ns": $(SG900_PERIOD_NS)@; s@"constraints/vireo_fprf_func.sdc"@"constraints/sg900/vireo_fprf_func.sdc"@; s@"$(ECO1_SRC)/tb/@"$(BENCH1_SRC)/tb/@g; s@"inc": \["$(ECO1_SRC)/tb"\]@"inc": ["$(BENCH1_SRC)/tb"]@' $< > $@.tmp
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); clock = {"port": "clk", "period_ns": float(sys.argv[2]), "target_ns": float(sys.argv[2])}; sdc = ["constraints/sg900/vireo_fprf_func.sdc"]; bench = sys.argv[3] + "/tb"; sys.exit(0 if design["clocks"][0] == clock and design["flow"]["sdc"] == sdc and design["bench"]["files"] == [bench + "/vireo_fprf_tb.sv"] and design["bench"]["inc"] == [bench] else "sg900: clk, constraints or bench not set in " + sys.argv[1])' $@.tmp $(SG900_PERIOD_NS) $(BENCH1_SRC)
	mv $@.tmp $@

# Checks of the grade's layout
# The block's own checks, views and power runs, with the grade's layout,
# sources, bench period and configuration in place of the block's
SG900_OWN_CHECKS := scan-flush scan-flush-selftest four-state-reset four-state-reset-selftest \
	own-checks checks-selftest bist-netlist bist-netlist-selftest \
	power-workloads power-ratios power-ratios-selftest \
	views-check views-check-selftest views-sdc-check views-sdc-check-selftest \
	ir-offsets ir-offsets-selftest
SG900_SIGNOFF_OUT := $(SG900)/signoff
SG900_LEF := $(SG900)/views/handoff/vireo_fprf.lef

.PHONY: sg900 sg900-views sg900-views-update sg900-own-checks sg900-lef-pins sg900-lef-pins-selftest sg900-signoff

# The grade alone, from its sources to its hand-off views
sg900: sg900-layout sg900-views

# After the layout, so that make -j never starts two builds of it side by side
sg900-views: eco1-source sg900-layout
	$(SG900_MAKE) views

sg900-views-update: sg900-views
	$(SG900_MAKE) views-update

sg900-own-checks: eco1-source sg900-source
	$(SG900_MAKE) -k $(SG900_OWN_CHECKS)

# The grade's abstract must have the pins of release 1.0's.
sg900-lef-pins: sg900-views scripts/compare_lef_pins.py
	$(PYTHON) scripts/compare_lef_pins.py views/vireo_fprf.lef $(SG900_LEF)

sg900-lef-pins-selftest: sg900-views scripts/compare_lef_pins.py
	@mkdir -p $(SG900)/views/selftest
	perl -pe 'if (!$$moved && s/^(\s*RECT\s+)([0-9.]+)/$$1 . ($$2 + 0.1)/e) { $$moved = 1 }' \
		$(SG900_LEF) > $(SG900)/views/selftest/moved_pin.lef
	! cmp -s $(SG900_LEF) $(SG900)/views/selftest/moved_pin.lef
	@if $(PYTHON) scripts/compare_lef_pins.py views/vireo_fprf.lef $(SG900)/views/selftest/moved_pin.lef \
		> $(SG900)/views/selftest/moved_pin.txt; then echo "sg900-lef-pins-selftest: a moved pin passed"; exit 1; fi
	@grep -m 1 '^FAIL' $(SG900)/views/selftest/moved_pin.txt

# Sign-off of the grade: the command, then the own checks. The command runs
# the corrected bench copy, so sg900-source comes first (a fresh checkout
# has none).
sg900-signoff: sg900 sg900-source
	@status=0; \
	$(SG900_MAKE) power-sources-check || status=1; \
	signoff run $(SG900_CONFIG) -D build=$(SG900) -D views=$(SG900)/views -j $(THREADS) --out $(SG900_SIGNOFF_OUT) \
		$(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory sg900-own-checks || status=1; \
	$(MAKE) --no-print-directory sg900-lef-pins sg900-lef-pins-selftest || status=1; \
	if [ $$status = 0 ]; then echo "sg900 signoff: the command and every own check passed"; \
	else echo "sg900 signoff: a check failed, see above"; fi; \
	exit $$status

# Picture of the grade's layout with its SLVT cells and spares marked, and
# ECO 1's cells mapped onto the spares
SG900_PNG := $(SG900)/$(DESIGN)_sg900.png
SG900_SPARE_MAP := $(SG900)/$(DESIGN)_spare_map.rst

.PHONY: sg900-picture sg900-spare-map
sg900-picture: $(SG900_PNG)
sg900-spare-map: $(SG900_SPARE_MAP)

$(SG900_PNG): $(SG900)/$(DESIGN)_final.def scripts/layout_picture.py scripts/congestion_map.py
	$(PYTHON) scripts/layout_picture.py $(addprefix --lef ,$(LAYOUT_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef) \
		--mark-slvt --mark-prefix spare_ $< $@

$(SG900_SPARE_MAP): $(SG900)/$(DESIGN)_final.def scripts/spare_map.py
	$(PYTHON) scripts/spare_map.py --eco $(ECO1_DEF) --base $(BUILD)/$(DESIGN)_final.def $< > $@.new
	@mv $@.new $@
	@head -5 $@

# Leakage of a netlist of the grade at SS and TT, as built and at each
# threshold voltage. The idle ratio takes release 1.0's standard-cell power
# (layout R8, run S9) scaled to the grade's clock, for a first estimate
# before the grade has power runs of its own.
SG900_LEAKAGE_NETLIST ?= $(SG900)/$(DESIGN)_final.v
SG900_LEAKAGE_REPORT ?= $(SG900)/$(DESIGN)_vt_leakage.txt
SG900_LEAKAGE_POWER ?= --full-load-mw 13.80 --idle-mw 1.47 --power-source "release 1.0, layout R8, run S9" \
	--reference-period-ns 1.25 --period-ns $(SG900_PERIOD_NS)

.PHONY: sg900-leakage
sg900-leakage: $(SG900_LEAKAGE_NETLIST) scripts/vt_leakage.py scripts/vt_share.py
	$(PYTHON) scripts/vt_leakage.py $(SG900_LEAKAGE_POWER) $(SG900_LEAKAGE_NETLIST) > $(SG900_LEAKAGE_REPORT).new
	mv $(SG900_LEAKAGE_REPORT).new $(SG900_LEAKAGE_REPORT)
	@sed -n '1,/^Cell types/p' $(SG900_LEAKAGE_REPORT)
