# Project checks beside sign-off

OCC_BUILD ?= build/occ
OCC_IHP_BUILD ?= build/occ_ihp
SCAN_ODB ?= $(OCC_BUILD)/4_5_place.odb

.PHONY: xcheck reset-skew reset-take reset-cones scan-shift cell-count latency idle-power clock-tree views-arcs views-link pg-netlist abstract-route w-smooth-proof

# Four-state outputs after reset, RTL in Icarus
xcheck:
	scripts/xcheck.sh

# Core reset alone against the label output, every reset pin delayed apart, in Icarus
reset-skew:
	scripts/reset_skew.sh

# Held label taken at each vclk edge around a core reset alone, in Icarus
reset-take:
	scripts/reset_take.sh

# No register that runs through one reset samples logic that the other changes asynchronously, on the flattened RTL
reset-cones:
	scripts/reset_cones.sh

# Flush every scan chain of the stitched netlist at 20 MHz
scan-shift: $(SCAN_ODB)
	scripts/scan_shift.sh $< $(OCC_BUILD)/4_3_chains.rpt

# Synthesized cell counts of both kits
cell-count: $(OCC_BUILD)/1_synth.v $(OCC_IHP_BUILD)/1_synth.v
	python3 scripts/cell_count.py --sky130 $(OCC_BUILD) --ihp $(OCC_IHP_BUILD)

# Survivor-cost and first-label latency in simulation
latency:
	scripts/latency.sh

# Idle against full-load standard-cell power on the workload
idle-power: $(OCC_BUILD)/6_final.odb $(OCC_BUILD)/views
	scripts/idle_power.sh $< $(OCC_BUILD)/views/occ_tt.spef

# Core clock insertion delay and skew on the final layout
clock-tree: $(OCC_BUILD)/6_final.odb $(OCC_BUILD)/views
	scripts/clock_tree_check.sh $< $(OCC_BUILD)/views

# Clock-tree arcs of the timing views against report_clock_latency
views-arcs: $(OCC_BUILD)/6_final.odb $(OCC_BUILD)/views
	OUT_DIR=$(OCC_BUILD) scripts/views_arcs.sh $< $(OCC_BUILD)/views

# Hand-off views linked and timed in fresh sessions, one corner a session
views-link: $(OCC_BUILD)/views
	OUT_DIR=$(OCC_BUILD) scripts/views_link.sh

# Netlist with supply pins linked and compared with occ.v and the database
pg-netlist: $(OCC_BUILD)/6_final.odb $(OCC_BUILD)/views
	OUT_DIR=$(OCC_BUILD) scripts/pg_netlist.sh $< $(OCC_BUILD)/views

# Trial top level routed to the abstract, with met5 straps onto its supply pins
abstract-route: $(OCC_BUILD)/6_final.odb $(OCC_BUILD)/views
	scripts/abstract_route.sh $< $(OCC_BUILD)/views

# Equivalence of the W_SMOOTH reload mutant, about 21 minutes
w-smooth-proof:
	scripts/w_smooth_proof.sh
