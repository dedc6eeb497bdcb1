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

# Repair antennas on the routed wires
# The routed wires differ from the guides that the diodes were placed for, and
# release 1.1's routed database held 239 nets over an antenna limit. Diodes go
# in for the routed wires here, so that the ECO starts from a clean database.
# Each reroute can break another net, so repair and routing repeat until the
# check is clean, at most four times.
hold_clock_cells LOCKED
for {set round 1} {$round <= 4} {incr round} {
  set violations [check_antennas]
  puts "drt: round $round, $violations nets break an antenna rule"
  if {$violations == 0} break
  set clock_rules [release_clock_rules]
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  restore_clock_rules $clock_rules
  detailed_route -output_drc $out_dir/6_1_drt_violations.rpt -droute_end_iter 20 -verbose 1
  set handle [open $out_dir/6_1_drt_violations.rpt]
  set markers [regexp -all -line {violation type} [read $handle]]
  close $handle
  puts "drt: $markers violations after antenna repair"
}
hold_clock_cells PLACED
puts "drt: [check_antennas] nets break an antenna rule after the last round"
report_held_wire drt
write_db $out_dir/6_1_drt.odb

# Fill the rows
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $out_dir/6_2_fill.odb
