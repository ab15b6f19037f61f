# ECO 1 layout: the patch of the changed RTL on the routed database of $(BUILD)
# (make eco1-layout BUILD=build/r8 builds it from release 1.0's layout R8).

ECO1_LAYOUT := $(ECO1)/layout
ECO1_PATCH := $(ECO1_LAYOUT)/$(DESIGN)_eco1.patch
ECO1_ODB := $(ECO1_LAYOUT)/$(DESIGN)_eco1.odb
ECO1_DEF := $(ECO1_LAYOUT)/$(DESIGN)_eco1.def
ECO1_NETLIST := $(ECO1_LAYOUT)/$(DESIGN)_eco1.v
ECO1_GDS := $(ECO1_LAYOUT)/$(DESIGN)_eco1.gds
ECO1_REPORT := $(ECO1_LAYOUT)/$(DESIGN)_eco1_report.txt
SDC_CAPTURE := constraints/vireo_fprf_capture.sdc

# The base layout is read, never built here: its files have rules of their
# own, which would rebuild the release in place. Their checksums go into
# the stamps instead.
ECO1_BASE_SYNTH = $(BUILD)/$(DESIGN)_synth.v
ECO1_BASE_NETLIST = $(BUILD)/$(DESIGN)_final.v
ECO1_BASE_ODB = $(BUILD)/$(DESIGN)_final.odb
ECO1_BASE_DEF = $(BUILD)/$(DESIGN)_final.def
eco1_base_sums = $(shell sha256sum $(1) | cut -c1-64)

ECO1_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
ECO1_LIBERTY := $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SIMPLE,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))

.PHONY: eco1-patch eco1-layout

eco1-patch: $(ECO1_PATCH)
eco1-layout: $(ECO1_GDS) $(ECO1_REPORT)
	@cat $(ECO1_REPORT)

# Patch: changed endpoints and their cones, on the base layout's nets
$(ECO1_PATCH): $(ECO1)/stamps/patch
	@mkdir -p $(ECO1_LAYOUT)
	@test -f $(ECO1_BASE_NETLIST) || { echo "eco1: no base layout in $(BUILD)"; exit 1; }
	$(call timed,eco1 patch,$(PYTHON) scripts/eco_cones.py $(addprefix --lef ,$(ECO1_LEFS)) \
		$(addprefix --liberty ,$(ECO1_LIBERTY)) --layout $(ECO1_BASE_NETLIST) --patch $@.new \
		$(ECO1_BASE_SYNTH) $(ECO1_SYNTH) > $(ECO1_LAYOUT)/eco_cones.txt)
	@mv $@.new $@
	@grep -A 20 "^Patch on the layout" $(ECO1_LAYOUT)/eco_cones.txt | grep -E "^(total|cells left)"

$(ECO1)/stamps/patch: $(ECO1_SYNTH) scripts/eco_cones.py eco/eco1_layout.mk FORCE
	$(call write_stamp,$(BUILD) $(call eco1_base_sums,$(ECO1_BASE_SYNTH) $(ECO1_BASE_NETLIST)))

# ECO stage on the routed database
$(ECO1_ODB): $(ECO1)/stamps/layout
	$(call timed,eco1 layout,ECO_NAME=eco1 IN_ODB=$(ECO1_BASE_ODB) PATCH=$(ECO1_PATCH) OUT_ODB=$@ OUT_DEF=$(ECO1_DEF) \
		OUT_NETLIST=$(ECO1_NETLIST) DRC_REPORT=$(ECO1_LAYOUT)/$(DESIGN)_eco1_drc.rpt SDC_CAPTURE=$(SDC_CAPTURE) \
		$(call run_layout,flow/eco.tcl) > $(ECO1_LAYOUT)/eco1.log 2>&1 || { tail -20 $(ECO1_LAYOUT)/eco1.log; exit 1; })
	@grep -h -E "^eco1: (before|after|[0-9]+ router)" $(ECO1_LAYOUT)/eco1.log

$(ECO1)/stamps/layout: $(ECO1_PATCH) flow/eco.tcl $(BACK_END_SCRIPTS) $(SDC_FILES) $(MACRO_LIB) FORCE
	$(call write_stamp,$(BUILD) $(call eco1_base_sums,$(ECO1_BASE_ODB)) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(SLEW_MARGIN) $(THREADS))

$(ECO1_DEF) $(ECO1_NETLIST): $(ECO1_ODB)

# What the ECO changed, against the base layout's DEF
$(ECO1_REPORT): $(ECO1_ODB) scripts/eco_layout_report.py
	$(PYTHON) scripts/eco_layout_report.py --log $(ECO1_LAYOUT)/eco1.log $(ECO1_BASE_DEF) $(ECO1_DEF) > $@.new
	@mv $@.new $@

# GDS: the cells' own layouts merged into the ECO's DEF
$(ECO1_GDS): $(ECO1_ODB) scripts/merge_gds.py
	$(call timed,eco1 gds,$(PYTHON) scripts/merge_gds.py --tech $(KLAYOUT_TECH) $(addprefix --lef ,$(LAYOUT_LEFS)) \
		$(addprefix --gds ,$(CELL_GDS)) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN) $(ECO1_DEF) $@.new)
	@mv $@.new $@
