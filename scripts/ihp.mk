# IHP reference netlist checks

OCC_IHP_BUILD ?= build/occ_ihp

.PHONY: ihp-netlist-bench

# Full testbench on the reference netlist
ihp-netlist-bench: $(OCC_IHP_BUILD)/1_synth.v
	scripts/ihp_netlist_bench.sh $<
