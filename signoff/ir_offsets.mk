# Static IR of the routed layout at other placements on the chip's bump grid

IR_OFFSET_BUILD ?= build/ir_offsets
IR_OFFSET_JOBS ?= 3
IR_OFFSET_THREADS ?= 4

# Grid origin from the die's lower-left corner (x y, um), and the rail order.
# Only whole pads over the die count, as in the specification. The planned
# placement comes first. With a single column of whole pads (x below 8 or
# above 38.12 um) and three rows (y below 8 or above 34.24 um) one rail keeps
# a single pad, near the middle of the block. The four corners of that range
# are run with either rail on the single pad.
IR_OFFSET_x25_y25 := 25 25 --whole-pads
IR_OFFSET_x38.2_y34.3 := 38.2 34.3 --whole-pads
IR_OFFSET_x38.2_y34.3_swapped := 38.2 34.3 --swap-rails --whole-pads
IR_OFFSET_x7.9_y7.9 := 7.9 7.9 --whole-pads
IR_OFFSET_x7.9_y7.9_swapped := 7.9 7.9 --swap-rails --whole-pads
IR_OFFSET_x38.2_y7.9 := 38.2 7.9 --whole-pads
IR_OFFSET_x38.2_y7.9_swapped := 38.2 7.9 --swap-rails --whole-pads
IR_OFFSET_x7.9_y34.3 := 7.9 34.3 --whole-pads
IR_OFFSET_x7.9_y34.3_swapped := 7.9 34.3 --swap-rails --whole-pads

# The single pad at the middle of the die, the worst case of the earlier grid
IR_OFFSET_x0_y0 := 0 0 --whole-pads
IR_OFFSET_x0_y0_swapped := 0 0 --swap-rails --whole-pads

# Two pads a rail in one column, and four pads a rail at the edges of the
# two-column range
IR_OFFSET_x7.9_y25 := 7.9 25 --whole-pads
IR_OFFSET_x41_y25 := 41 25 --whole-pads
IR_OFFSET_x8_y8 := 8 8 --whole-pads
IR_OFFSET_x38.1_y34.2 := 38.1 34.2 --whole-pads

IR_OFFSET_NAMES := x25_y25 x38.2_y34.3 x38.2_y34.3_swapped x7.9_y7.9 x7.9_y7.9_swapped x38.2_y7.9 x38.2_y7.9_swapped \
	x7.9_y34.3 x7.9_y34.3_swapped x0_y0 x0_y0_swapped x7.9_y25 x41_y25 x8_y8 x38.1_y34.2

IR_OFFSET_REPORTS := $(foreach name,$(IR_OFFSET_NAMES),$(IR_OFFSET_BUILD)/$(name)/signoff/report.json)

.PHONY: ir-offsets ir-offset-runs ir-offsets-selftest
# Each placement's configuration keeps the name of the one it copies, so
# that its reports carry the level's name.
IR_OFFSET_CONFIG := $(notdir $(SIGNOFF_CONFIG))
# An ECO's configuration may include the limits of the level that it changes.
IR_OFFSET_LIMITS ?= $(SIGNOFF_CONFIG:.toml=.limits.toml)

.PRECIOUS: $(IR_OFFSET_BUILD)/%/power.toml $(IR_OFFSET_BUILD)/%/$(IR_OFFSET_CONFIG)

ir-offsets:
	$(MAKE) -j $(IR_OFFSET_JOBS) ir-offset-runs
	$(PYTHON) scripts/ir_offsets.py --layout $(IR_OFFSET_LAYOUT) --limits $(IR_OFFSET_LIMITS) \
		$(foreach name,$(IR_OFFSET_NAMES),$(IR_OFFSET_BUILD)/$(name))

ir-offset-runs: $(IR_OFFSET_REPORTS)

# Layout under analysis
# The routed files are hashed, not made prerequisites, so that these runs never
# start a layout build. The listing holds file names without their folder, so
# that a copy of the same layout elsewhere leaves the finished runs valid.
IR_OFFSET_LAYOUT := $(IR_OFFSET_BUILD)/layout.sha256

$(IR_OFFSET_LAYOUT): FORCE
	@test -f $(FINAL_DEF) -a -f $(FINAL_NETLIST) || { echo "ir-offsets: no routed layout in $(BUILD)"; exit 1; }
	@mkdir -p $(@D)
	@cd $(BUILD) && sha256sum $(notdir $(FINAL_DEF) $(FINAL_NETLIST)) > $(CURDIR)/$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Feed points
$(IR_OFFSET_BUILD)/%/power.toml: $(IR_OFFSET_LAYOUT) signoff/power_sources.py
	@test -n "$(IR_OFFSET_$*)" || { echo "ir-offsets: no grid origin for $*"; exit 1; }
	@mkdir -p $(@D)
	$(PYTHON) signoff/power_sources.py --offset $(IR_OFFSET_$*) $(FINAL_DEF) $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Configuration: the committed one with this offset's feed points
