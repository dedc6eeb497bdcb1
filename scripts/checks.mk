# Project checks beside sign-off

OCC_BUILD ?= build/occ
OCC_IHP_BUILD ?= build/occ_ihp
SCAN_ODB ?= $(OCC_BUILD)/4_5_place.odb

.PHONY: xcheck scan-shift cell-count

# Four-state outputs after reset, RTL in Icarus
xcheck:
	scripts/xcheck.sh

# Flush every scan chain of the stitched netlist at 20 MHz
scan-shift: $(SCAN_ODB)
	scripts/scan_shift.sh $< $(OCC_BUILD)/4_3_chains.rpt

# Synthesized cell counts of both kits
cell-count: $(OCC_BUILD)/1_synth.v $(OCC_IHP_BUILD)/1_synth.v
	python3 scripts/cell_count.py --sky130 $(OCC_BUILD) --ihp $(OCC_IHP_BUILD)
