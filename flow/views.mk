# Hand-off views of the routed block: GDS, LEF, Liberty, netlist, SPEF and SDC

HANDOFF := $(VIEWS)/handoff
VIEW_WORK := $(VIEWS)/work
VIEW_CORNERS := ss tt ff
VIEW_THREADS := 4
TOP_RTL := rtl/vireo_fprf.sv
SDC_DIR := constraints
PIN_LAYERS := M4 M5 M6 M7
SUPPLY_PIN_LAYERS := M8 M9
BLOCKED_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8 M9

MODE_NAMES := func shift capture
MODE_SDC_DIR := $(HANDOFF)/sdc/modes
VIEW_SDC_DIR := $(HANDOFF)/sdc/views
HANDOFF_MODE_SDCS := $(foreach mode,$(MODE_NAMES),$(MODE_SDC_DIR)/$(DESIGN)_$(mode).sdc)
HANDOFF_VIEW_SDC := $(VIEW_SDC_DIR)/$(DESIGN)_views.sdc
VIEW_SOURCE_SDC_DIR := $(VIEW_WORK)/sdc
VIEW_SDC := $(VIEW_SOURCE_SDC_DIR)/$(DESIGN)_views.sdc
HANDOFF_LEF := $(HANDOFF)/$(DESIGN).lef
HANDOFF_LIBS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_SPEF := $(HANDOFF)/$(DESIGN).spef
HANDOFF_NETLIST := $(HANDOFF)/$(DESIGN).v
HANDOFF_PHYSICAL_NETLIST := $(HANDOFF)/$(DESIGN)_physical.v
HANDOFF_GDS := $(HANDOFF)/$(DESIGN).gds
HANDOFF_FILES := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL_NETLIST) \
	$(HANDOFF_SPEF) $(HANDOFF_MODE_SDCS) $(HANDOFF_VIEW_SDC)
VIEWS_CHECK := $(VIEWS)/views_check.txt

# Committed copies, which the sign-off run compares with the ones just built
COMMITTED_VIEWS := views
COMMITTED_FILES := $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_MODE_SDCS)

# Name of the layout in each view's first line
LAYOUT_NAME := $(VIEW_WORK)/layout.txt

$(LAYOUT_NAME): $(FINAL_DEF)
	@mkdir -p $(@D)
	echo "$(notdir $(FINAL_DEF)) sha256 $$(sha256sum $< | cut -c1-12)" > $@.new
	@mv $@.new $@

.PHONY: views views-check views-check-selftest views-update views-sdc-check views-sdc-check-selftest views-compare

views: $(HANDOFF)/MANIFEST.sha256
	@cat $<

# Copies the views just built into the repository
views-update: $(HANDOFF)/MANIFEST.sha256
	@mkdir -p $(COMMITTED_VIEWS)
	cp $(COMMITTED_FILES) $(COMMITTED_VIEWS)/

views-check: $(VIEWS_CHECK)

