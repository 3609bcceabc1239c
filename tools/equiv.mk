# Equivalence of the placed netlist with the RTL

EQUIV_BUILD   ?= build/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL    ?= 420
EQUIV_INPUTS  := $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/7_place.odb

DESIGN_JSON   ?= design.json

export EQUIV_BUILD EQUIV_THREADS EQUIV_WALL DESIGN_JSON

.PHONY: equiv equiv-final equiv-fault

equiv: $(EQUIV_INPUTS)
	FLOW_BUILD=$(FLOW_BUILD) bash $(TOOLS_DIR)/equiv.sh check

# The routed netlist, for the release
equiv-final: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/final/ssu.def
	FLOW_BUILD=$(FLOW_BUILD) bash $(TOOLS_DIR)/equiv.sh final

# The same check on a copy of the placed netlist with one gate changed, which must fail
equiv-fault: $(EQUIV_INPUTS)
	FLOW_BUILD=$(FLOW_BUILD) bash $(TOOLS_DIR)/equiv.sh fault
