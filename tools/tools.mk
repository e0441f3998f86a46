# Tool commands for the Makefile. The rest of the build names only these variables.

# synthesis, by the project's script
SYNTHESIS = gatesyn $(TOOLS_DIR)/synth.tcl

# place and route, in the project's scripts and under the stock flow
PNR = laypnr -exit -no_init -threads $(NUM_CORES)
FLOW_TOOL_VARS = OPENROAD_EXE=$(shell command -v laypnr) LAYER_PARASITICS_FILE=$(abspath $(TOOLS_DIR)/parasitics.tcl)

# equivalence of a netlist with the RTL
EQUIVALENCE = $(TOOLS_DIR)/equivalence.sh
SIMULATE = poppy sim -nospecify --threads 2

# per-net routing layers of the ECO stage
ECO_ROUTE_HOOK = $(abspath $(TOOLS_DIR)/eco_route.tcl)
