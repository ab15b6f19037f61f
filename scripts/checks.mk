# Own checks of the final layout, for the targets that sign-off does not measure

CHECKS := $(BUILD)/checks
GATING_REPORT := $(CHECKS)/gating_share.txt
VT_REPORT := $(CHECKS)/vt_share.txt

# Limits of the specification (Sizes and margins)
GATING_MIN_SHARE := 90
SLVT_MAX_SHARE := 25

.PHONY: gating-share vt-share checks-selftest own-checks

own-checks: gating-share vt-share check-floorplan clocks
	@grep -h -E "^(PASS|FAIL) (gating|SLVT) share" $(GATING_REPORT) $(VT_REPORT)
	@tail -1 $(FLOORPLAN_CHECK)
	@cat $(CLOCK_SUMMARY)

gating-share: $(GATING_REPORT)
vt-share: $(VT_REPORT)

# Flops behind clock gates, traced through the clock tree of the routed netlist
$(GATING_REPORT): $(FINAL_NETLIST) scripts/gating_share.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/gating_share.py --min-share $(GATING_MIN_SHARE) $(FINAL_NETLIST) | tee $@.new
	@mv $@.new $@

# Threshold voltage mix of every placed cell, fill and taps included
$(VT_REPORT): $(FINAL_DEF) scripts/vt_share.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/vt_share.py --max-slvt $(SLVT_MAX_SHARE) $(FINAL_DEF) | tee $@.new
	@mv $@.new $@

# Each check must reject a copy of the final layout that breaks its target.
# $(call check_rejects,ORIGINAL,CASE,COMMAND,FAILED_LINE)
define check_rejects
	@! cmp -s $(1) $(CHECKS)/selftest/$(2) || { echo "checks-selftest: $(2) is not altered"; exit 1; }
	@if $(3) $(CHECKS)/selftest/$(2) > $(CHECKS)/selftest/$(2).txt; then \
		echo "checks-selftest: the check passed $(2)"; exit 1; \
	fi
	@grep "^FAIL $(4)" $(CHECKS)/selftest/$(2).txt
endef

GATING_CHECK = $(PYTHON) scripts/gating_share.py --min-share $(GATING_MIN_SHARE)
VT_CHECK = $(PYTHON) scripts/vt_share.py --max-slvt $(SLVT_MAX_SHARE)

checks-selftest: $(FINAL_NETLIST) $(FINAL_DEF) $(CLOCK_ARRIVALS) scripts/gating_share.py scripts/vt_share.py scripts/clock_report.py
	@mkdir -p $(CHECKS)/selftest
	sed -E '/^ *SDFH\S* \\u_exponent\.g_register\[/ s/\(\.CLK\([^)]*\)/(.CLK(clk)/' \
		$(FINAL_NETLIST) > $(CHECKS)/selftest/ungated_exponents.v
	$(call check_rejects,$(FINAL_NETLIST),ungated_exponents.v,$(GATING_CHECK),gating share)
	perl -0pe 's/(\\u_exponent\.g_register\[2\]\.field\[0\]\S* +\(\.CLK\()[^)]*(\),\s*\.QN\(([^)]*)\))/$$1$$3$$2/' \
		$(FINAL_NETLIST) > $(CHECKS)/selftest/clock_from_data.v
	$(call check_rejects,$(FINAL_NETLIST),clock_from_data.v,$(GATING_CHECK),check could not run: CheckError: clock net .* is driven by)
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/(_ASAP7_75t)_R /\1_SL /' \
		$(FINAL_DEF) > $(CHECKS)/selftest/slvt_swap.def
	$(call check_rejects,$(FINAL_DEF),slvt_swap.def,$(VT_CHECK),SLVT share)
	sed -E '0,/ TAPCELL_ASAP7_75t_L / s// TAPCELL_ASAP7_75t_SRAM /' \
		$(FINAL_DEF) > $(CHECKS)/selftest/unknown_cell.def
	$(call check_rejects,$(FINAL_DEF),unknown_cell.def,$(VT_CHECK),unknown cells)
	awk 'BEGIN { FS = OFS = "\t" } $$3 == "register" && !done { $$5 = "none"; done = 1 } { print }' \
		$(CLOCK_ARRIVALS) > $(CHECKS)/selftest/unclocked_pin.tsv
	@! cmp -s $(CLOCK_ARRIVALS) $(CHECKS)/selftest/unclocked_pin.tsv || { echo "checks-selftest: unclocked_pin.tsv is not altered"; exit 1; }
	@if $(PYTHON) scripts/clock_report.py $(CHECKS)/selftest/unclocked_pin.tsv > $(CHECKS)/selftest/unclocked_pin.txt; then \
		echo "checks-selftest: the clock report passed unclocked_pin.tsv"; exit 1; \
	fi
	@grep "^clock_report: 1 clock pins see no rising clock" $(CHECKS)/selftest/unclocked_pin.txt
	@echo "checks-selftest: ungated exponent array, clock from a data net, RVT swapped to SLVT, a cell of no counted Vt and an unclocked register rejected"
