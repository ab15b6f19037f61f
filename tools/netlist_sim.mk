# Gate-level simulations of the routed netlist in Poppy: four states, kit cell models with -nospecify

POPPY ?= poppy
NETLIST_SIM_THREADS ?= 4
NETLIST_SIM_TIMEOUT ?= 300

# $(call netlist_sim,TOP,INCLUDE_DIRS,FILES,PLUSARGS,LOG)
# The exit status goes to LOG with .status in place of .log, so that a crash or a time-out fails the check.
netlist_sim = status=0; timeout $(NETLIST_SIM_TIMEOUT) $(POPPY) sim --top $(1) -nospecify --threads $(NETLIST_SIM_THREADS) \
  $(addprefix -I ,$(2)) $(3) $(4) > $(5) 2>&1 || status=$$?; echo $$status > $(basename $(5)).status
