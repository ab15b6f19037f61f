# Macro enable duty: the testbench with the duty probe as a second top, in Verilator
# The sign-off power check simulates its workloads in Verilator, and Poppy's
# $urandom stream differs from it, so the duty is counted in Verilator too, on
# exactly the traffic that the power figures come from.

VERILATOR ?= verilator
DUTY_VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-MULTITOP \
	--x-initial unique --x-assign unique -I$(TB_INCLUDE) --build-jobs $(TB_THREADS)

# $(call build_duty_sim,DIR)
define build_duty_sim
	mkdir -p $(1)
	$(VERILATOR) $(DUTY_VFLAGS) -Mdir $(1)/obj -o duty $(TB_RTL) $(TB_MACRO_MODEL) $(TB_KIT_CELLS) $(TB_FILES) \
	  $(DUTY_PROBE) > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }
endef

# $(call run_duty_sim,DIR,TEST,PLUSARGS,LOG)
run_duty_sim = $(1)/obj/duty +verilator+seed+1 +verilator+quiet +test=$(2) +period_ns=$(TB_PERIOD_NS) $(3) > $(4) 2>&1
