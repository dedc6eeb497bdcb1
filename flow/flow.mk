# Flow targets, sky130hd and the IHP reference

OCC_BUILD ?= build/occ
OCC_IHP_BUILD ?= build/occ_ihp
OPENROAD ?= openroad -exit -no_init
YOSYS ?= yosys
STA ?= sta -no_init -exit

occ_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
OCC_RTL := $(call occ_rtl,designs/occ.json)
OCC_IHP_RTL := $(call occ_rtl,designs/occ_ihp.json)
OCC_SDC := constraints/occ_func.sdc constraints/occ_shift.sdc constraints/occ_sky130.sdc

# Run one stage into its log, then print the stage's own progress lines
# $(1) log file, $(2) command
define run_stage
	@mkdir -p $(dir $(1))
	@echo "flow: $(notdir $(basename $(1)))"
	@start=$$(date +%s); $(2) > $(1) 2>&1; status=$$?; \
	  grep -E '^[a-z_]+: |ERROR|PSM-00(38|40)|\[WARNING (PDN|DPL|GPL|RSZ)' $(1); \
	  echo "flow: $(notdir $(basename $(1))) took $$(( $$(date +%s) - start )) s, exit $$status"; \
	  exit $$status
endef

# Rebuild a stage only when the content of its inputs changes
# $(1) stamp file, $(2) inputs
define input_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: synth floorplan pdn place cts route eco gds layout-image views supply-sources check-floorplan ihp-synth FORCE
FORCE:

synth: $(OCC_BUILD)/1_synth.v
floorplan: $(OCC_BUILD)/2_floorplan.odb
pdn: $(OCC_BUILD)/3_pdn.odb
place: $(OCC_BUILD)/4_5_place.odb
cts: $(OCC_BUILD)/5_1_cts.odb
route: $(OCC_BUILD)/6_2_fill.odb
eco: $(OCC_BUILD)/6_final.odb
gds: $(OCC_BUILD)/6_final.gds
layout-image: $(OCC_BUILD)/6_final.png
views: $(OCC_BUILD)/views
ihp-synth: $(OCC_IHP_BUILD)/3_sta.rpt

# Synthesis
$(OCC_BUILD)/synth.inputs: FORCE
	$(call input_stamp,$@,flow/synth.tcl flow/abc_delay.script designs/occ.json $(OCC_RTL))

$(OCC_BUILD)/1_synth.v: $(OCC_BUILD)/synth.inputs
	$(call run_stage,$(OCC_BUILD)/1_synth.log,OUT_DIR=$(OCC_BUILD) $(YOSYS) -c flow/synth.tcl)

# Floorplan, with the run-time cell and SRAM views
$(OCC_BUILD)/floorplan.inputs: FORCE
	$(call input_stamp,$@,flow/floorplan.tcl flow/setup.tcl flow/kit_views.py $(OCC_SDC))

$(OCC_BUILD)/2_floorplan.odb: $(OCC_BUILD)/1_synth.v $(OCC_BUILD)/floorplan.inputs
	@python3 flow/kit_views.py $(OCC_BUILD)
	$(call run_stage,$(OCC_BUILD)/2_floorplan.log,OUT_DIR=$(OCC_BUILD) $(OPENROAD) flow/floorplan.tcl)

# Power grid
$(OCC_BUILD)/pdn.inputs: FORCE
	$(call input_stamp,$@,flow/pdn.tcl flow/setup.tcl)

$(OCC_BUILD)/3_pdn.odb: $(OCC_BUILD)/2_floorplan.odb $(OCC_BUILD)/pdn.inputs
	$(call run_stage,$(OCC_BUILD)/3_pdn.log,OUT_DIR=$(OCC_BUILD) $(OPENROAD) flow/pdn.tcl)

# Placement: scan swap, global placement, chains, repair, legalization
$(OCC_BUILD)/place.inputs: FORCE
	$(call input_stamp,$@,flow/scan_swap.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/resize.tcl flow/detail_place.tcl flow/setup.tcl $(OCC_SDC))

$(OCC_BUILD)/4_1_scan.odb: $(OCC_BUILD)/3_pdn.odb $(OCC_BUILD)/place.inputs
	$(call run_stage,$(OCC_BUILD)/4_1_scan.log,OUT_DIR=$(OCC_BUILD) $(OPENROAD) flow/scan_swap.tcl)

$(OCC_BUILD)/4_2_gpl.odb: $(OCC_BUILD)/4_1_scan.odb
	$(call run_stage,$(OCC_BUILD)/4_2_gpl.log,OUT_DIR=$(OCC_BUILD) $(OPENROAD) flow/global_place.tcl)

$(OCC_BUILD)/4_3_stitch.odb: $(OCC_BUILD)/4_2_gpl.odb
	$(call run_stage,$(OCC_BUILD)/4_3_stitch.log,OUT_DIR=$(OCC_BUILD) $(OPENROAD) flow/scan_stitch.tcl)

$(OCC_BUILD)/4_4_resize.odb: $(OCC_BUILD)/4_3_stitch.odb
	$(call run_stage,$(OCC_BUILD)/4_4_resize.log,OUT_DIR=$(OCC_BUILD) $(OPENROAD) flow/resize.tcl)

$(OCC_BUILD)/4_5_place.odb: $(OCC_BUILD)/4_4_resize.odb
	$(call run_stage,$(OCC_BUILD)/4_5_place.log,OUT_DIR=$(OCC_BUILD) $(OPENROAD) flow/detail_place.tcl)

