# Flow of ssu from RTL through placement

FLOW_DIR      ?= flow
FLOW_BUILD    ?= build/ssu
FLOW_THREADS  ?= 4
PLACE_THREADS ?= 8
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
MATRIX_SLOTS  ?=
VIEW_CORNERS  ?= slow typical fast

FLOW_SCRIPTS  := $(FLOW_DIR)/scripts
empty         :=
space         := $(empty) $(empty)
FLOW_SDC      := $(FLOW_DIR)/constraints/ssu.sdc
FLOW_CORE_SDC := $(FLOW_DIR)/constraints/synthesis.sdc
FLOW_RTL      := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON   := $(FLOW_SCRIPTS)/common.tcl $(FLOW_SDC)
FLOW_LOGS     := $(FLOW_BUILD)/logs

export FLOW_DIR FLOW_BUILD FLOW_THREADS PLACE_THREADS FLOW_SDC PLATFORM_DIR MATRIX_SLOTS

# Content stamps
# Each stage depends on a file of hashes (STAGE.inputs) that is rewritten only when the content
# of its inputs or settings changes, so a stage is redone on new content and never on a date.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(dir $(1)) $(FLOW_LOGS)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# $(call place_route,SCRIPT,LOG)
define place_route
	$(PLACE_ROUTE) $(FLOW_SCRIPTS)/$(1) > $(FLOW_LOGS)/$(2).log 2>&1 || { tail -20 $(FLOW_LOGS)/$(2).log; exit 1; }
endef

.PHONY: synth floorplan pdn ir-estimate ir-sources ir-sweep scan-swap global-place scan-stitch spares place check-floorplan flow-clean
.PHONY: check-gates check-gates-faults check-floorplan-routed check-floorplan-faults cts global-route route final gds views
.PHONY: flow-stamps
flow-stamps:

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
ir-estimate: $(FLOW_BUILD)/3_ir_estimate.rpt
scan-swap: $(FLOW_BUILD)/4_scan_swap.odb
global-place: $(FLOW_BUILD)/5_global_place.odb
scan-stitch: $(FLOW_BUILD)/6_scan_stitch.odb
spares: $(FLOW_BUILD)/6_spares.odb
place: $(FLOW_BUILD)/7_place.def
check-floorplan: $(FLOW_BUILD)/check_floorplan.rpt
check-floorplan-routed: $(FLOW_BUILD)/check_floorplan_routed.rpt
cts: $(FLOW_BUILD)/8_cts.odb
global-route: $(FLOW_BUILD)/9_global_route.odb
route: $(FLOW_BUILD)/10_route.odb
final: $(FLOW_BUILD)/final/ssu.def $(FLOW_BUILD)/final/ssu.gds
gds: $(FLOW_BUILD)/final/ssu.gds
views: $(foreach corner,$(VIEW_CORNERS),$(FLOW_BUILD)/final/ssu_$(corner).lib)
check-gates: $(FLOW_BUILD)/check_gates.rpt

# Synthesis
$(FLOW_BUILD)/1_synth.inputs: $(FLOW_RTL) $(TOOLS_DIR)/synth.tcl $(FLOW_SDC) $(FLOW_CORE_SDC) flow-stamps
	$(call content_stamp,$@,$(FLOW_RTL) $(TOOLS_DIR)/synth.tcl $(FLOW_SDC) $(FLOW_CORE_SDC),$(MATRIX_SLOTS) $(shell $(SYNTHESIS_VERSION)))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.inputs
	SYNTH_RTL="$(FLOW_RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_CORE_SDC=$(FLOW_CORE_SDC) SYNTH_OUT=$(FLOW_BUILD) SYNTH_THREADS=4 \
	  $(SYNTHESIS) > $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/1_synth.log; exit 1; }

# Floorplan
$(FLOW_BUILD)/2_floorplan.inputs: $(FLOW_BUILD)/1_synth.v $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_DIR)/pin_order.tcl $(FLOW_COMMON) flow-stamps
	$(call content_stamp,$@,$(filter-out flow-stamps,$^),$(shell $(PLACE_ROUTE_VERSION)))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.inputs
	$(call place_route,floorplan.tcl,2_floorplan)

