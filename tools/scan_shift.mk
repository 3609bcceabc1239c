# Scan shift through every chain of a netlist, in the simulator
# make -f tools/scan_shift.mk scan-shift [SCAN_NETLIST=...] [SCAN_CHAINS=...]

SCAN_NETLIST ?= build/ssu/final/ssu.v
SCAN_CHAINS  ?= build/ssu/6_scan_chains.tsv
SCAN_BUILD   ?= build/scanshift
SCAN_THREADS ?= 4
FLOW_HOME    ?= /opt/orfs/flow

# The kit ships Verilog models for its RVT cells only. The LVT and SLVT cells have the same
# function, so we compile renamed copies of the RVT models for them.
SCAN_KIT_DIR    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_MODELS := $(wildcard $(SCAN_KIT_DIR)/asap7sc7p5t_*_RVT_*.v)
SCAN_MODELS     := $(SCAN_KIT_MODELS) \
                   $(foreach flavour,L SL,$(patsubst $(SCAN_KIT_DIR)/%.v,$(SCAN_BUILD)/cells/%_$(flavour).v,$(SCAN_KIT_MODELS)))

.PHONY: scan-shift scan-shift-fault

$(SCAN_BUILD)/cells/%_L.v: $(SCAN_KIT_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SCAN_BUILD)/cells/%_SL.v: $(SCAN_KIT_DIR)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# $(1) netlist, $(2) chain listing, $(3) run folder
define scan_shift_run
	@mkdir -p $(3)
	@printf '%s\n' $(addprefix -v ,$(SCAN_MODELS)) $(1) sim/fakeregfile_32x46.sv tests/scan_shift_tb.sv > $(3)/files.f
	poppy sim -f $(3)/files.f -nospecify --timescale 1ns/1ps --threads $(SCAN_THREADS) --top scan_shift_tb --seed 1 +chains=$(2) \
	  > $(3)/scan_shift.log 2>&1; echo $$? > $(3)/exit_code
	@grep -E "^chain|^length|^shifted|SCAN SHIFT|listing|WIR" $(3)/scan_shift.log || tail -20 $(3)/scan_shift.log
endef

scan-shift: $(SCAN_MODELS) $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_BUILD)/run)
	@test "$$(cat $(SCAN_BUILD)/run/exit_code)" = 0
	@grep -q "SCAN SHIFT PASS" $(SCAN_BUILD)/run/scan_shift.log

# The same run on a copy of the netlist in which one flop of chain 5 is bypassed. The chain
# must then be found one cycle too short, and with the other polarity.
SCAN_FAULT_CHAIN    ?= 5
SCAN_FAULT_POSITION ?= 200

scan-shift-fault: $(SCAN_MODELS) $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_BUILD)/fault
	python3 tests/faults/scan_skip_flop.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_FAULT_CHAIN) $(SCAN_FAULT_POSITION) \
	  $(SCAN_BUILD)/fault/ssu.v
	$(call scan_shift_run,$(SCAN_BUILD)/fault/ssu.v,$(SCAN_CHAINS),$(SCAN_BUILD)/fault)
	@test "$$(cat $(SCAN_BUILD)/fault/exit_code)" != 0
	@grep -q "SCAN SHIFT FAIL: 1 errors" $(SCAN_BUILD)/fault/scan_shift.log
	@grep -qE "^chain +$(SCAN_FAULT_CHAIN) .*TOO SHORT" $(SCAN_BUILD)/fault/scan_shift.log
	@echo "scan shift fault found"
