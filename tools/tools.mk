# Tool command lines for the flow in flow/flow.mk

# Synthesis
SYNTHESIS         = gatesyn $(TOOLS_DIR)/synth.tcl
SYNTHESIS_VERSION = gatesyn --version

# Place and route, one Tcl script a stage with OpenROAD's commands
PLACE_ROUTE         = laypnr -exit
PLACE_ROUTE_VERSION = laypnr -version
# Tool settings that the timing model session sources
TIMING_MODEL_SETTINGS = $(TOOLS_DIR)/timing_model.tcl
export TIMING_MODEL_SETTINGS

# Simulation and equivalence
SIMULATOR         = poppy sim
SIMULATOR_VERSION = poppy --version
EQUIVALENCE         = eqcheck --config
EQUIVALENCE_VERSION = eqcheck --version

TOOLS_DIR ?= tools
