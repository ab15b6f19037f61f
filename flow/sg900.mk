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
	TB_RTL="$(ECO1_TB_RTL)" TB_FILES=$(ECO1_SRC)/tb/vireo_fprf_tb.sv TB_INCLUDE=$(ECO1_SRC)/tb \
	TB_PERIOD_NS=$(SG900_PERIOD_NS) \
	DUTY_PROBE=$(ECO1_SRC)/tb/vireo_fprf_duty_probe.sv \
	FOUR_STATE_TB=$(ECO1_SRC)/tb/netlist/four_state_reset_tb.sv \
	SCAN_FLUSH_TB=$(ECO1_SRC)/tb/netlist/scan_flush_tb.sv

# Threshold voltages that the layout may use at the grade, and its spare cells
SG900_VT_FLAVORS := LVT RVT SLVT
SG900_SPARES ?= 1

.PHONY: sg900-synth sg900-timing sg900-global-route sg900-layout

sg900-synth: eco1-source
	$(SG900_MAKE) synth

# Placed timing and the floorplan check, where ideas are judged
sg900-timing: eco1-source
	$(SG900_MAKE) timing check-floorplan
	@cat $(SG900)/$(DESIGN)_placed_summary.txt

sg900-global-route: eco1-source
	$(SG900_MAKE) global-route

sg900-layout: eco1-source
	$(SG900_MAKE) layout
