# Hand-off views of the routed block: GDS, LEF, Liberty, netlist, SPEF and SDC

HANDOFF := $(VIEWS)/handoff
VIEW_WORK := $(VIEWS)/work
VIEW_CORNERS := ss tt ff
VIEW_THREADS := 4
TOP_RTL := rtl/vireo_fprf.sv
PIN_LAYERS := M4 M5 M6 M7
SUPPLY_PIN_LAYERS := M8 M9
BLOCKED_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8 M9

MODE_SDC_DIR := $(HANDOFF)/sdc/modes
VIEW_SDC_DIR := $(HANDOFF)/sdc/views
VIEW_SDC := $(VIEW_SDC_DIR)/$(DESIGN)_views.sdc
HANDOFF_LEF := $(HANDOFF)/$(DESIGN).lef
HANDOFF_LIBS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_SPEF := $(HANDOFF)/$(DESIGN).spef
HANDOFF_NETLIST := $(HANDOFF)/$(DESIGN).v
HANDOFF_PHYSICAL_NETLIST := $(HANDOFF)/$(DESIGN)_physical.v
HANDOFF_GDS := $(HANDOFF)/$(DESIGN).gds
HANDOFF_FILES := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL_NETLIST) \
	$(HANDOFF_SPEF) $(VIEW_SDC)
VIEWS_CHECK := $(VIEWS)/views_check.txt

.PHONY: views views-check views-check-selftest

views: $(HANDOFF)/MANIFEST.sha256
	@cat $<

views-check: $(VIEWS_CHECK)

