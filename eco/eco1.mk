# Functional ECO 1 on release 1.0: the sticky status bits cleared by software
# (revision 0x02). The patches in eco/eco1/ are applied to a copy of the
# sources under build/eco1/src, and the ECO layout starts from the routed
# database of $(BUILD).

ECO1 ?= build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_BASE_FILES := $(shell find rtl tb model tests design.json -type f 2>/dev/null | sort)
ECO1_DESIGN := $(ECO1_SRC)/design.json
ECO1_RTL_LIST := $(ECO1_SRC)/rtl/rtl.f
ECO1_SYNTH := $(ECO1)/synth/vireo_fprf_synth.v

.PHONY: eco1-source eco1-synth

eco1-source: $(ECO1_DESIGN)
eco1-synth: $(ECO1_SYNTH)

# Patched copy
# The copy is made afresh whenever a patch or a base file changes, so no
# patch is ever applied twice. Paths in the copy's design file and RTL list
# point into the copy.
$(ECO1_DESIGN): $(ECO1)/stamps/source
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -N -d $(ECO1_SRC) < $$patch; done
	sed -i -E 's@^(rtl/)@$(ECO1_SRC)/\1@' $(ECO1_RTL_LIST)
	sed -i -E 's@"(rtl|tb|model|tests)/@"$(ECO1_SRC)/\1/@g; s@"inc": \["tb"\]@"inc": ["$(ECO1_SRC)/tb"]@' $@
	sed -i -E 's@"tests/cases/@"$(ECO1_SRC)/tests/cases/@g' $(ECO1_SRC)/tb/*.sv $(ECO1_SRC)/tb/*.svh
	@echo "eco1: $(words $(ECO1_PATCHES)) patches applied in $(ECO1_SRC)"

$(ECO1)/stamps/source: $(ECO1_PATCHES) $(ECO1_BASE_FILES) eco/eco1.mk FORCE
	$(call write_stamp,)

# Synthesis of the patched RTL with release 1.0's script and settings
$(ECO1_SYNTH): $(ECO1)/stamps/synth
	@mkdir -p $(ECO1)/synth
	$(call timed,eco1 synth,$(call run_synthesis,$@,$(ECO1)/synth/reports) > $(ECO1)/synth.log 2>&1 || { tail -20 $(ECO1)/synth.log; exit 1; })

$(ECO1_SYNTH): RTL_LIST = $(ECO1_RTL_LIST)

# The source stamp stands for the patched RTL, which follows from its content.
$(ECO1)/stamps/synth: $(ECO1)/stamps/source $(ECO1_DESIGN) tools/synth.tcl $(SDC_FILES) $(MACRO_LIB) FORCE
	$(call write_stamp,$(THREADS))

# The ECO layout
ECO1_VIEWS := $(ECO1)/views
ECO1_CONFIG := signoff/vireo_fprf_eco1.toml
ECO1_SIGNOFF_OUT := $(ECO1)/signoff

-include eco/eco1_layout.mk

# Checks of the ECO layout
# The block's own checks, views and power runs are made again with the ECO's
# layout, sources and configuration in place of the block's. The layout
# files and the block's scan-stage database are taken as they are (-o), so
# this never starts a stage of the block's flow.
ECO1_BASE := $(BUILD)
ECO1_TB_RTL = $(filter-out %fakeregfile_128x64.sv,$(shell grep -v '^\s*\(#\|//\)' $(ECO1_RTL_LIST) 2>/dev/null))
ECO1_MAKE = $(MAKE) --no-print-directory \
	-o $(ECO1_ODB) -o $(ECO1_DEF) -o $(ECO1_NETLIST) -o $(ECO1_GDS) \
	-o $(ECO1_BASE)/vireo_fprf_scan.odb -o $(ECO1_BASE)/vireo_fprf_scan.def \
	BUILD=$(ECO1_LAYOUT) VIEWS=$(ECO1_VIEWS) SIGNOFF_CONFIG=$(ECO1_CONFIG) \
	FINAL_ODB=$(ECO1_ODB) FINAL_DEF=$(ECO1_DEF) FINAL_NETLIST=$(ECO1_NETLIST) FINAL_GDS=$(ECO1_GDS) \
	PLACED_ODB=$(ECO1_ODB) PLACED_DEF=$(ECO1_DEF) \
	SCAN_ODB=$(ECO1_BASE)/vireo_fprf_scan.odb SCAN_DEF=$(ECO1_BASE)/vireo_fprf_scan.def \
	COMMITTED_VIEWS=views/eco1 TOP_RTL=$(ECO1_SRC)/rtl/vireo_fprf.sv \
	TB_RTL="$(ECO1_TB_RTL)" TB_FILES=$(ECO1_SRC)/tb/vireo_fprf_tb.sv TB_INCLUDE=$(ECO1_SRC)/tb \
	DUTY_PROBE=$(ECO1_SRC)/tb/vireo_fprf_duty_probe.sv \
	FOUR_STATE_TB=$(ECO1_SRC)/tb/netlist/four_state_reset_tb.sv \
	SCAN_FLUSH_TB=$(ECO1_SRC)/tb/netlist/scan_flush_tb.sv

ECO1_OWN_CHECKS := scan-flush scan-flush-selftest four-state-reset four-state-reset-selftest \
	gating-share vt-share check-floorplan power-workloads power-ratios power-ratios-selftest \
	views-check views-check-selftest views-sdc-check views-sdc-check-selftest

.PHONY: eco1 eco1-views eco1-views-update eco1-own-checks eco1-signoff eco1-lef-pins eco1-lef-pins-selftest

# The ECO alone, from an existing layout of the block: make eco1 BUILD=build/r8
eco1: eco1-layout eco1-views

# The layout files are passed with -o, so make can't see that they changed:
# whatever was made from an older ECO layout is removed first.
ECO1_DERIVED := $(ECO1_VIEWS) $(ECO1_LAYOUT)/checks $(ECO1_LAYOUT)/netlist $(ECO1_LAYOUT)/power \
	$(ECO1_LAYOUT)/$(DESIGN)_floorplan_check.txt
define eco1_clear_derived
	@current="$$(sha256sum $(ECO1_DEF) | cut -c1-64)"; \
	if [ "$$(cat $(ECO1)/derived_from.txt 2>/dev/null)" != "$$current" ]; then \
		rm -rf $(ECO1_DERIVED); echo "$$current" > $(ECO1)/derived_from.txt; \
		echo "eco1: views and checks of an older ECO layout removed"; \
	fi
endef

eco1-views: $(ECO1_DEF) $(ECO1_GDS) $(ECO1_DESIGN)
	$(call eco1_clear_derived)
	$(ECO1_MAKE) views

eco1-views-update: eco1-views
	$(ECO1_MAKE) views-update

eco1-own-checks: $(ECO1_DEF) $(ECO1_DESIGN)
	$(call eco1_clear_derived)
	$(ECO1_MAKE) -k $(ECO1_OWN_CHECKS)

# The abstract of the ECO layout must have the pins of release 1.0's.
ECO1_LEF := $(ECO1_VIEWS)/handoff/vireo_fprf.lef

eco1-lef-pins: eco1-views scripts/compare_lef_pins.py
	$(PYTHON) scripts/compare_lef_pins.py views/vireo_fprf.lef $(ECO1_LEF)

eco1-lef-pins-selftest: eco1-views scripts/compare_lef_pins.py
	@mkdir -p $(ECO1_VIEWS)/selftest
	perl -pe 'if (!$$moved && s/^(\s*RECT\s+)([0-9.]+)/$$1 . ($$2 + 0.1)/e) { $$moved = 1 }' \
		$(ECO1_LEF) > $(ECO1_VIEWS)/selftest/moved_pin.lef
	! cmp -s $(ECO1_LEF) $(ECO1_VIEWS)/selftest/moved_pin.lef
	@if $(PYTHON) scripts/compare_lef_pins.py views/vireo_fprf.lef $(ECO1_VIEWS)/selftest/moved_pin.lef \
		> $(ECO1_VIEWS)/selftest/moved_pin.txt; then echo "eco1-lef-pins-selftest: a moved pin passed"; exit 1; fi
	@grep -m 1 '^FAIL' $(ECO1_VIEWS)/selftest/moved_pin.txt

# Sign-off of the ECO layout: the command, then the own checks
eco1-signoff: eco1 $(ECO1_DESIGN)
	@status=0; \
	signoff run $(ECO1_CONFIG) -D eco=$(ECO1) -D base=$(BUILD) -D build=$(ECO1_LAYOUT) -D views=$(ECO1_VIEWS) \
		-j $(THREADS) --out $(ECO1_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-lef-pins eco1-lef-pins-selftest || status=1; \
	if [ $$status = 0 ]; then echo "eco1 signoff: the command and every own check passed"; \
	else echo "eco1 signoff: a check failed, see above"; fi; \
	exit $$status

# Picture of the ECO layout with its added cells marked
ECO1_PNG := $(ECO1_LAYOUT)/$(DESIGN)_eco1.png

.PHONY: eco1-picture
eco1-picture: $(ECO1_PNG)

$(ECO1_PNG): $(ECO1_DEF) scripts/layout_picture.py scripts/congestion_map.py
	$(PYTHON) scripts/layout_picture.py $(addprefix --lef ,$(LAYOUT_LEFS)) --added-since $(BUILD)/$(DESIGN)_final.def \
		$(ECO1_DEF) $@