$(IR_OFFSET_BUILD)/%/$(IR_OFFSET_CONFIG): $(SIGNOFF_CONFIG) $(IR_OFFSET_LIMITS) $(IR_OFFSET_BUILD)/%/power.toml
	sed 's#"signoff/$(DESIGN).power.toml"#"$(IR_OFFSET_BUILD)/$*/power.toml"#' $(SIGNOFF_CONFIG) > $@.new
	@test "$$(diff $(SIGNOFF_CONFIG) $@.new | grep -c '^>')" = 1 || { echo "ir-offsets: $(SIGNOFF_CONFIG) does not include signoff/$(DESIGN).power.toml once"; exit 1; }
	signoff validate $@.new
	@mv $@.new $@

# Power and IR checks
# A run that ends in SIGNOFF FAIL still leaves its figures, so its exit status
# goes into run.status beside the time and the table script judges the report.
$(IR_OFFSET_BUILD)/%/signoff/report.json: $(IR_OFFSET_BUILD)/%/$(IR_OFFSET_CONFIG) $(IR_OFFSET_LAYOUT)
	@start=$$(date +%s); \
	signoff run $< --only power,ir -D build=$(BUILD) -j $(IR_OFFSET_THREADS) --out $(@D) > $(IR_OFFSET_BUILD)/$*/run.log 2>&1 && status=0 || status=$$?; \
	echo "$$status $$(( $$(date +%s) - start ))" > $(IR_OFFSET_BUILD)/$*/run.status; \
	echo "ir-offsets: $* exit $$status, $$(tail -n 1 $(IR_OFFSET_BUILD)/$*/run.log)"; \
	test -f $@ || { echo "ir-offsets: $* left no report"; exit 1; }; \
	touch $@

# The table script must refuse a missing report, a report without the drop of
# one rail, a report of another offset's feed points and one of another layout
IR_OFFSET_SELFTEST := $(IR_OFFSET_BUILD)/selftest
IR_OFFSET_GOOD := $(IR_OFFSET_BUILD)/x25_y25

# $(call ir_offsets_must_fail,CASE,EXPECTED_MESSAGE,LAYOUT_LISTING)
define ir_offsets_must_fail
	@if $(PYTHON) scripts/ir_offsets.py --layout $(3) $(IR_OFFSET_GOOD) $(IR_OFFSET_SELFTEST)/$(1) > $(IR_OFFSET_SELFTEST)/$(1).txt 2>&1; then \
	  echo "ir-offsets-selftest: $(1) passed"; exit 1; \
	fi
	@grep -q "$(2)" $(IR_OFFSET_SELFTEST)/$(1).txt || { echo "ir-offsets-selftest: $(1) failed for another reason"; \
	  cat $(IR_OFFSET_SELFTEST)/$(1).txt; exit 1; }
	@echo "ir-offsets-selftest: $(1) rejected"
endef

# It reads finished runs and never starts one.
ir-offsets-selftest:
	@test -f $(IR_OFFSET_GOOD)/signoff/report.json -a -f $(IR_OFFSET_BUILD)/x0_y0/power.toml -a -f $(IR_OFFSET_LAYOUT) || \
	  { echo "ir-offsets-selftest: no finished runs in $(IR_OFFSET_BUILD); run make ir-offsets"; exit 1; }
	@rm -rf $(IR_OFFSET_SELFTEST)
	@mkdir -p $(addprefix $(IR_OFFSET_SELFTEST)/,no_report no_rail/signoff other_points/signoff other_layout/signoff)
	cp $(IR_OFFSET_GOOD)/power.toml $(IR_OFFSET_GOOD)/run.status $(IR_OFFSET_SELFTEST)/no_report/
	$(call ir_offsets_must_fail,no_report,no_report/signoff/report.json: missing,$(IR_OFFSET_LAYOUT))
	cp $(IR_OFFSET_GOOD)/power.toml $(IR_OFFSET_GOOD)/run.status $(IR_OFFSET_SELFTEST)/no_rail/
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); ir = report["checks"]["ir"]; \
	  ir["items"] = [item for item in ir["items"] if item["name"] != "drop/VSS"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(IR_OFFSET_GOOD)/signoff/report.json $(IR_OFFSET_SELFTEST)/no_rail/signoff/report.json
	$(call ir_offsets_must_fail,no_rail,no drop/VSS item,$(IR_OFFSET_LAYOUT))
	cp $(IR_OFFSET_BUILD)/x0_y0/power.toml $(IR_OFFSET_GOOD)/run.status $(IR_OFFSET_SELFTEST)/other_points/
	cp $(IR_OFFSET_GOOD)/signoff/report.json $(IR_OFFSET_SELFTEST)/other_points/signoff/
	$(call ir_offsets_must_fail,other_points,VDD fed at [0-9]* points,$(IR_OFFSET_LAYOUT))
	cp $(IR_OFFSET_GOOD)/power.toml $(IR_OFFSET_GOOD)/run.status $(IR_OFFSET_SELFTEST)/other_layout/
	cp $(IR_OFFSET_GOOD)/signoff/report.json $(IR_OFFSET_SELFTEST)/other_layout/signoff/
	sed 's/^[0-9a-f]*/0000/' $(IR_OFFSET_LAYOUT) > $(IR_OFFSET_SELFTEST)/other_layout.sha256
	$(call ir_offsets_must_fail,other_layout,other_layout/signoff/report.json: not a run on the present,$(IR_OFFSET_SELFTEST)/other_layout.sha256)
	@echo "ir-offsets-selftest: every bad input rejected"