# Clock tree, with setup and hold repair at both corners
$(OCC_BUILD)/cts.inputs: FORCE
	$(call input_stamp,$@,flow/cts.tcl flow/clock_nets.tcl flow/corners.tcl flow/setup.tcl $(OCC_SDC))

$(OCC_BUILD)/5_1_cts.odb: $(OCC_BUILD)/4_5_place.odb $(OCC_BUILD)/cts.inputs
	$(call run_stage,$(OCC_BUILD)/5_1_cts.log,OUT_DIR=$(OCC_BUILD) $(OPENROAD) flow/cts.tcl)

# Global routing and antenna repair
$(OCC_BUILD)/grt.inputs: FORCE
	$(call input_stamp,$@,flow/global_route.tcl flow/clock_nets.tcl flow/corners.tcl flow/setup.tcl)

$(OCC_BUILD)/5_2_grt.odb: $(OCC_BUILD)/5_1_cts.odb $(OCC_BUILD)/grt.inputs
	$(call run_stage,$(OCC_BUILD)/5_2_grt.log,OUT_DIR=$(OCC_BUILD) $(OPENROAD) flow/global_route.tcl)

# Detailed routing, fill and the final netlist
$(OCC_BUILD)/drt.inputs: FORCE
	$(call input_stamp,$@,flow/detail_route.tcl flow/clock_nets.tcl flow/corners.tcl flow/setup.tcl)

$(OCC_BUILD)/6_2_fill.odb: $(OCC_BUILD)/5_2_grt.odb $(OCC_BUILD)/drt.inputs
	$(call run_stage,$(OCC_BUILD)/6_1_drt.log,OUT_DIR=$(OCC_BUILD) $(OPENROAD) flow/detail_route.tcl)

# Timing ECO on the extracted routed database, the final netlist and DEF
$(OCC_BUILD)/eco.inputs: FORCE
	$(call input_stamp,$@,flow/eco.tcl flow/clock_nets.tcl flow/corners.tcl flow/setup.tcl)

$(OCC_BUILD)/6_final.odb: $(OCC_BUILD)/6_2_fill.odb $(OCC_BUILD)/eco.inputs
	$(call run_stage,$(OCC_BUILD)/6_3_eco.log,OUT_DIR=$(OCC_BUILD) $(OPENROAD) flow/eco.tcl)

# Layout with the kit's cell and SRAM layouts merged in
$(OCC_BUILD)/6_final.gds: $(OCC_BUILD)/6_final.odb flow/write_gds.py
	$(call run_stage,$(OCC_BUILD)/6_gds.log,OUT_DIR=$(OCC_BUILD) klayout -b -r flow/write_gds.py)

# Picture of the routed layout
$(OCC_BUILD)/6_final.png: $(OCC_BUILD)/6_final.gds flow/layout_image.py
	$(call run_stage,$(OCC_BUILD)/6_image.log,OUT_DIR=$(OCC_BUILD) klayout -b -r flow/layout_image.py)

# Hand-off views of the routed block
$(OCC_BUILD)/views: $(OCC_BUILD)/6_final.odb $(OCC_BUILD)/6_final.gds flow/views.tcl flow/views.sh flow/setup.tcl flow/corners.tcl $(OCC_SDC)
	$(call run_stage,$(OCC_BUILD)/7_views.log,OUT_DIR=$(OCC_BUILD) VIEWS_DIR=$@ flow/views.sh)

# IR-drop feed points for sign-off, committed with their generator
supply-sources: $(OCC_BUILD)/3_pdn.odb
	SOURCES_ODB=$< SOURCES_TOML=signoff/occ_supply.toml $(OPENROAD) scripts/supply_sources.tcl

# Floorplan and scan targets on the placed design
check-floorplan: $(OCC_BUILD)/4_5_place.odb
	CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

# IHP reference synthesis
$(OCC_IHP_BUILD)/synth.inputs: FORCE
	$(call input_stamp,$@,flow/ihp_synth.tcl designs/occ_ihp.json $(OCC_IHP_RTL))

$(OCC_IHP_BUILD)/1_synth.v: $(OCC_IHP_BUILD)/synth.inputs
	$(call run_stage,$(OCC_IHP_BUILD)/1_synth.log,IHP_OUT_DIR=$(OCC_IHP_BUILD) $(YOSYS) -c flow/ihp_synth.tcl)

# Hold repair at the slow corner, which makes the reference netlist
OCC_IHP_SDC := constraints/occ_func.sdc constraints/occ_shift.sdc constraints/occ_ihp.sdc constraints/occ_ihp_func.sdc \
  constraints/occ_ihp_shift.sdc

$(OCC_IHP_BUILD)/hold.inputs: FORCE
	$(call input_stamp,$@,flow/ihp_hold.tcl $(OCC_IHP_SDC))

$(OCC_IHP_BUILD)/2_hold.v: $(OCC_IHP_BUILD)/1_synth.v $(OCC_IHP_BUILD)/hold.inputs
	$(call run_stage,$(OCC_IHP_BUILD)/2_hold.log,IHP_OUT_DIR=$(OCC_IHP_BUILD) $(OPENROAD) flow/ihp_hold.tcl)

# Pre-layout timing of the reference netlist, functional mode
$(OCC_IHP_BUILD)/3_sta.rpt: $(OCC_IHP_BUILD)/2_hold.v flow/ihp_sta.tcl $(OCC_IHP_SDC)
	$(call run_stage,$(OCC_IHP_BUILD)/3_sta.log,IHP_OUT_DIR=$(OCC_IHP_BUILD) $(STA) flow/ihp_sta.tcl)