# Constraints for the timing models
# These are the functional ones with two changes: no set_driving_cell, since
# the model would count the driver into every arc, and no case analysis on
# test_mode and scan_en, so that one model also carries the test pins' arcs.
# Both edits must find their lines.
$(VIEW_SDC): $(SDC_FILES)
	@mkdir -p $(@D)
	grep -q '^set_driving_cell' $(SDC_DIR)/vireo_fprf_ports.sdc
	grep -q '^set_case_analysis .*test_mode' $(SDC_FUNC)
	grep -q '^set_case_analysis .*scan_en' $(SDC_FUNC)
	sed '/^set_driving_cell/d' $(SDC_DIR)/vireo_fprf_ports.sdc > $(@D)/vireo_fprf_ports.sdc
	cp constraints/vireo_fprf_clocks.sdc $(SDC_DIR)/vireo_fprf_crossings.sdc $(@D)/
	sed -e '1s/.*/# Timing views of vireo_fprf: functional constraints with the test pins free and no port drivers/' \
		-e '/^# Test logic off/d' -e '/^# Scan flops take/d' -e '/^set_case_analysis .*\(test_mode\|scan_en\)/d' \
		-e '/^set common_dir /d' -e 's@\$$common_dir/@$$constraints_dir/@' \
		$(SDC_FUNC) > $@.new
	! grep -n 'common_dir' $@.new
	! grep -n 'set_driving_cell\|set_case_analysis' $(@D)/*.sdc $@.new
	@mv $@.new $@

# Sequential cells with free clock gates
# The kit's clock gate passes no rising edge while its SE is held high, so
# in the test modes the timer would leave the gated registers unclocked and
# the mean clock arrival would count only the others. These copies drop the
# gate's condition, as the sign-off timing does.
SEQ_LIB_DIR := $(VIEW_WORK)/liberty
SEQ_LIBS := $(foreach vt,$(VT_FLAVORS),$(foreach corner,SS TT FF,$(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
GATE_CONDITION := when : "(ENA) + (!ENA \* SE)";

$(SEQ_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	grep -q '^ *$(GATE_CONDITION)$$' $<
	sed 's/^\( *\)$(GATE_CONDITION)$$/\1/' $< > $@.new
	! grep -q '(ENA) + (!ENA' $@.new
	@mv $@.new $@

# Standalone constraints, one file a mode
# The mode files take their port budgets from the sign-off installation's
# helper. A timer session on the routed layout resolves it, and every mode
# is written out with its numbers, loops and sourced files resolved.
STANDALONE_SOURCES := $(foreach mode,$(MODE_NAMES),$(SDC_DIR)/$(DESIGN)_$(mode).sdc) $(VIEW_SDC)

$(HANDOFF_MODE_SDCS) $(HANDOFF_VIEW_SDC) &: $(FINAL_ODB) $(LAYOUT_NAME) $(SDC_FILES) $(VIEW_SDC) flow/views_sdc.tcl \
		$(SEQ_LIBS) $(MACRO_LIB)
	@mkdir -p $(MODE_SDC_DIR) $(VIEW_SDC_DIR) $(VIEW_WORK)/standalone
	rm -f $(MODE_SDC_DIR)/*.sdc
	$(call timed,views sdc,IN_ODB=$(FINAL_ODB) SEQ_LIB_DIR=$(SEQ_LIB_DIR) REFERENCE_SDC=$(SDC_FUNC) \
		MODE_SDCS="$(STANDALONE_SOURCES)" OUT_DIR=$(VIEW_WORK)/standalone LAYOUT="$$(cat $(LAYOUT_NAME))" \
		THREADS=$(VIEW_THREADS) $(call run_layout,flow/views_sdc.tcl) > $(VIEW_WORK)/views_sdc.log 2>&1 \
		|| { tail -20 $(VIEW_WORK)/views_sdc.log; exit 1; })
	@grep -h "^views_sdc: .*reference" $(VIEW_WORK)/views_sdc.log
	cp $(foreach mode,$(MODE_NAMES),$(VIEW_WORK)/standalone/$(DESIGN)_$(mode).sdc) $(MODE_SDC_DIR)/
	cp $(VIEW_WORK)/standalone/$(notdir $(VIEW_SDC)) $(HANDOFF_VIEW_SDC)
	! grep -n '^ *\(source\|set\|for\|if\|proc\) \|at_mean_arrival' $(HANDOFF_MODE_SDCS) $(HANDOFF_VIEW_SDC)

# Timing model, one session a corner
$(VIEW_WORK)/$(DESIGN)_%.lib: $(FINAL_ODB) $(VIEW_SDC) flow/views.tcl flow/settings.tcl $(MACRO_LIB)
	@mkdir -p $(@D)
	$(call timed,views $*,IN_ODB=$(FINAL_ODB) CORNER=$* VIEW_SDC=$(VIEW_SDC) OUT_LIB=$@.new THREADS=$(VIEW_THREADS) \
		$(call run_layout,flow/views.tcl) > $(VIEW_WORK)/views_$*.log 2>&1 || { tail -20 $(VIEW_WORK)/views_$*.log; exit 1; })
	@grep -h "^views:" $(VIEW_WORK)/views_$*.log
	@mv $@.new $@

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/$(DESIGN)_$(corner).lib)

$(HANDOFF)/$(DESIGN)_%.lib: $(VIEW_WORK)/$(DESIGN)_%.lib $(LAYOUT_NAME) $(TOP_RTL) scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py --rtl $(TOP_RTL) --top $(DESIGN) --liberty $< $@ \
		--first-line "Generated by make views (flow/views.tcl, scripts/pin_order.py) from the routed layout $$(cat $(LAYOUT_NAME))"

# Abstract, parasitics and the netlist with physical cells, in one session
$(VIEW_WORK)/$(DESIGN).lef $(HANDOFF_SPEF) $(HANDOFF_PHYSICAL_NETLIST) &: $(FINAL_ODB) flow/views_abstract.tcl \
		flow/libraries.tcl flow/settings.tcl $(MACRO_LIB)
	@mkdir -p $(VIEW_WORK) $(HANDOFF)
	$(call timed,views abstract,IN_ODB=$(FINAL_ODB) OUT_LEF=$(VIEW_WORK)/$(DESIGN).lef OUT_SPEF=$(HANDOFF_SPEF) \
		OUT_NETLIST=$(HANDOFF_PHYSICAL_NETLIST) THREADS=$(VIEW_THREADS) \
		$(call run_layout,flow/views_abstract.tcl) > $(VIEW_WORK)/views_abstract.log 2>&1 || { tail -20 $(VIEW_WORK)/views_abstract.log; exit 1; })

$(HANDOFF_LEF): $(VIEW_WORK)/$(DESIGN).lef $(LAYOUT_NAME) $(TOP_RTL) scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py --rtl $(TOP_RTL) --top $(DESIGN) --lef $< $@ \
		--first-line "Generated by make views (flow/views_abstract.tcl, scripts/pin_order.py) from the routed layout $$(cat $(LAYOUT_NAME))"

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

# Standalone constraints against the mode files
# Each mode is timed at every corner twice, once from its own files with the
# helper and once from the standalone copy, and every port's arrival,
# required time and slack must agree within half a picosecond.
SDC_CHECK_CORNERS := ss tt ff
SDC_CHECK_MODES := $(MODE_NAMES) views
PORT_TIMING := $(VIEW_WORK)/port_timing
SDC_CHECK := $(VIEWS)/views_sdc_check.txt
SDC_CHECK_PAIRS := $(foreach mode,$(SDC_CHECK_MODES),$(foreach corner,$(SDC_CHECK_CORNERS),$(mode)-$(corner)))

# $(call original_sdc,MODE)
original_sdc = $(if $(filter views,$(1)),$(VIEW_SDC),$(SDC_DIR)/$(DESIGN)_$(1).sdc)
# $(call standalone_sdc,MODE)
standalone_sdc = $(if $(filter views,$(1)),$(HANDOFF_VIEW_SDC),$(MODE_SDC_DIR)/$(DESIGN)_$(1).sdc)
# $(call port_timing,SDC,CORNER,TSV,LOG[,REFERENCE_PINS])
port_timing = IN_ODB=$(FINAL_ODB) SEQ_LIB_DIR=$(SEQ_LIB_DIR) SDC=$(1) CORNER=$(2) OUT_TSV=$(3).new THREADS=$(VIEW_THREADS) \
	REFERENCE_PINS="$(5)" $(call run_layout,flow/port_timing.tcl) > $(4) 2>&1 || { tail -20 $(4); exit 1; }; mv $(3).new $(3)

# Reference register of each clock in a standalone file, as a Tcl dictionary
# $(call reference_pins,SDC)
reference_pins = $$(sed -n 's/.*-clock \([a-z]*\) -reference_pin \[get_pins {\([^}]*\)}\].*/\1 {\2}/p' $(1) | sort -u | tr '\n' ' ')

