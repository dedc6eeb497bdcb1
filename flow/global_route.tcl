# Global routing

source flow/setup.tcl
source flow/corners.tcl
source flow/clock_nets.tcl
read_corner_views
read_db $out_dir/5_1_cts.odb
set ::clock_tree_built 1
read_sdc constraints/occ_func.sdc
set_estimate_rc
set_clock_wire_rc
set_dont_use $dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Route on met1 to met4, and the upper clock tree on met3 and met4
# Lower capacity on met1 and met2 keeps the pin layers open for the
# detailed router, which then needs fewer repair passes.
set_held_routing_layers
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.4
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
global_route -congestion_iterations 100 -congestion_report_file $out_dir/5_2_congestion.rpt -verbose

# Repair timing on routed wire estimates
estimate_parasitics -global_routing
report_stage_timing grt_initial $out_dir/5_2_grt_initial_timing.rpt
global_route -start_incremental
repair_design -max_wire_length 800 -slew_margin 15 -cap_margin 10
repair_timing -setup
hold_clock_cells LOCKED
detailed_placement
hold_clock_cells PLACED
global_route -end_incremental -congestion_report_file $out_dir/5_2_congestion_setup.rpt

# Repair hold on placement wire estimates
# Hold repair on routed estimates reroutes around every new buffer, which took
# more than seven minutes, so the buffers go in first and are routed in one pass.
global_route -start_incremental
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
hold_clock_cells LOCKED
detailed_placement
hold_clock_cells PLACED
global_route -end_incremental -congestion_report_file $out_dir/5_2_congestion_hold.rpt

# Repair antennas
# The full route below changes the guides that the diodes are placed for, so
# they go in for half the limit. The detailed-route stage repairs what is left
# on the routed wires.
set clock_rules [release_clock_rules]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 50
check_placement -verbose

# Repair again around the diodes
# The diodes load long nets, which left a buf_4 driving 0.52 pF and setup 1.9 ns
# short, so slew, capacitance and setup are repaired once more on routed wires.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_wire_length 800 -slew_margin 15 -cap_margin 10
repair_timing -setup
hold_clock_cells LOCKED
detailed_placement
hold_clock_cells PLACED
global_route -end_incremental -congestion_report_file $out_dir/5_2_congestion_final.rpt
restore_clock_rules $clock_rules

# Route every net again in one pass
# On an earlier tree the upper clock nets' guides fell from 87.6% to 80.8% on
# met3 and met4 through the repair passes, and a full route restored them.
report_held_wire grt_repaired
global_route -congestion_iterations 100 -congestion_report_file $out_dir/5_2_congestion_last.rpt
report_held_wire grt_routed

# Repair slew, capacitance and setup on the final guides
# Release 1.1 ended the stage with the full route above, which left 65 pins
# over the slew limit on its own guides, and 51 of them were still over
# after detailed routing. The clock nets keep the full route's guides.
set clock_guides [save_clock_guides]
estimate_parasitics -global_routing
set clock_rules [release_clock_rules]
global_route -start_incremental
repair_design -max_wire_length 800 -slew_margin 15 -cap_margin 10
repair_timing -setup
hold_clock_cells LOCKED
detailed_placement
hold_clock_cells PLACED
global_route -end_incremental -congestion_report_file $out_dir/5_2_congestion_repaired.rpt
restore_clock_rules $clock_rules
report_held_wire grt_incremental
restore_clock_guides $clock_guides
report_held_wire grt

estimate_parasitics -global_routing
report_stage_timing grt $out_dir/5_2_grt_timing.rpt

write_db $out_dir/5_2_grt.odb
