# Clock tree

source flow/setup.tcl
source flow/corners.tcl
read_corner_views
read_db $out_dir/4_5_place.odb
read_sdc constraints/occ_func.sdc
set_estimate_rc
set_dont_use $dont_use_cells

# Buffer each clock port at its pin
# The board's buf_2 can't drive the trunk across the core, so a clkbuf_16 sits
# at the pin and the tree starts from its output.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach port {clk vclk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set tree_net [odb::dbNet_create $block ${port}_root]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set buffer [odb::dbInst_create $block $clock_buffer ${port}_root_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $tree_net
  set pin [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$clock_buffer getWidth], [$pin xMin]))}]
  $buffer setLocation $x [$pin yMin]
  $buffer setPlacementStatus PLACED
}

# Buffer the test controls
# buffer_ports passes over inputs under case analysis, so scan_en reached
# every scan flop straight from its pin. Each pin gets a buffer, and the case
# analysis is lifted until the SDC is read again, so that repair_design sees
# the load and builds a tree behind it.
foreach port {scan_en scan_mode} {
  set bterm [$block findBTerm $port]
  set pin [$bterm getBBox]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets [[$bterm getNet] getName]] \
    -location [list [expr {[$pin xMin] / double($dbu)}] [expr {([$core yMin] + 2720) / double($dbu)}]] \
    -buffer_name ${port}_buffer -net_name ${port}_tree
}

# Give every tie load its own tie cell
# Synthesis left one conb_1 driving the zero bits of every SRAM's write data
# across the core, far beyond its slew limit.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
global_connect
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -max_wire_length 800

# Build the tree
# The gates stay where the placer put them, at the root of each branch. The
# tree is characterized at the slow corner, the first one loaded.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -apply_ndr none
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc constraints/occ_func.sdc
estimate_parasitics -placement
repair_clock_nets
repair_design -max_wire_length 800
detailed_placement
estimate_parasitics -placement
report_stage_timing cts_tree $out_dir/5_1_tree_timing.rpt

# Repair setup, then hold at the fast corner
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts $out_dir/5_1_cts_timing.rpt

write_db $out_dir/5_1_cts.odb
