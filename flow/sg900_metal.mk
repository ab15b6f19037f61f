# Metal-only ECO on the grade's spares: release 1.0's RTL laid out with the
# grade's flow (T3), and ECO 1's change made on it in metal only (F1)

SG900_METAL ?= build/sg900_metal
SG900_METAL_BASE := $(SG900_METAL)/base
SG900_METAL_FIX := $(SG900_METAL)/fix

# Base layout
# The grade's settings, constraints, threshold voltages and spares, with
# release 1.0's RTL list in place of the patched one
SG900_METAL_MAKE = $(MAKE) --no-print-directory \
	BUILD=$(SG900_METAL_BASE) VIEWS=$(SG900_METAL_BASE)/views \
	RTL_LIST=rtl/rtl.f SDC_FUNC=constraints/sg900/vireo_fprf_func.sdc \
	SDC_SHIFT=constraints/sg900/vireo_fprf_shift.sdc SDC_FILES="$(SG900_SDC_FILES)" SDC_DIR=constraints/sg900 \
	VT_FLAVORS="$(SG900_VT_FLAVORS)" SPARES=1

SG900_METAL_BASE_SYNTH := $(SG900_METAL_BASE)/$(DESIGN)_synth.v
SG900_METAL_BASE_ODB := $(SG900_METAL_BASE)/$(DESIGN)_final.odb
SG900_METAL_BASE_DEF := $(SG900_METAL_BASE)/$(DESIGN)_final.def
SG900_METAL_BASE_NETLIST := $(SG900_METAL_BASE)/$(DESIGN)_final.v
SG900_METAL_MACRO_LIB := $(SG900_METAL_BASE)/views/fakeregfile_128x64.lib

# Release 1.1's sources and their synthesis at the grade, through the
# grade's own targets but in folders below this one, the bench copies too
SG900_METAL_RELEASE := $(SG900_METAL)/release
SG900_METAL_RELEASE_SYNTH := $(SG900_METAL_RELEASE)/grade/$(DESIGN)_synth.v

.PHONY: sg900-metal sg900-metal-source sg900-metal-base sg900-metal-release-synth

# T3 and then F1, each make reading what the one before built
sg900-metal:
	$(MAKE) --no-print-directory sg900-metal-base
	$(MAKE) --no-print-directory sg900-metal-release-synth
	$(MAKE) --no-print-directory sg900-metal-fix

sg900-metal-base: sg900-metal-source
	$(SG900_METAL_MAKE) $(SG900_METAL_BASE_ODB)
	@grep -h -E "^(cts|repair|global route|route|finish):" $(addprefix $(SG900_METAL_BASE)/,cts.log repair.log \
		global_route.log route.log finish.log)

sg900-metal-release-synth:
	$(MAKE) --no-print-directory ECO1=$(SG900_METAL_RELEASE)/eco1 BENCH1=$(SG900_METAL_RELEASE)/bench1 \
		SG900=$(SG900_METAL_RELEASE)/grade sg900-synth

# Design file of the base
# Release 1.0's, edited as the grade edits release 1.1's and checked the same way
SG900_METAL_DESIGN := $(SG900_METAL_BASE)/src/design.json

sg900-metal-source: $(SG900_METAL_DESIGN)

$(SG900_METAL_DESIGN): design.json flow/sg900.mk flow/sg900_metal.mk
	@mkdir -p $(@D)
	sed -E '/"port": "clk"/ s@"period_ns": [0-9.]+, "target_ns": [0-9.]+@"period_ns": $(SG900_PERIOD_NS), "target_ns": $(SG900_PERIOD_NS)@; s@"constraints/vireo_fprf_func.sdc"@"constraints/sg900/vireo_fprf_func.sdc"@' $< > $@.tmp
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); clock = {"port": "clk", "period_ns": float(sys.argv[2]), "target_ns": float(sys.argv[2])}; sdc = ["constraints/sg900/vireo_fprf_func.sdc"]; sys.exit(0 if design["clocks"][0] == clock and design["flow"]["sdc"] == sdc else "sg900-metal: clk or constraints not set in " + sys.argv[1])' $@.tmp $(SG900_PERIOD_NS)
	mv $@.tmp $@

# Patch
# ECO 1's cones between the two syntheses, on T3's nets, then rewritten onto
# the functions of T3's spares. The base and the synthesis of release 1.1
# are read, never built here.
SG900_METAL_PATCH := $(SG900_METAL_FIX)/$(DESIGN)_eco1.patch
SG900_METAL_SPARE_PATCH := $(SG900_METAL_FIX)/$(DESIGN)_eco1_spares.patch
SG900_METAL_LEFS := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

