# Scatter store unit: build, checks and sign-off

TOOLS_DIR := tools
SIGNOFF   ?= signoff
CONFIG    := signoff/ssu.toml
JOBS      ?= 8
FLOW_HOME ?= /opt/orfs/flow

export FLOW_HOME

include tools/tools.mk
include tools/checks.mk
include flow/flow.mk
include tools/equiv.mk
include tools/scan_shift.mk
include model/model.mk

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all lint bench function function-matrix8 early ci ci-function ci-matrix8 ci-layout check-vt handoff handoff-views picture signoff clean

all: place

# RTL lint, with the kit's sequential cell models for the clock gates
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
             $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

lint:
	@mkdir -p build
	verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD --top-module ssu $(addprefix -v ,$(KIT_CELLS)) \
	  $(RTL_FILES) sim/fakeregfile_32x46.sv 2>&1 | grep -v "asap7sc7p5t_" | tee build/lint.log
	! grep -q "%Error" build/lint.log

# Sign-off's function checks on the sources alone
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

# The design at MATRIX_SLOTS 8, where the conflict matrix takes two passes a micro-op. The layout
# is built at 16, so only the checks on the sources run at 8. The description is design.json
# with a copy of the package, which differs in that one value, in place of rtl/ssu_pkg.sv.
MATRIX8_BUILD  := build/ssu_matrix8
MATRIX8_CONFIG := signoff/ssu_matrix8.toml

$(MATRIX8_BUILD)/rtl/ssu_pkg.sv: rtl/ssu_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/^(  localparam int MATRIX_SLOTS = )[0-9]+;$$/\18;/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "matrix8: $< has no MATRIX_SLOTS line to change"; rm -f $@; exit 1; }

$(MATRIX8_BUILD)/design.json: design.json $(MATRIX8_BUILD)/rtl/ssu_pkg.sv
	python3 -c "import json; d = json.load(open('$<')); \
	  d['files'] = ['$(MATRIX8_BUILD)/rtl/ssu_pkg.sv' if f == 'rtl/ssu_pkg.sv' else f for f in d['files']]; \
	  json.dump(d, open('$@', 'w'), indent=2)"
	@grep -q '"$(MATRIX8_BUILD)/rtl/ssu_pkg.sv"' $@ || { echo "matrix8: design.json does not list rtl/ssu_pkg.sv"; rm -f $@; exit 1; }

function-matrix8: $(MATRIX8_BUILD)/design.json
	$(SIGNOFF) run $(MATRIX8_CONFIG) --only design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function-matrix8

EARLY_JOBS ?= 4
early: $(FLOW_BUILD)/7_place.def
	$(SIGNOFF) run $(CONFIG) --early $< -j $(EARLY_JOBS) --out build/signoff/early

# Landing checks
# Under make -j4 the function checks at 16 and at 8 matrix slots start at once, and the floorplan
# check, equivalence and the early run start side by side as soon as the flow has placed the design. The early run is the
# longest; .ci/run gives it ten jobs.
ci: ci-function ci-matrix8 ci-layout reset-check
	@echo "CI: every step passed"

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/ci-function

ci-matrix8: $(MATRIX8_BUILD)/design.json
	$(SIGNOFF) run $(MATRIX8_CONFIG) --only design,bench,coverage,mutants -j 4 --out build/signoff/ci-matrix8

ci-layout: check-floorplan equiv early

# SLVT share of the final design
check-vt: $(FLOW_BUILD)/final/ssu.def
	$(call place_route,check_vt.tcl,check_vt)
	@cat $(FLOW_BUILD)/check_vt.rpt

# Hand-off views: DEF, GDS, LEF, netlist, SPEF, an SDC for each mode and Liberty at three corners
handoff: final gds views $(HANDOFF_BUILT)
	@ls $(FLOW_BUILD)/final

# The committed copies under handoff/, from the build
handoff-views: $(HANDOFF_BUILT)
	@mkdir -p handoff
	cp $(HANDOFF_BUILT) handoff/
	@ls -l handoff

# Layout picture for the README: registers coloured by unit, other cells grey, macros black
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
picture: $(FLOW_BUILD)/final/ssu.def $(FLOW_SCRIPTS)/picture.py
	$(PYTHON_KLAYOUT) $(FLOW_SCRIPTS)/picture.py $< runs/layout.png

# Whole sign-off: every stage to GDS, the project's own checks, then the command
# (SIGNOFF_ARGS=--release for the release bars; a release compares with runs/signoff.csv,
# which signoff run --record renews in a run of its own)
SIGNOFF_ARGS ?=
signoff: handoff check-floorplan check-floorplan-routed check-vt reset-check scan-shift check-liberty equiv-final
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS)

clean:
	rm -rf build/*