# Power grid
$(FLOW_BUILD)/3_pdn.inputs: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_COMMON) flow-stamps
	$(call content_stamp,$@,$(filter-out flow-stamps,$^))

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/3_pdn.inputs
	$(call place_route,pdn.tcl,3_pdn)

# Static drop of the grid alone, at the floorplan
$(FLOW_BUILD)/3_ir_estimate.inputs: $(FLOW_BUILD)/3_pdn.odb $(FLOW_SCRIPTS)/ir_estimate.tcl $(FLOW_DIR)/bumps.tcl $(FLOW_COMMON) flow-stamps
	$(call content_stamp,$@,$(filter-out flow-stamps,$^))

$(FLOW_BUILD)/3_ir_estimate.rpt: $(FLOW_BUILD)/3_ir_estimate.inputs
	$(call place_route,ir_estimate.tcl,3_ir_estimate)

# Feed points at another alignment, for a sign-off run there: make ir-sources ALIGNMENT="x y odd"
ir-sources: $(FLOW_BUILD)/3_pdn.odb $(FLOW_SCRIPTS)/ir_estimate.tcl $(FLOW_DIR)/bumps.tcl
	@test -n "$(ALIGNMENT)" || { echo "ir-sources: give ALIGNMENT=\"x y even|odd\""; exit 1; }
	@mkdir -p $(FLOW_BUILD)/ir_sources
	IR_ALIGNMENT="$(ALIGNMENT)" IR_SOURCES_OUT=$(FLOW_BUILD)/ir_sources/$(subst $(space),_,$(strip $(ALIGNMENT))).toml \
	  $(call place_route,ir_estimate.tcl,3_ir_sources)
	@echo "ir-sources: $(FLOW_BUILD)/ir_sources/$(subst $(space),_,$(strip $(ALIGNMENT))).toml"

# Drop at every alignment of the bump array
# The routed grid with sign-off's power map (its power check's instance table), over one period
# of the array at IR_SWEEP_STEP, then at IR_REFINE_STEP within IR_REFINE_SPAN of the two worst.
# Release 1.0's alignment is analyzed as well, for comparison. The table and its map are copied
# to runs/.
IR_POWER_MAP   ?= build/signoff/ssu/power/instances.tsv
IR_SWEEP_JOBS  ?= 6
IR_SWEEP_STEP  ?= 5
IR_REFINE_STEP ?= 1
IR_REFINE_SPAN ?= 4
IR_SWEEP_EXTRA ?= 29.22 27.11 even
IR_SWEEP_DIR   := $(FLOW_BUILD)/ir_sweep
IR_SWEEP_LIST  := tclsh $(FLOW_SCRIPTS)/ir_sweep_list.tcl

ir-sweep: runs/ir_alignment.tsv runs/ir_alignment_map.txt

$(IR_POWER_MAP):
	@echo "ir-sweep: no power map $@; run sign-off's power check first"; exit 1

$(FLOW_BUILD)/ir_sweep.inputs: $(FLOW_BUILD)/final/ssu.def $(FLOW_SCRIPTS)/ir_sweep.tcl $(FLOW_SCRIPTS)/ir_sweep_list.tcl $(FLOW_DIR)/bumps.tcl $(IR_POWER_MAP) $(FLOW_COMMON) flow-stamps
	$(call content_stamp,$@,$(filter-out flow-stamps,$^),$(IR_SWEEP_STEP) $(IR_REFINE_STEP) $(IR_REFINE_SPAN) $(IR_SWEEP_EXTRA))

