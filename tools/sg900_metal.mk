# Equivalence of the metal fix on the grade's spares (make sg900-metal-fix) with release 1.1's RTL, by eqcheck
#
# The block's eqcheck target runs on the copy of the fix's netlist whose
# spare flops carry the names of the registers they hold, with release
# 1.1's RTL list and the stages of its synthesis at the grade as hints. The
# base's folders stand in for BUILD and VIEWS, so that the macro view is the
# one the layout read and nothing is written under the block's own folders.

.PHONY: sg900-metal-equivalence

sg900-metal-equivalence: $(SG900_METAL_NAMED_NETLIST)
	$(SG900_METAL_EQCHECK_MAKE) eqcheck

# The same job must find a difference once one AND gate of that netlist is
# made an OR gate (the block's own self-test, which takes the first AND gate
# of the netlist), and once the first spare AND gate that the fix took is.
.PHONY: sg900-metal-equivalence-selftest sg900-metal-spare-mutant

SG900_METAL_EQCHECK_MAKE = $(MAKE) --no-print-directory -o $(SG900_METAL_NAMED_NETLIST) \
	BUILD=$(SG900_METAL_BASE) VIEWS=$(SG900_METAL_BASE)/views \
	RTL_LIST=$(SG900_METAL_RELEASE)/eco1/src/rtl/rtl.f EQCHECK_NETLIST=$(SG900_METAL_NAMED_NETLIST) \
	EQCHECK_HINTS=$(SG900_METAL_RELEASE)/grade/synth/stages \
	EQCHECK_DIR=$(shell mkdir -p $(SG900_METAL) && readlink -f $(SG900_METAL))/eqcheck \
	EQCHECK_THREADS=$(THREADS)

sg900-metal-equivalence-selftest: $(SG900_METAL_NAMED_NETLIST)
	$(SG900_METAL_EQCHECK_MAKE) eqcheck-selftest
	$(SG900_METAL_EQCHECK_MAKE) sg900-metal-spare-mutant

SG900_METAL_MUTANT = $(EQCHECK_DIR)-spare-mutant

sg900-metal-spare-mutant: $(EQCHECK_NETLIST) $(MACRO_LIB)
	@mkdir -p $(SG900_METAL_MUTANT)
	spare=$$(grep -m 1 -oE 'takes spare_[a-z0-9]+_and2_[0-9]+' $(SG900_METAL_REPORT) | cut -d ' ' -f 2); \
		test -n "$$spare" || { echo "sg900-metal-spare-mutant: the fix took no spare AND gate"; exit 1; }; \
		sed -E "s/^( *)AND2x2_ASAP7_75t_R $$spare /\1OR2x2_ASAP7_75t_R $$spare /" $(EQCHECK_NETLIST) > $(SG900_METAL_MUTANT)/mutated.v; \
		echo "$$spare made an OR gate"
	! cmp -s $(EQCHECK_NETLIST) $(SG900_METAL_MUTANT)/mutated.v
	$(call eqcheck_prepare,$(SG900_METAL_MUTANT)/mutated.v,$(SG900_METAL_MUTANT)/job)
	cd $(SG900_METAL_MUTANT)/job && if $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; then echo 0; else echo $$?; fi > exit_code
	@grep -h "Verdict" $(SG900_METAL_MUTANT)/job/eqcheck.out
	@test "$$(cat $(SG900_METAL_MUTANT)/job/exit_code)" = 1 || { echo "sg900-metal-spare-mutant: the mutated fix was not found different"; exit 1; }
	@echo "sg900-metal-spare-mutant: mutated fix found different"
