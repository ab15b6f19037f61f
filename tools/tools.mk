# Tool commands of the flow: gatesyn synthesizes, laypnr runs the layout scripts

GATESYN ?= gatesyn
LAYPNR ?= laypnr

# $(call run_synthesis,NETLIST,REPORT_DIR)
run_synthesis = $(GATESYN) tools/synth.tcl $(RTL_LIST) $(SDC_FUNC) $(MACRO_LIB) $(1) $(2) $(THREADS)

# $(call run_layout,SCRIPT)
run_layout = $(LAYPNR) -exit $(1)

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version

# Equivalence of the flow's last netlist with the RTL (eqcheck)
-include tools/eqcheck/eqcheck.mk

# Tool-neutral names for the Makefile
.PHONY: equivalence equivalence-selftest
equivalence: eqcheck
equivalence-selftest: eqcheck-selftest

# Procedures for the steps that the layout tool runs with commands of its own
export LAYOUT_HOOKS := tools/layout_hooks.tcl