$(PORT_TIMING)/original/%.tsv: $(FINAL_ODB) $(SDC_FILES) $(VIEW_SDC) $(HANDOFF_MODE_SDCS) $(HANDOFF_VIEW_SDC) \
		flow/port_timing.tcl $(SEQ_LIBS) $(MACRO_LIB)
	@mkdir -p $(@D)
	$(call port_timing,$(call original_sdc,$(word 1,$(subst -, ,$*))),$(word 2,$(subst -, ,$*)),$@,$(@D)/$*.log,$(call reference_pins,$(call standalone_sdc,$(word 1,$(subst -, ,$*)))))

$(PORT_TIMING)/standalone/%.tsv: $(FINAL_ODB) $(HANDOFF_MODE_SDCS) $(HANDOFF_VIEW_SDC) flow/port_timing.tcl $(SEQ_LIBS) \
		$(MACRO_LIB)
	@mkdir -p $(@D)
	$(call port_timing,$(call standalone_sdc,$(word 1,$(subst -, ,$*))),$(word 2,$(subst -, ,$*)),$@,$(@D)/$*.log)

views-sdc-check: $(SDC_CHECK)

$(SDC_CHECK): $(foreach pair,$(SDC_CHECK_PAIRS),$(PORT_TIMING)/original/$(pair).tsv $(PORT_TIMING)/standalone/$(pair).tsv) \
		scripts/compare_port_timing.py
	@status=0; for pair in $(SDC_CHECK_PAIRS); do \
		$(PYTHON) scripts/compare_port_timing.py --label $$pair $(PORT_TIMING)/original/$$pair.tsv \
			$(PORT_TIMING)/standalone/$$pair.tsv || status=1; \
	done | tee $@.new; \
	! grep -q '^FAIL' $@.new && [ $$(grep -c '^PASS' $@.new) = $(words $(SDC_CHECK_PAIRS)) ]
	@mv $@.new $@