.PHONY: sg900-metal-patch sg900-metal-fix sg900-metal-fix-selftest

sg900-metal-patch: $(SG900_METAL_SPARE_PATCH)

$(SG900_METAL_PATCH): $(SG900_METAL)/stamps/patch
	@mkdir -p $(@D)
	$(call timed,sg900-metal patch,$(PYTHON) scripts/eco_cones.py $(addprefix --lef ,$(SG900_METAL_LEFS)) \
		$(addprefix --liberty ,$(ECO1_LIBERTY)) --layout $(SG900_METAL_BASE_NETLIST) --patch $@.new \
		$(SG900_METAL_BASE_SYNTH) $(SG900_METAL_RELEASE_SYNTH) > $(@D)/eco_cones.txt)
	@mv $@.new $@
	@grep -A 20 "^Patch on the layout" $(@D)/eco_cones.txt | grep -E "^(total|cells left)"

$(SG900_METAL)/stamps/patch: $(SG900_METAL_BASE_SYNTH) $(SG900_METAL_BASE_NETLIST) $(SG900_METAL_RELEASE_SYNTH) \
		scripts/eco_cones.py flow/sg900_metal.mk FORCE
	$(call write_stamp,)

$(SG900_METAL_SPARE_PATCH): $(SG900_METAL_PATCH) $(SG900_METAL_BASE_DEF) scripts/spare_patch.py
	$(PYTHON) scripts/spare_patch.py $(addprefix --lef ,$(SG900_METAL_LEFS)) $(addprefix --liberty ,$(ECO1_LIBERTY)) \
		--spares $(SG900_METAL_BASE_DEF) $< $@.new > $(SG900_METAL_FIX)/spare_patch.txt \
		|| { cat $(SG900_METAL_FIX)/spare_patch.txt; exit 1; }
	@mv $@.new $@
	@grep -v "same function" $(SG900_METAL_FIX)/spare_patch.txt

# Fix F1 on T3's routed database
SG900_METAL_ODB := $(SG900_METAL_FIX)/$(DESIGN)_eco1_spares.odb
SG900_METAL_DEF := $(SG900_METAL_FIX)/$(DESIGN)_eco1_spares.def
SG900_METAL_NETLIST := $(SG900_METAL_FIX)/$(DESIGN)_eco1_spares.v
SG900_METAL_REPORT := $(SG900_METAL_FIX)/$(DESIGN)_eco1_spares_report.txt

# $(call sg900_metal_run,FOLDER,SETTINGS)
sg900_metal_run = IN_ODB=$(SG900_METAL_BASE_ODB) PATCH=$(SG900_METAL_SPARE_PATCH) \
	OUT_ODB=$(1)/$(DESIGN)_eco1_spares.odb OUT_DEF=$(1)/$(DESIGN)_eco1_spares.def \
	OUT_NETLIST=$(1)/$(DESIGN)_eco1_spares.v REPORT=$(1)/$(DESIGN)_eco1_spares_report.txt \
	DRC_REPORT=$(1)/$(DESIGN)_eco1_spares_drc.rpt MACRO_LIB=$(SG900_METAL_MACRO_LIB) VT_FLAVORS="$(SG900_VT_FLAVORS)" \
	SDC=constraints/sg900/vireo_fprf_func.sdc SDC_SHIFT=constraints/sg900/vireo_fprf_shift.sdc \
	SDC_CAPTURE=constraints/sg900/vireo_fprf_capture.sdc $(2) $(call run_layout,flow/eco1_spares.tcl)

sg900-metal-fix: $(SG900_METAL_ODB)
	@cat $(SG900_METAL_REPORT)

$(SG900_METAL_ODB): $(SG900_METAL)/stamps/fix
	$(call timed,sg900-metal fix,$(call sg900_metal_run,$(SG900_METAL_FIX),) > $(SG900_METAL_FIX)/fix.log 2>&1 \
		|| { tail -20 $(SG900_METAL_FIX)/fix.log; exit 1; })

$(SG900_METAL)/stamps/fix: $(SG900_METAL_SPARE_PATCH) $(SG900_METAL_BASE_ODB) flow/eco1_spares.tcl $(BACK_END_SCRIPTS) \
		$(SG900_SDC_FILES) FORCE
	$(call write_stamp,$(THREADS))

$(SG900_METAL_DEF) $(SG900_METAL_NETLIST) $(SG900_METAL_REPORT): $(SG900_METAL_ODB)

# The stage must stop when a cell of the base has moved (an unused spare of
# the north-east cluster, moved by its own width) or an input is left open
# (the first scan-in buffer's).
SG900_METAL_SELFTEST := $(SG900_METAL_FIX)/selftest

