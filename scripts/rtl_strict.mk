# Strict SystemVerilog front end on the RTL

RTL_STRICT := build/rtl_strict
RTL_STRICT_LIST = $(ECO2_RTL_LIST)
YOSYS ?= yosys
# The kit's cell models fail a strict front end themselves, so the clock gate
# and the macro come in as black boxes from their Liberty views.
RTL_STRICT_CELLS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_SOURCE)

.PHONY: rtl-strict rtl-strict-selftest

# Every file of the list, in its order
# $(call rtl_strict,RTL_LIST,LOG) fails on any error and on a list without files
rtl_strict = { files="$$(sed -e 's@//.*@@' -e 's@\#.*@@' $(1) | xargs)" && \
	{ [ -n "$$files" ] || { echo "no files in $(1)"; false; }; } && \
	$(YOSYS) -q -l $(2) -p "read_liberty -lib $(RTL_STRICT_CELLS); \
	read_slang --std 1800-2017 --ast-compilation-only --error-limit 0 $$files" && \
	grep -q "^Build succeeded: 0 errors" $(2); }

rtl_strict_diagnostics = sed -n '/Executing SLANG frontend/,/^Build /p' $(1) 2>/dev/null | grep -v -e '^\s*$$' -e 'SLANG frontend' || true

rtl-strict: eco2-source
	@mkdir -p $(RTL_STRICT)
	@rm -f $(RTL_STRICT)/rtl_strict.log
	@if ! $(call rtl_strict,$(RTL_STRICT_LIST),$(RTL_STRICT)/rtl_strict.log); then \
		$(call rtl_strict_diagnostics,$(RTL_STRICT)/rtl_strict.log); \
		echo "rtl-strict: FAIL on $(RTL_STRICT_LIST), log in $(RTL_STRICT)/rtl_strict.log"; exit 1; \
	fi
	@echo "rtl-strict: $(RTL_STRICT_LIST) passed, $$(grep '^Build succeeded' $(RTL_STRICT)/rtl_strict.log)"

# The frozen RTL declares two BIST signals after their first use.
rtl-strict-selftest:
	@mkdir -p $(RTL_STRICT)
	@rm -f $(RTL_STRICT)/selftest.log
	@if $(call rtl_strict,rtl/rtl.f,$(RTL_STRICT)/selftest.log); then \
		echo "rtl-strict-selftest: the check passed rtl/rtl.f"; exit 1; \
	fi
	@grep "error: identifier '.*' used before its declaration" $(RTL_STRICT)/selftest.log || \
		{ $(call rtl_strict_diagnostics,$(RTL_STRICT)/selftest.log); \
		echo "rtl-strict-selftest: FAIL, rtl/rtl.f failed without the declaration-after-use error"; exit 1; }
	@echo "rtl-strict-selftest: rtl/rtl.f rejected for a declaration after use"
