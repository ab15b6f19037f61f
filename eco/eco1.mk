# Functional ECO 1 on release 1.0: the sticky status bits cleared by software
# (revision 0x02). The patches in eco/eco1/ are applied to a copy of the
# sources under build/eco1/src, and the ECO layout starts from the routed
# database of $(BUILD).

ECO1 ?= build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_BASE_FILES := $(shell find rtl tb model tests design.json -type f 2>/dev/null | sort)
ECO1_DESIGN := $(ECO1_SRC)/design.json
ECO1_RTL_LIST := $(ECO1_SRC)/rtl/rtl.f
ECO1_SYNTH := $(ECO1)/synth/vireo_fprf_synth.v

.PHONY: eco1-source eco1-synth

eco1-source: $(ECO1_DESIGN)
eco1-synth: $(ECO1_SYNTH)

# Patched copy
# The copy is made afresh whenever a patch or a base file changes, so no
# patch is ever applied twice. Paths in the copy's design file and RTL list
# point into the copy.
$(ECO1_DESIGN): $(ECO1)/stamps/source
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -N -d $(ECO1_SRC) < $$patch; done
	sed -i -E 's@^(rtl/)@$(ECO1_SRC)/\1@' $(ECO1_RTL_LIST)
	sed -i -E 's@"(rtl|tb|model|tests)/@"$(ECO1_SRC)/\1/@g; s@"inc": \["tb"\]@"inc": ["$(ECO1_SRC)/tb"]@' $@
	sed -i -E 's@"tests/cases/@"$(ECO1_SRC)/tests/cases/@g' $(ECO1_SRC)/tb/*.sv $(ECO1_SRC)/tb/*.svh
	@echo "eco1: $(words $(ECO1_PATCHES)) patches applied in $(ECO1_SRC)"

$(ECO1)/stamps/source: $(ECO1_PATCHES) $(ECO1_BASE_FILES) eco/eco1.mk FORCE
	$(call write_stamp,)

# Synthesis of the patched RTL with release 1.0's script and settings
$(ECO1_SYNTH): $(ECO1)/stamps/synth
	@mkdir -p $(ECO1)/synth
	$(call timed,eco1 synth,$(call run_synthesis,$@,$(ECO1)/synth/reports) > $(ECO1)/synth.log 2>&1 || { tail -20 $(ECO1)/synth.log; exit 1; })

$(ECO1_SYNTH): RTL_LIST = $(ECO1_RTL_LIST)

# The source stamp stands for the patched RTL, which follows from its content.
$(ECO1)/stamps/synth: $(ECO1)/stamps/source $(ECO1_DESIGN) tools/synth.tcl $(SDC_FILES) $(MACRO_LIB) FORCE
	$(call write_stamp,$(THREADS))

# The ECO layout
-include eco/eco1_layout.mk