# $(call ir_sweep_pass,NAME): the alignments of NAME.list, in IR_SWEEP_JOBS sessions side by side
define ir_sweep_pass
	@cd $(IR_SWEEP_DIR) && split -n l/$(IR_SWEEP_JOBS) -d $(1).list $(1).part.
	@failed=""; pids=""; \
	for part in $(IR_SWEEP_DIR)/$(1).part.*; do \
	  IR_POWER_MAP=$(IR_POWER_MAP) IR_SWEEP_LIST=$$part IR_SWEEP_OUT=$$part.tsv IR_SWEEP_WORK=$$part.work FLOW_THREADS=2 \
	    $(PLACE_ROUTE) $(FLOW_SCRIPTS)/ir_sweep.tcl > $$part.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=yes; done; \
	if [ -n "$$failed" ]; then tail -5 $(IR_SWEEP_DIR)/$(1).part.*.log; echo "ir-sweep: a session of the $(1) pass failed"; exit 1; fi
	@cat $(IR_SWEEP_DIR)/$(1).part.*.tsv > $(IR_SWEEP_DIR)/$(1).tsv
	@if [ $$(wc -l < $(IR_SWEEP_DIR)/$(1).tsv) -ne $$(wc -l < $(IR_SWEEP_DIR)/$(1).list) ]; then \
	  echo "ir-sweep: $(1) pass has $$(wc -l < $(IR_SWEEP_DIR)/$(1).tsv) rows for $$(wc -l < $(IR_SWEEP_DIR)/$(1).list) alignments"; exit 1; fi
	@echo "ir-sweep: $(1) pass, $$(wc -l < $(IR_SWEEP_DIR)/$(1).tsv) alignments"
endef

$(IR_SWEEP_DIR)/alignment.tsv: $(FLOW_BUILD)/ir_sweep.inputs
	@rm -rf $(IR_SWEEP_DIR) && mkdir -p $(IR_SWEEP_DIR)
	@{ $(IR_SWEEP_LIST) grid $(IR_SWEEP_STEP) && echo "$(IR_SWEEP_EXTRA)"; } | sort -u > $(IR_SWEEP_DIR)/grid.list
	$(call ir_sweep_pass,grid)
	@$(IR_SWEEP_LIST) refine $(IR_REFINE_STEP) $(IR_REFINE_SPAN) $(IR_SWEEP_DIR)/grid.tsv > $(IR_SWEEP_DIR)/refine.list
	$(call ir_sweep_pass,refine)
	@$(IR_SWEEP_LIST) table $(IR_POWER_MAP) $(IR_SWEEP_DIR)/grid.tsv $(IR_SWEEP_DIR)/refine.tsv > $@.new && mv $@.new $@
	@$(IR_SWEEP_LIST) map $(IR_SWEEP_DIR)/grid.tsv > $(IR_SWEEP_DIR)/map.txt
	@sed -n 8,10p $@

runs/ir_alignment.tsv: $(IR_SWEEP_DIR)/alignment.tsv
	cp $< $@

runs/ir_alignment_map.txt: $(IR_SWEEP_DIR)/alignment.tsv
	{ echo "# Generated by flow/scripts/ir_sweep_list.tcl from runs/ir_alignment.tsv (make ir-sweep); do not edit"; cat $(IR_SWEEP_DIR)/map.txt; } > $@

# Scan flops
$(FLOW_BUILD)/4_scan_swap.inputs: $(FLOW_BUILD)/3_pdn.odb $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SCRIPTS)/scan_common.tcl $(FLOW_COMMON) flow-stamps
	$(call content_stamp,$@,$(filter-out flow-stamps,$^))

$(FLOW_BUILD)/4_scan_swap.odb: $(FLOW_BUILD)/4_scan_swap.inputs
	$(call place_route,scan_swap.tcl,4_scan_swap)

# Global placement
$(FLOW_BUILD)/5_global_place.inputs: $(FLOW_BUILD)/4_scan_swap.odb $(FLOW_SCRIPTS)/global_place.tcl $(FLOW_COMMON) flow-stamps
	$(call content_stamp,$@,$(filter-out flow-stamps,$^))

$(FLOW_BUILD)/5_global_place.odb: $(FLOW_BUILD)/5_global_place.inputs
	$(call place_route,global_place.tcl,5_global_place)

# Scan chains
$(FLOW_BUILD)/6_scan_stitch.inputs: $(FLOW_BUILD)/5_global_place.odb $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/scan_common.tcl $(FLOW_COMMON) flow-stamps
	$(call content_stamp,$@,$(filter-out flow-stamps,$^))

$(FLOW_BUILD)/6_scan_stitch.odb: $(FLOW_BUILD)/6_scan_stitch.inputs
	$(call place_route,scan_stitch.tcl,6_scan_stitch)

