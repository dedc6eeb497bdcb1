# Occlusion classifier build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
RUNS := build/signoff_runs

include flow/flow.mk
include scripts/checks.mk
include scripts/ihp.mk

.PHONY: help ci model-check bench bench-ihp early early-ihp signoff

help:
	@echo "make ci          checks that run on every landing"
	@echo "make model-check reference model self-test and case freshness"
	@echo "make bench       signoff lock, design, bench and mutants on the RTL (sky130 wrappers)"
	@echo "make bench-ihp   the same bench on the RTL with the IHP wrappers"
	@echo "make place       synthesis, floorplan, power grid and placement of occ"
	@echo "make early       signoff's early checks on the placed database"
	@echo "make ihp-synth   IHP reference netlist and its pre-layout timing"
	@echo "make ihp-netlist-bench  every bench run on the IHP reference netlist"
	@echo "make xcheck      four-state simulation: no unknown output after reset"
	@echo "make scan-shift  flush every scan chain of the placed netlist"
	@echo "make cell-count  synthesized cells of both kits against 35,000"

# Reference model
model-check:
	python3 model/occ_model.py --self-test
	python3 model/gen_cases.py --check

# Function on the RTL
bench:
	$(SIGNOFF) run signoff/occ.toml --only lock,design,bench,mutants --out $(RUNS)/occ_function

bench-ihp:
	$(SIGNOFF) run signoff/occ_ihp.toml --only lock,design,bench --out $(RUNS)/occ_ihp_function

# Constraints and taps before routing
early: $(OCC_BUILD)/4_5_place.odb
	$(SIGNOFF) run signoff/occ.toml --early $< --out $(RUNS)/occ_early

early-ihp: $(OCC_IHP_BUILD)/1_synth.v
	$(SIGNOFF) run signoff/occ_ihp.toml --early $< --out $(RUNS)/occ_ihp_early

# Every landing
ci: model-check xcheck bench bench-ihp place check-floorplan scan-shift early ihp-synth early-ihp cell-count ihp-netlist-bench
	@echo "ci: all checks passed"
