# command lines of the router and the simulator for the project's own checks in scripts/checks.mk

# a router session on a script, with its settings in the environment
PNR_SCRIPT := $(PNR_EXE) -exit -no_init -threads $(TOOL_THREADS)

# four-state simulation, netlists on the kit's cell models without their timing checks
SIM_EXE := poppy
SIMULATE := $(SIM_EXE) sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS)
SIM_NETLIST_ARGS := -nospecify
