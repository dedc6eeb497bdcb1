# Detailed routing, fill and the final views

source flow/setup.tcl
source flow/corners.tcl
source flow/clock_nets.tcl
read_corner_views
read_db $out_dir/5_2_grt.odb
set ::clock_tree_built 1
read_sdc constraints/occ_func.sdc

# Route on met1 to met4, and the upper clock tree on met3 and met4
set_held_routing_layers
# The count levels off by the tenth pass, at the SRAM pins, so twenty passes
# bound the run time.
detailed_route -output_drc $out_dir/6_1_drt_violations.rpt -droute_end_iter 20 -verbose 1
set markers 0
if {[file exists $out_dir/6_1_drt_violations.rpt]} {
  set handle [open $out_dir/6_1_drt_violations.rpt]
  set markers [regexp -all -line {violation type} [read $handle]]
  close $handle
}
puts "drt: $markers violations after detailed routing"
report_held_wire drt
write_db $out_dir/6_1_drt.odb

# Fill the rows
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $out_dir/6_2_fill.odb