# The check must reject a standalone file with one operand budget 13 ps
# short, one that lost the bound on presetn, and a timing dump that lost a
# hundred lines.
SELFTEST_SDC := $(VIEWS)/selftest_sdc
FUNC_STANDALONE := $(MODE_SDC_DIR)/$(DESIGN)_func.sdc

# $(call expect_sdc_failure,CASE,ORIGINAL_TSV,TSV,MESSAGE)
define expect_sdc_failure
	@if $(PYTHON) scripts/compare_port_timing.py --label $(1) $(2) $(3) > $(SELFTEST_SDC)/$(1).txt; then \
		echo "views sdc selftest: the check passed $(1)"; exit 1; \
	fi
	@grep -m 1 "^FAIL $(1): .*$(4)" $(SELFTEST_SDC)/$(1).txt
endef

views-sdc-check-selftest: $(PORT_TIMING)/original/func-ss.tsv $(HANDOFF_MODE_SDCS) flow/port_timing.tcl \
		scripts/compare_port_timing.py $(SEQ_LIBS) $(MACRO_LIB)
	@mkdir -p $(SELFTEST_SDC)
	perl -pe 's/^(set_output_delay .* -max )(\d+)( \[get_ports \{opd_\*\}\])$$/$$1 . ($$2 - 13) . $$3/e' $(FUNC_STANDALONE) \
		> $(SELFTEST_SDC)/short_budget.sdc
	! cmp -s $(FUNC_STANDALONE) $(SELFTEST_SDC)/short_budget.sdc
	$(call port_timing,$(SELFTEST_SDC)/short_budget.sdc,ss,$(SELFTEST_SDC)/short_budget.tsv,$(SELFTEST_SDC)/short_budget.log)
	$(call expect_sdc_failure,short_budget,$(PORT_TIMING)/original/func-ss.tsv,$(SELFTEST_SDC)/short_budget.tsv,opd_)
	sed '/^set_max_delay .* \[get_ports presetn\]$$/d' $(FUNC_STANDALONE) > $(SELFTEST_SDC)/lost_bound.sdc
	! cmp -s $(FUNC_STANDALONE) $(SELFTEST_SDC)/lost_bound.sdc
	$(call port_timing,$(SELFTEST_SDC)/lost_bound.sdc,ss,$(SELFTEST_SDC)/lost_bound.tsv,$(SELFTEST_SDC)/lost_bound.log)
	$(call expect_sdc_failure,lost_bound,$(PORT_TIMING)/original/func-ss.tsv,$(SELFTEST_SDC)/lost_bound.tsv,presetn)
	sed '300,399d' $(PORT_TIMING)/original/func-ss.tsv > $(SELFTEST_SDC)/cut_dump.tsv
	$(call expect_sdc_failure,cut_dump,$(PORT_TIMING)/original/func-ss.tsv,$(SELFTEST_SDC)/cut_dump.tsv,missing)
	@echo "views sdc selftest: short operand budget, lost presetn bound and shortened timing dump rejected"