# $(call sg900_metal_expect_failure,CASE,SETTING)
define sg900_metal_expect_failure
	@mkdir -p $(SG900_METAL_SELFTEST)/$(1)
	@if $(call sg900_metal_run,$(SG900_METAL_SELFTEST)/$(1),$(2)) > $(SG900_METAL_SELFTEST)/$(1)/fix.log 2>&1; then \
		echo "sg900-metal-fix-selftest: $(1) passed"; exit 1; fi
	@grep -m 1 "FAIL self-test: base layers changed or inputs left floating" $(SG900_METAL_SELFTEST)/$(1)/fix.log
	@test ! -e $(SG900_METAL_SELFTEST)/$(1)/$(DESIGN)_eco1_spares.odb || { echo "sg900-metal-fix-selftest: $(1) wrote a database"; exit 1; }
endef

sg900-metal-fix-selftest: $(SG900_METAL_SPARE_PATCH) $(SG900_METAL_BASE_ODB)
	$(call sg900_metal_expect_failure,moved_cell,SELFTEST_MOVE=spare_g22_buf0)
	$(call sg900_metal_expect_failure,open_input,SELFTEST_OPEN=scan_in_0_buffer/A)
	@echo "sg900-metal-fix-selftest: moved cell and open input rejected"

# The same stage with each cell on its nearest spare alone, as the spare map
# chose them, for comparison
SG900_METAL_NEAREST := $(SG900_METAL)/fix_nearest

.PHONY: sg900-metal-fix-nearest
sg900-metal-fix-nearest: $(SG900_METAL_SPARE_PATCH) $(SG900_METAL_BASE_ODB)
	@mkdir -p $(SG900_METAL_NEAREST)
	$(call timed,sg900-metal fix nearest,$(call sg900_metal_run,$(SG900_METAL_NEAREST),SPARE_CHOICE=nearest) \
		> $(SG900_METAL_NEAREST)/fix.log 2>&1 || { tail -20 $(SG900_METAL_NEAREST)/fix.log; exit 1; })
	@cat $(SG900_METAL_NEAREST)/$(DESIGN)_eco1_spares_report.txt

# The equivalence check pairs registers by name, so it reads a copy of the
# fix's netlist in which each spare flop that holds a register of the patch
# carries that register's name. Names carry no logic.
SG900_METAL_NAMED_NETLIST := $(SG900_METAL_FIX)/$(DESIGN)_eco1_spares_named.v

$(SG900_METAL_NAMED_NETLIST): $(SG900_METAL_NETLIST) $(SG900_METAL_REPORT) scripts/rename_spare_registers.py
	$(PYTHON) scripts/rename_spare_registers.py $(SG900_METAL_REPORT) $(SG900_METAL_NETLIST) $@.new
	@mv $@.new $@

# Scan flush of the fix
# The block's own flush and its self-test, on the copy of the fix's netlist
# whose spare flops carry their registers' names, since the trace counts a
# spare flop on a chain as a fault. The self-test cuts a chain that the fix
# rewired, the lowest-numbered one.
SG900_METAL_SCAN_MAKE = $(MAKE) --no-print-directory BUILD=$(SG900_METAL_BASE) \
	NETLIST_UNDER_TEST=$(SG900_METAL_NAMED_NETLIST) NETLIST_BUILD=$(SG900_METAL_FIX)/netlist \
	SCAN_FLUSH_TB=$(SG900_METAL_RELEASE)/eco1/src/tb/netlist/scan_flush_tb.sv
SG900_METAL_REWIRED = grep -oE "joins chain [0-9]+" $(SG900_METAL_REPORT) | cut -d " " -f 3 | sort -nu

.PHONY: sg900-metal-scan-flush sg900-metal-scan-flush-selftest

sg900-metal-scan-flush: $(SG900_METAL_NAMED_NETLIST)
	@test -n "$$($(SG900_METAL_REWIRED))" || { echo "sg900-metal-scan-flush: the fix joined no chain"; exit 1; }
	$(SG900_METAL_SCAN_MAKE) scan-flush
	@echo "sg900-metal-scan-flush: chains that the fix rewired, all traced and flushed above: $$($(SG900_METAL_REWIRED) | tr '\n' ' ')"

sg900-metal-scan-flush-selftest: $(SG900_METAL_NAMED_NETLIST)
	chain=$$($(SG900_METAL_REWIRED) | head -n 1); \
		test -n "$$chain" || { echo "sg900-metal-scan-flush-selftest: the fix joined no chain"; exit 1; }; \
		$(SG900_METAL_SCAN_MAKE) SCAN_SELFTEST_CHAIN=$$chain scan-flush-selftest

# Equivalence of the fix's netlist with release 1.1's RTL
-include tools/sg900_metal.mk