$(FLOW_BUILD)/6_scan_stitch.def: $(FLOW_BUILD)/6_scan_stitch.odb ;

$(FLOW_BUILD)/6_scan_chains.tsv: $(FLOW_BUILD)/6_scan_stitch.odb ;

# Spare modules, after the chains so that none joins one
$(FLOW_BUILD)/6_spares.inputs: $(FLOW_BUILD)/6_scan_stitch.odb $(FLOW_SCRIPTS)/spares.tcl $(FLOW_DIR)/spares.tcl $(FLOW_SCRIPTS)/scan_common.tcl $(FLOW_COMMON) flow-stamps
	$(call content_stamp,$@,$(filter-out flow-stamps,$^))

$(FLOW_BUILD)/6_spares.odb: $(FLOW_BUILD)/6_spares.inputs
	$(call place_route,spares.tcl,6_spares)

# Placement with repair
$(FLOW_BUILD)/7_place.inputs: $(FLOW_BUILD)/6_spares.odb $(FLOW_SCRIPTS)/place.tcl $(FLOW_COMMON) flow-stamps
	$(call content_stamp,$@,$(filter-out flow-stamps,$^))

$(FLOW_BUILD)/7_place.def: $(FLOW_BUILD)/7_place.inputs
	$(call place_route,place.tcl,7_place)

$(FLOW_BUILD)/7_place.odb: $(FLOW_BUILD)/7_place.def ;

# Clock trees and hold repair in every mode at both corners
$(FLOW_BUILD)/8_cts.inputs: $(FLOW_BUILD)/7_place.odb $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/clocks.tcl $(FLOW_SCRIPTS)/scan_common.tcl $(FLOW_COMMON) flow-stamps
	$(call content_stamp,$@,$(filter-out flow-stamps,$^),$(CTS_ARGS))

$(FLOW_BUILD)/8_cts.odb: $(FLOW_BUILD)/8_cts.inputs
	CTS_ARGS="$(CTS_ARGS)" $(call place_route,cts.tcl,8_cts)

# Global routing and repair on its wires
$(FLOW_BUILD)/9_global_route.inputs: $(FLOW_BUILD)/8_cts.odb $(FLOW_SCRIPTS)/global_route.tcl $(FLOW_COMMON) flow-stamps
	$(call content_stamp,$@,$(filter-out flow-stamps,$^))

$(FLOW_BUILD)/9_global_route.odb: $(FLOW_BUILD)/9_global_route.inputs
	$(call place_route,global_route.tcl,9_global_route)

# Detailed routing and fillers
$(FLOW_BUILD)/10_route.inputs: $(FLOW_BUILD)/9_global_route.odb $(FLOW_SCRIPTS)/route.tcl $(FLOW_COMMON) flow-stamps
	$(call content_stamp,$@,$(filter-out flow-stamps,$^))

$(FLOW_BUILD)/10_route.odb: $(FLOW_BUILD)/10_route.inputs
	$(call place_route,route.tcl,10_route)