# Timing models against the block
# A few ports of each interface are timed at each corner twice: on the
# routed netlist with the hand-off parasitics and standalone view
# constraints, and on a top whose one cell is the model, with the same
# budgets counted from the same clock arrival. The table goes into the
# integration notes. COMPARE_PARASITICS=signoff takes the sign-off run's
# extraction in place of the hand-off one.
COMPARE_PARASITICS ?= flow
# Period and budgets of the model's top: clk, issue sources, results, operands, iss_stall (ps)
COMPARE_BUDGETS := 1250 813 563 813 625
COMPARE_SPEF = $(if $(filter signoff,$(COMPARE_PARASITICS)),$(SIGNOFF_OUT)/parasitics/SS.spef,$(HANDOFF_SPEF))
COMPARE_DIR = $(VIEW_WORK)/compare_$(COMPARE_PARASITICS)
VIEWS_COMPARE = $(VIEWS)/views_compare_$(COMPARE_PARASITICS).rst

$(COMPARE_DIR)/model_top.v: $(TOP_RTL) scripts/compare_views.py scripts/pin_order.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/compare_views.py wrapper --rtl $(TOP_RTL) --top $(DESIGN) $@

$(COMPARE_DIR)/block-%.tsv: $(FINAL_ODB) $(COMPARE_SPEF) $(HANDOFF_VIEW_SDC) flow/compare_views.tcl $(MACRO_LIB)
	@mkdir -p $(@D)
	KIND=block CORNER=$* IN_ODB=$(FINAL_ODB) SPEF=$(COMPARE_SPEF) SDC=$(HANDOFF_VIEW_SDC) OUT_TSV=$@.new \
		THREADS=$(VIEW_THREADS) $(call run_layout,flow/compare_views.tcl) > $(@D)/block-$*.log 2>&1 \
		|| { tail -20 $(@D)/block-$*.log; exit 1; }
	@mv $@.new $@

$(COMPARE_DIR)/model-%.tsv: $(COMPARE_DIR)/block-%.tsv $(HANDOFF)/$(DESIGN)_%.lib $(COMPARE_DIR)/model_top.v \
		flow/compare_views.tcl $(MACRO_LIB)
	KIND=model CORNER=$* MODEL_LIB=$(HANDOFF)/$(DESIGN)_$*.lib WRAPPER=$(COMPARE_DIR)/model_top.v \
		WRAPPER_TOP=$(DESIGN)_model_top OUT_TSV=$@.new COMPARE_BUDGETS="$(COMPARE_BUDGETS)" \
		REFERENCE_LATENCY="$$(awk -F '\t' '$$2 == "latency" { print $$3 }' $<)" \
		$(call run_layout,flow/compare_views.tcl) > $(@D)/model-$*.log 2>&1 || { tail -20 $(@D)/model-$*.log; exit 1; }
	@mv $@.new $@

views-compare: $(VIEWS_COMPARE)

$(VIEWS_COMPARE): $(foreach corner,$(VIEW_CORNERS),$(COMPARE_DIR)/block-$(corner).tsv $(COMPARE_DIR)/model-$(corner).tsv) \
		scripts/compare_views.py
	$(PYTHON) scripts/compare_views.py table \
		$(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(COMPARE_DIR)/block-$(corner).tsv $(COMPARE_DIR)/model-$(corner).tsv) \
		| tee $@.new
	@mv $@.new $@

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
