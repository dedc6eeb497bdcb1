# Occlusion classifier build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
RUNS := build/signoff_runs

# Cores per signoff run
# These are pinned so that results repeat, and so that CI stays within 14
# threads while placement holds its eight OpenROAD threads.
BENCH_CORES ?= 6
EARLY_CORES ?= 4

include flow/flow.mk
include scripts/checks.mk
include scripts/ihp.mk

.PHONY: help ci ci-lanes ci-layout ci-checks model-check bench bench-ihp early early-ihp signoff

help:
	@echo "make ci          checks that run on every landing"
	@echo "make model-check reference model self-test and case freshness"
	@echo "make bench       signoff lock, design, bench, mutants and coverage on the RTL (sky130 wrappers)"
	@echo "make bench-ihp   the same bench on the RTL with the IHP wrappers"
	@echo "make place       synthesis, floorplan, power grid and placement of occ"
	@echo "make early       signoff's early checks on the placed database"
	@echo "make ihp-synth   IHP reference netlist, its hold repair and its pre-layout timing"
	@echo "make ihp-timing  IHP reference netlist at 75 MHz, slow corner, setup and hold in both modes"
	@echo "make port-counts both kits' instance counts into the port record"
	@echo "make ihp-netlist-bench  every bench run on the IHP reference netlist"
	@echo "make xcheck      four-state simulation: no unknown output after reset"
	@echo "make reset-skew  core reset alone swept across the vector clock, every reset pin delayed apart"
	@echo "make reset-take  a held label taken at each vector-clock edge around a core reset alone"
	@echo "make reset-cones no register that runs on through one reset samples what the other clears between edges"
	@echo "make scan-shift  flush every scan chain of the placed netlist"
	@echo "make cell-count  synthesized cells of both kits against 35,000"
	@echo "make latency     survivor-cost and first-label latency against their limits"
	@echo "make w-smooth-proof  the W_SMOOTH reload mutant proved equivalent (about 21 minutes)"
	@echo "make route       clock tree, global and detailed routing of occ"
	@echo "make gds         the routed layout with the kit's layouts merged in"
	@echo "make views       hand-off views of the routed block into build/occ/views"
	@echo "make clock-tree  core clock insertion delay and skew on the final layout"
	@echo "make idle-power  idle against full-load standard-cell power on the final layout"
	@echo "make views-arcs  clock-tree arcs of the timing views against report_clock_latency"
	@echo "make views-link  the hand-off views linked and timed in a fresh session, one corner a session"
	@echo "make pg-netlist  the netlist with supply pins linked and compared with occ.v and the final database"
	@echo "make abstract-route  a trial top level routed to the abstract, with met5 straps onto the supply pins"
	@echo "make signoff     everything from the checkout to GDS, the full sign-off and every project script"

# Reference model
model-check:
	python3 model/occ_model.py --self-test
	python3 model/gen_cases.py --check

# Function on the RTL
bench:
	$(SIGNOFF) run signoff/occ.toml --only lock,design,bench,mutants,coverage -j $(BENCH_CORES) --out $(RUNS)/occ_function

bench-ihp:
	$(SIGNOFF) run signoff/occ_ihp.toml --only lock,design,bench -j $(BENCH_CORES) --out $(RUNS)/occ_ihp_function

# Constraints and taps before routing
early: $(OCC_BUILD)/4_5_place.odb
	$(SIGNOFF) run signoff/occ.toml --early $< -j $(EARLY_CORES) --out $(RUNS)/occ_early

early-ihp: $(OCC_IHP_BUILD)/1_synth.v
	$(SIGNOFF) run signoff/occ_ihp.toml --early $< -j $(EARLY_CORES) --out $(RUNS)/occ_ihp_early

# Full sign-off: every level from the checkout to GDS, the command, and the
# project's own scripts. Only SIGNOFF PASS with every script passing counts.
SIGNOFF_SCRIPTS := xcheck reset-skew reset-take reset-cones latency scan-shift cell-count check-floorplan clock-tree idle-power views-link views-arcs pg-netlist abstract-route bench-ihp early-ihp ihp-timing ihp-netlist-bench

signoff: gds views
	@status=0; mkdir -p $(RUNS); \
	$(SIGNOFF) run signoff/occ.toml -j 8 --record --out $(RUNS)/occ_full | tee $(RUNS)/occ_full.log; \
	tail -n 1 $(RUNS)/occ_full.log | grep -q '^SIGNOFF PASS' || status=1; \
	$(MAKE) -k --no-print-directory $(SIGNOFF_SCRIPTS) SCAN_ODB=$(OCC_BUILD)/6_final.odb || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: SIGNOFF PASS and every project script passed"; \
	else echo "signoff: not signed off, see the verdict and the failing scripts above"; fi; \
	exit $$status

# Every landing
# Two lanes run side by side and each target's output is printed whole when it
# ends. The layout lane takes the sky130 flow through placement (8 threads),
# then the early run (4) beside the scan shift (4). The other lane runs the
# remaining checks one at a time on at most 6 threads.
ci:
	@$(MAKE) --no-print-directory -j 3 --output-sync=target ci-lanes
	@echo "ci: all checks passed"

ci-lanes: ci-layout ci-checks .WAIT cell-count

ci-layout: place .WAIT check-floorplan .WAIT early scan-shift

.NOTPARALLEL: ci-checks
ci-checks: model-check xcheck reset-skew reset-take reset-cones latency bench bench-ihp ihp-synth early-ihp ihp-timing ihp-netlist-bench