# Extracted timing and the final views
$(FLOW_BUILD)/11_final.inputs: $(FLOW_BUILD)/10_route.odb $(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/clocks.tcl $(FLOW_SCRIPTS)/scan_common.tcl $(FLOW_COMMON) flow-stamps
	$(call content_stamp,$@,$(filter-out flow-stamps,$^))

$(FLOW_BUILD)/final/ssu.def: $(FLOW_BUILD)/11_final.inputs
	$(call place_route,final.tcl,11_final)

$(FLOW_BUILD)/final/ssu.v $(FLOW_BUILD)/final/ssu.lef $(FLOW_BUILD)/final/ssu.spef $(FLOW_BUILD)/final/ssu_spares.tsv: $(FLOW_BUILD)/final/ssu.def ;

# GDS: the final DEF with the cell libraries' layouts. The register file ships no layout, so
# it stays an empty cell, as its LEF abstract stands for it.
GDS_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeregfile_32x46

$(FLOW_BUILD)/final/ssu.gds: $(FLOW_BUILD)/final/ssu.def $(FLOW_SCRIPTS)/gds.py
	klayout -zz -rd DEF=$< -rd OUT=$@ -rd LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "LEFS=$(GDS_LEFS)" \
	  -rd "GDS=$(GDS_CELLS)" -rd ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' -r $(FLOW_SCRIPTS)/gds.py \
	  > $(FLOW_LOGS)/12_gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/12_gds.log; rm -f $@; exit 1; }
	@tail -1 $(FLOW_LOGS)/12_gds.log

# Liberty views of the block, one corner a session
$(FLOW_BUILD)/final/ssu_%.lib: $(FLOW_BUILD)/final/ssu.def $(FLOW_SCRIPTS)/views.tcl $(TIMING_MODEL_SETTINGS)
	VIEW_CORNER=$* $(call place_route,views.tcl,13_views_$*)

# Decap capacitance and leakage
# The kit's Liberty has no entry for its decap cells, so both come from their transistor
# netlists in the circuit simulator, at TT and SS, totalled over the final DEF.
.PHONY: decap-report
decap-report: $(FLOW_BUILD)/reports/decap.rpt

$(FLOW_BUILD)/reports/decap.rpt: $(FLOW_BUILD)/final/ssu.def $(FLOW_SCRIPTS)/decap_spice.py
	@mkdir -p $(@D)
	python3 $(FLOW_SCRIPTS)/decap_spice.py --def $< --out $@ --work $(FLOW_BUILD)/decap_spice --platform $(PLATFORM_DIR)
	@tail -12 $@

# Leakage of the final netlist at TT and SS, from the kit's Liberty (the register files'
# typical view serves both)
.PHONY: leakage-report
leakage-report: $(FLOW_BUILD)/final/ssu.v $(FLOW_SCRIPTS)/leakage.tcl
	@mkdir -p $(FLOW_BUILD)/reports
	@for corner in typical slow; do \
	  LEAKAGE_CORNER=$$corner LEAKAGE_NETLIST=$< FLOW_THREADS=2 sta -exit $(FLOW_SCRIPTS)/leakage.tcl 2>&1 | grep -E "^LEAKAGE|rror" ; \
	done | tee $(FLOW_BUILD)/reports/leakage.rpt
	@test $$(grep -c "^LEAKAGE" $(FLOW_BUILD)/reports/leakage.rpt) -eq 2

# Landing gates in every mode: constraints that match nothing, unconstrained endpoints, illegal
# macros and supplies. The grid check needs legal rows, so the gates read the placed design.
GATE_MODES  := func shift capture bist serial
GATE_FAULTS := sdc_unmatched sdc_unconstrained macro_off_grid macro_outside macro_overlap \
               macro_unfixed supply_pin supply_grid

$(FLOW_BUILD)/check_gates.inputs: $(FLOW_BUILD)/7_place.odb $(FLOW_SCRIPTS)/check_gates.tcl $(FLOW_COMMON) flow-stamps
	$(call content_stamp,$@,$(filter-out flow-stamps,$^))

$(FLOW_BUILD)/check_gates.rpt: $(FLOW_BUILD)/check_gates.inputs
	@rm -f $@ $(FLOW_BUILD)/reports/check_gates_*.rpt; failed=""; \
	for mode in $(GATE_MODES); do \
	  SIGNOFF_MODE=$$mode $(PLACE_ROUTE) $(FLOW_SCRIPTS)/check_gates.tcl > $(FLOW_LOGS)/check_gates_$$mode.log 2>&1 \
	    || failed="$$failed $$mode"; \
	  if [ -f $(FLOW_BUILD)/reports/check_gates_$$mode.rpt ]; then grep -v "^PASS" $(FLOW_BUILD)/reports/check_gates_$$mode.rpt; \
	  else tail -5 $(FLOW_LOGS)/check_gates_$$mode.log; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "check-gates: failed in$$failed"; exit 1; fi
	@cat $(foreach mode,$(GATE_MODES),$(FLOW_BUILD)/reports/check_gates_$(mode).rpt) > $@
	@echo "check-gates: $$(grep -c ^PASS $@) items passed in $(words $(GATE_MODES)) modes"

# Each fault must make the gates fail in some mode.
check-gates-faults: $(FLOW_BUILD)/7_place.odb
	@missed=""; \
	for fault in $(GATE_FAULTS); do \
	  dir=$(FLOW_BUILD)/gate_faults/$$fault; mkdir -p $$dir/logs; \
	  GATE_FAULT=$$fault FAULT_BUILD=$$dir $(PLACE_ROUTE) $(FLOW_SCRIPTS)/gate_faults.tcl > $$dir/logs/fault.log 2>&1 \
	    || { tail -5 $$dir/logs/fault.log; exit 1; }; \
	  failed=""; \
	  for mode in $(GATE_MODES); do \
	    FLOW_BUILD=$$dir FLOW_SDC=$$dir/ssu.sdc SIGNOFF_MODE=$$mode \
	      $(PLACE_ROUTE) $(FLOW_SCRIPTS)/check_gates.tcl > $$dir/logs/check_gates_$$mode.log 2>&1 || failed="$$failed $$mode"; \
	  done; \
	  if [ -n "$$failed" ]; then \
	    echo "$$fault: gates failed in$$failed"; grep -h -m 2 -A 1 "^FAIL" $$dir/reports/check_gates_*.rpt | head -4; \
	  else \
	    echo "$$fault: gates passed"; missed="$$missed $$fault"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "check-gates-faults: not found:$$missed"; exit 1; fi

# Floorplan and scan targets on the placed design
$(FLOW_BUILD)/check_floorplan.inputs: $(FLOW_BUILD)/check_gates.rpt $(FLOW_BUILD)/7_place.def $(FLOW_SCRIPTS)/check_floorplan.tcl $(FLOW_SCRIPTS)/scan_common.tcl $(FLOW_DIR)/pin_order.tcl $(FLOW_DIR)/bumps.tcl $(FLOW_DIR)/spares.tcl signoff/ssu.toml $(FLOW_COMMON) flow-stamps
	$(call content_stamp,$@,$(filter-out flow-stamps,$^))

$(FLOW_BUILD)/check_floorplan.rpt: $(FLOW_BUILD)/check_floorplan.inputs
	$(call place_route,check_floorplan.tcl,check_floorplan)

# The same check on the routed database, where the decap items apply too
$(FLOW_BUILD)/check_floorplan_routed.rpt: $(FLOW_BUILD)/final/ssu.def $(FLOW_SCRIPTS)/check_floorplan.tcl $(FLOW_DIR)/spares.tcl signoff/ssu.toml
	CHECK_STAGE=final/ssu $(call place_route,check_floorplan.tcl,check_floorplan_routed)

# Each spare or decap fault, planted in a copy of the placed or routed database, must make the
# floorplan check fail.
FLOORPLAN_FAULTS := spare_missing:7_place spare_untied:7_place spare_on_chain:7_place spare_unclocked:7_place \
                    spare_far:7_place spare_in_strip:7_place spare_in_band:7_place decap_missing:final/ssu decap_in_halo:final/ssu

check-floorplan-faults: $(FLOW_BUILD)/7_place.odb $(FLOW_BUILD)/final/ssu.def
	@missed=""; \
	for entry in $(FLOORPLAN_FAULTS); do \
	  fault=$${entry%%:*}; stage=$${entry##*:}; dir=$(FLOW_BUILD)/floorplan_faults/$$fault; \
	  rm -rf $$dir; mkdir -p $$dir/logs; \
	  FLOORPLAN_FAULT=$$fault CHECK_STAGE=$$stage FAULT_BUILD=$$dir $(PLACE_ROUTE) $(FLOW_SCRIPTS)/floorplan_faults.tcl \
	    > $$dir/logs/fault.log 2>&1 || { tail -5 $$dir/logs/fault.log; exit 1; }; \
	  if FLOW_BUILD=$$dir CHECK_STAGE=$$stage $(PLACE_ROUTE) $(FLOW_SCRIPTS)/check_floorplan.tcl > $$dir/logs/check.log 2>&1; then \
	    echo "$$fault: check passed"; missed="$$missed $$fault"; \
	  elif ! grep -q -h "^FAIL" $$dir/check_floorplan*.rpt 2>/dev/null; then \
	    echo "$$fault: check stopped without a report"; tail -3 $$dir/logs/check.log; missed="$$missed $$fault"; \
	  else \
	    echo "$$fault: $$(grep -h '^FAIL' $$dir/check_floorplan*.rpt | tr '\n' ' ')"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "check-floorplan-faults: not found:$$missed"; exit 1; fi

# Hand-off copies
# The LEF, the SDC of each mode and the Liberty views, as committed under handoff/. Each copy names
# the script that wrote it in place of the router's header line, which names the tool.
HANDOFF_VIEWS := ssu.lef ssu_spares.tsv $(foreach mode,$(GATE_MODES),ssu_$(mode).sdc) $(foreach corner,$(VIEW_CORNERS),ssu_$(corner).lib)
HANDOFF_BUILT := $(addprefix $(FLOW_BUILD)/handoff/,$(HANDOFF_VIEWS))
ROUTER        := $(firstword $(PLACE_ROUTE))

# $(call handoff_copy,HEADER)
define handoff_copy
	@mkdir -p $(@D)
	@{ echo '$(1)'; grep -v -e '^# generated-by: ' -e '^/\* generated-by: ' $<; } > $@.new
	@if grep -q -w -F '$(ROUTER)' $@.new; then echo "$@: the copy names the router"; rm -f $@.new; exit 1; fi
	@mv -f $@.new $@
endef

$(FLOW_BUILD)/final/ssu_%.sdc: $(FLOW_BUILD)/final/ssu.def ;

$(FLOW_BUILD)/handoff/ssu.lef: $(FLOW_BUILD)/final/ssu.lef
	$(call handoff_copy,# Generated by flow/scripts/final.tcl (make handoff-views); do not edit)

$(FLOW_BUILD)/handoff/ssu_spares.tsv: $(FLOW_BUILD)/final/ssu_spares.tsv
	$(call handoff_copy,# Generated by flow/scripts/final.tcl (make handoff-views); do not edit)

$(FLOW_BUILD)/handoff/ssu_%.sdc: $(FLOW_BUILD)/final/ssu_%.sdc
	$(call handoff_copy,# Generated by flow/scripts/final.tcl (make handoff-views); do not edit)

$(FLOW_BUILD)/handoff/ssu_%.lib: $(FLOW_BUILD)/final/ssu_%.lib
	$(call handoff_copy,/* Generated by flow/scripts/views.tcl (make handoff-views); do not edit */)

# Liberty views against the flat extracted block, the corners side by side with a thread each
.PHONY: check-liberty
CHECK_VIEWS ?= $(FLOW_BUILD)/handoff

check-liberty: $(foreach corner,$(VIEW_CORNERS),$(CHECK_VIEWS)/ssu_$(corner).lib) $(FLOW_BUILD)/final/ssu.v $(FLOW_BUILD)/final/ssu.spef
	@mkdir -p $(FLOW_BUILD)/reports $(FLOW_LOGS)
	@for corner in $(VIEW_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_MODEL=$(CHECK_VIEWS)/ssu_$$corner.lib CHECK_OUT=$(FLOW_BUILD)/reports FLOW_THREADS=1 \
	    sta -exit $(FLOW_SCRIPTS)/check_liberty.tcl > $(FLOW_LOGS)/check_liberty_$$corner.log 2>&1 & \
	done; wait
	@failed=""; \
	for corner in $(VIEW_CORNERS); do \
	  grep -E "^(PASS|FAIL) " $(FLOW_LOGS)/check_liberty_$$corner.log > $(FLOW_BUILD)/reports/check_liberty_$$corner.rpt; \
	  grep "^FAIL " $(FLOW_BUILD)/reports/check_liberty_$$corner.rpt; \
	  grep -q "^$$corner: [0-9]* passed, 0 failed" $(FLOW_LOGS)/check_liberty_$$corner.log || failed="$$failed $$corner"; \
	  tail -1 $(FLOW_LOGS)/check_liberty_$$corner.log; \
	done; \
	if [ -n "$$failed" ]; then echo "check-liberty: failed at$$failed"; exit 1; fi

flow-clean:
	rm -rf $(FLOW_BUILD)
