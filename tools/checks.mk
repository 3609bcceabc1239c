# Project checks that run the simulator or the equivalence checker

KIT_SEQ_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
DESIGN_JSON    ?= design.json
RESET_BUILD    ?= build/reset
DESIGN_RTL      = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

.PHONY: reset-check

# Four-state reset simulation: no control output unknown once reset has acted
reset-check:
	@mkdir -p $(RESET_BUILD)
	poppy sim $(addprefix -v ,$(KIT_SEQ_MODELS)) $(DESIGN_RTL) sim/fakeregfile_32x46.sv tests/reset_tb.sv --top reset_tb \
	  > $(RESET_BUILD)/reset.log 2>&1 || { tail -20 $(RESET_BUILD)/reset.log; exit 1; }
	@grep -q "RESET CHECK PASS" $(RESET_BUILD)/reset.log
	@tail -1 $(RESET_BUILD)/reset.log