# Constraints
# The mode files go over as they are. The view files are the functional
# ones with two changes: no set_driving_cell, since the model would count
# the driver into every arc, and no case analysis on test_mode and scan_en,
# so that one model also carries the test pins' arcs. Both edits must find
# their lines.
$(VIEW_SDC): $(SDC_FILES)
	@mkdir -p $(MODE_SDC_DIR) $(VIEW_SDC_DIR)
	cp $(SDC_FILES) $(MODE_SDC_DIR)/
	grep -q '^set_driving_cell' constraints/vireo_fprf_ports.sdc
	grep -q '^set_case_analysis .*test_mode' $(SDC_FUNC)
	grep -q '^set_case_analysis .*scan_en' $(SDC_FUNC)
	sed '/^set_driving_cell/d' constraints/vireo_fprf_ports.sdc > $(VIEW_SDC_DIR)/vireo_fprf_ports.sdc
	cp constraints/vireo_fprf_clocks.sdc constraints/vireo_fprf_crossings.sdc $(VIEW_SDC_DIR)/
	sed -e '1s/.*/# Timing views of vireo_fprf: functional constraints with the test pins free and no port drivers/' \
		-e '/^# Test logic off/d' -e '/^# Scan flops take/d' -e '/^set_case_analysis .*\(test_mode\|scan_en\)/d' \
		$(SDC_FUNC) > $@.new
	! grep -n 'set_driving_cell\|set_case_analysis' $(VIEW_SDC_DIR)/*.sdc $@.new
	@mv $@.new $@

# Timing model, one session a corner
$(VIEW_WORK)/$(DESIGN)_%.lib: $(FINAL_ODB) $(VIEW_SDC) flow/views.tcl flow/settings.tcl $(MACRO_LIB)
	@mkdir -p $(@D)
	$(call timed,views $*,IN_ODB=$(FINAL_ODB) CORNER=$* VIEW_SDC=$(VIEW_SDC) OUT_LIB=$@.new THREADS=$(VIEW_THREADS) \
		$(call run_layout,flow/views.tcl) > $(VIEW_WORK)/views_$*.log 2>&1 || { tail -20 $(VIEW_WORK)/views_$*.log; exit 1; })
	@grep -h "^views:" $(VIEW_WORK)/views_$*.log
	@mv $@.new $@

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/$(DESIGN)_$(corner).lib)

$(HANDOFF)/$(DESIGN)_%.lib: $(VIEW_WORK)/$(DESIGN)_%.lib $(TOP_RTL) scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py --rtl $(TOP_RTL) --top $(DESIGN) --liberty $< $@

# Abstract, parasitics and the netlist with physical cells, in one session
$(VIEW_WORK)/$(DESIGN).lef $(HANDOFF_SPEF) $(HANDOFF_PHYSICAL_NETLIST) &: $(FINAL_ODB) flow/views_abstract.tcl \
		flow/libraries.tcl flow/settings.tcl $(MACRO_LIB)
	@mkdir -p $(VIEW_WORK) $(HANDOFF)
	$(call timed,views abstract,IN_ODB=$(FINAL_ODB) OUT_LEF=$(VIEW_WORK)/$(DESIGN).lef OUT_SPEF=$(HANDOFF_SPEF) \
		OUT_NETLIST=$(HANDOFF_PHYSICAL_NETLIST) THREADS=$(VIEW_THREADS) \
		$(call run_layout,flow/views_abstract.tcl) > $(VIEW_WORK)/views_abstract.log 2>&1 || { tail -20 $(VIEW_WORK)/views_abstract.log; exit 1; })

$(HANDOFF_LEF): $(VIEW_WORK)/$(DESIGN).lef $(TOP_RTL) scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py --rtl $(TOP_RTL) --top $(DESIGN) --lef $< $@

# Routed netlist without fill and taps, and the merged GDS
$(HANDOFF_NETLIST): $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_GDS): $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/MANIFEST.sha256: $(HANDOFF_FILES)
	cd $(HANDOFF) && find . -type f ! -name 'MANIFEST.sha256*' | sort | xargs sha256sum > MANIFEST.sha256.new
	@mv $@.new $@
	@cd $(HANDOFF) && find . -type f ! -name 'MANIFEST.sha256*' | sort | xargs ls -l | awk '{print "views:", $$5, $$9}'

# Views against each other and the RTL
CHECK_VIEWS = $(PYTHON) scripts/check_views.py --rtl $(TOP_RTL) --top $(DESIGN) --layout $(FINAL_DEF) \
	--pin-layers $(PIN_LAYERS) --supply-pin-layers $(SUPPLY_PIN_LAYERS) --blocked-layers $(BLOCKED_LAYERS) \
	--sdc-dir $(VIEW_SDC_DIR) --gds $(HANDOFF_GDS) --netlist $(HANDOFF_NETLIST) \
	--physical-netlist $(HANDOFF_PHYSICAL_NETLIST)

# $(call view_arguments,LEF,SS_LIBERTY,SPEF)
view_arguments = --lef $(1) --spef $(3) --liberty ss=$(2) \
	$(foreach corner,$(filter-out ss,$(VIEW_CORNERS)),--liberty $(corner)=$(HANDOFF)/$(DESIGN)_$(corner).lib)

$(VIEWS_CHECK): $(HANDOFF)/MANIFEST.sha256 $(FINAL_DEF) scripts/check_views.py scripts/pin_order.py
	$(CHECK_VIEWS) $(call view_arguments,$(HANDOFF_LEF),$(HANDOFF)/$(DESIGN)_ss.lib,$(HANDOFF_SPEF)) | tee $@.new
	@mv $@.new $@

# The check must reject a model with two ports swapped, an abstract with
# one pin removed, a model with a line that it cannot parse, and a missing
# parasitics file.
SELFTEST_VIEWS := $(VIEWS)/selftest

# $(call expect_view_failure,CASE,LEF,SS_LIBERTY,SPEF,MESSAGE)
define expect_view_failure
	@if $(CHECK_VIEWS) $(call view_arguments,$(2),$(3),$(4)) > $(SELFTEST_VIEWS)/$(1).txt; then \
		echo "views selftest: the check passed $(1)"; exit 1; \
	fi
	@grep -m 1 "^FAIL .*$(5)" $(SELFTEST_VIEWS)/$(1).txt
endef

views-check-selftest: $(HANDOFF)/MANIFEST.sha256 $(FINAL_DEF) scripts/check_views.py scripts/pin_order.py
	@mkdir -p $(SELFTEST_VIEWS)
	sed -e 's/^\(\s*input\s\+logic\s\+\[6:0\]\s\+\)iss_s0_src0,/\1iss_s0_TEMP,/' \
		-e 's/^\(\s*input\s\+logic\s\+\[6:0\]\s\+\)iss_s0_src1,/\1iss_s0_src0,/' \
		-e 's/iss_s0_TEMP,/iss_s0_src1,/' $(TOP_RTL) > $(SELFTEST_VIEWS)/swapped_ports.sv
	! cmp -s $(TOP_RTL) $(SELFTEST_VIEWS)/swapped_ports.sv
	$(PYTHON) scripts/pin_order.py --rtl $(SELFTEST_VIEWS)/swapped_ports.sv --top $(DESIGN) --liberty \
		$(HANDOFF)/$(DESIGN)_ss.lib $(SELFTEST_VIEWS)/swapped_ports.lib
	$(call expect_view_failure,swapped_ports,$(HANDOFF_LEF),$(SELFTEST_VIEWS)/swapped_ports.lib,$(HANDOFF_SPEF),order)
	sed '/^  PIN opd_s0_valid$$/,/^  END opd_s0_valid$$/d' $(HANDOFF_LEF) > $(SELFTEST_VIEWS)/removed_pin.lef
	! cmp -s $(HANDOFF_LEF) $(SELFTEST_VIEWS)/removed_pin.lef
	$(call expect_view_failure,removed_pin,$(SELFTEST_VIEWS)/removed_pin.lef,$(HANDOFF)/$(DESIGN)_ss.lib,$(HANDOFF_SPEF),lacks pin opd_s0_valid)
	sed '0,/timing_type : setup_rising;/s//timing_type : setup_rising;\n        setup_margin ;/' \
		$(HANDOFF)/$(DESIGN)_ss.lib > $(SELFTEST_VIEWS)/unparsed_line.lib
	! cmp -s $(HANDOFF)/$(DESIGN)_ss.lib $(SELFTEST_VIEWS)/unparsed_line.lib
	$(call expect_view_failure,unparsed_line,$(HANDOFF_LEF),$(SELFTEST_VIEWS)/unparsed_line.lib,$(HANDOFF_SPEF),unparsed line)
	@rm -f $(SELFTEST_VIEWS)/absent.spef
	$(call expect_view_failure,missing_spef,$(HANDOFF_LEF),$(HANDOFF)/$(DESIGN)_ss.lib,$(SELFTEST_VIEWS)/absent.spef,missing)
	@echo "views selftest: swapped ports, removed pin, unparsed line and missing parasitics rejected"
