# Equivalence of the flow's last netlist with the RTL, by eqcheck
#
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder behind build/ with its inputs in in/.
# Scan is compared in functional mode: scan_en is held at 0 and scan_out,
# which the RTL ties low, is taken off the reference and off a copy of the
# netlist. The stages that synthesis writes with -stages guide the search.
# Without them the job found no relation between the registers and ended
# with exit 2.

EQCHECK ?= eqcheck
EQCHECK_NETLIST ?= build/flow/$(DESIGN)_placed.v
EQCHECK_HINTS ?= build/flow/synth/stages
EQCHECK_THREADS ?= 4
EQCHECK_DIR ?= $(shell mkdir -p build && readlink -f build)/eqcheck
EQCHECK_CELL_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)))

.PHONY: eqcheck eqcheck-selftest

# $(call eqcheck_prepare,NETLIST,FOLDER)
define eqcheck_prepare
	rm -rf $(2) && mkdir -p $(2)/in
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQCHECK_CELL_LIBS)) --lib $(MACRO_LIB) \
		--remove-port scan_out --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 \
		|| { tail -20 $(2)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/remove_ports.py --top $(DESIGN) $(1) $(2)/in/net.v scan_out
	sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@THREADS@|$(EQCHECK_THREADS)|' \
		-e "s|@LIBERTY@|$$(for lib in $(EQCHECK_CELL_LIBS) $(MACRO_LIB); do printf "'%s', " $$(readlink -f $$lib); done | sed 's/, $$//')|" \
		tools/eqcheck/job.yaml.in > $(2)/job.yaml
	if [ -d $(EQCHECK_HINTS) ]; then cp -r $(EQCHECK_HINTS) $(2)/in/hints && echo "hints: ['in/hints']" >> $(2)/job.yaml; \
	else echo "eqcheck: no stages in $(EQCHECK_HINTS), so the search runs without hints"; fi
endef

# Only exit 0 is a proof: 1 is a difference, and 2 (no answer) or any other
# code fails as well.
eqcheck: $(EQCHECK_NETLIST) $(MACRO_LIB)
	$(call eqcheck_prepare,$(EQCHECK_NETLIST),$(EQCHECK_DIR))
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
	@grep -h "Verdict" $(EQCHECK_DIR)/eqcheck.out

# The job must find a difference once one AND gate of the netlist is made an OR gate.
eqcheck-selftest: $(EQCHECK_NETLIST) $(MACRO_LIB)
	@mkdir -p $(EQCHECK_DIR)-selftest
	awk '!done && sub(/^ *AND2x2_ASAP7_75t_/, "OR2x2_ASAP7_75t_") { done = 1 } { print } END { exit !done }' \
		$(EQCHECK_NETLIST) > $(EQCHECK_DIR)-selftest/mutated.v
	$(call eqcheck_prepare,$(EQCHECK_DIR)-selftest/mutated.v,$(EQCHECK_DIR)-selftest/job)
	cd $(EQCHECK_DIR)-selftest/job && if $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; then echo 0; else echo $$?; fi > exit_code
	@grep -h "Verdict" $(EQCHECK_DIR)-selftest/job/eqcheck.out
	@test "$$(cat $(EQCHECK_DIR)-selftest/job/exit_code)" = 1 || { echo "eqcheck-selftest: the mutated netlist was not found different"; exit 1; }
	@echo "eqcheck-selftest: mutated netlist found different"
