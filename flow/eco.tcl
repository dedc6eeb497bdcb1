# Timing ECO on the routed database

source flow/setup.tcl
source flow/corners.tcl
source flow/clock_nets.tcl
read_corner_views
read_db $out_dir/6_2_fill.odb
set ::clock_tree_built 1
read_sdc constraints/occ_func.sdc
set_estimate_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Extract each corner with its own rules
define_process_corner -ext_model_index 0 X
foreach {corner rules} {ss max ff min} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $out_dir/6_3_eco_$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/6_3_eco_$corner.spef
}
report_stage_timing eco_start $out_dir/6_3_eco_start_timing.rpt

# Repair slew and capacitance, setup, then hold, on the extracted wires
remove_fillers
repair_design -max_wire_length 800 -slew_margin 15 -cap_margin 10
repair_timing -setup
repair_timing -hold -hold_margin 0.03

# Repair the new nets on placement estimates
# Nets that the repairs add have no extracted wires, and on wire-load models
# (EST-0027) a clkbuf_1 was left driving 577 um (105 fF, 1.9 ns of slew).
estimate_parasitics -placement
repair_design -max_wire_length 800 -slew_margin 15 -cap_margin 10
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
hold_clock_cells LOCKED
detailed_placement

# Take up every signal wire
# Taking up only the nets whose pins changed left a non-orthogonal wire on an
# unchanged net after the incremental steps, and the router stopped on it
# (DRT-1010), so the router starts again from the guides.
set ripped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
}
puts "eco: $ripped nets to route again"

# Route every net again, as in the global-route stage
# The incremental router reads the routed database's guides as overflow that
# the global-route stage did not have. It stopped on GRT-0232 even with
# release 1.0's settings, and with the congestion allowed the detailed router
# refused the antenna rounds' guides (DRT-0352).
set_held_routing_layers
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.4
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
global_route -congestion_iterations 100 -congestion_report_file $out_dir/6_3_eco_congestion.rpt

# Repair slew and capacitance on the new global route
# The full route takes other detours than the extracted wires that the
# repairs above were judged on, and one unchanged net grew from 407 to 759 um.
# A buf_6 driving 750 um to an SRAM data pin reached 0.80 ns there while its
# own output stayed at 0.50 ns, and only the wire-length rule splits such a
# net, so this pass takes 600 um and a 25% slew margin.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_wire_length 600 -slew_margin 25 -cap_margin 10
detailed_placement
global_route -end_incremental
hold_clock_cells PLACED
report_held_wire eco_grt

# Route and fill again
detailed_route -output_drc $out_dir/6_3_eco_violations.rpt -droute_end_iter 20 -verbose 1
set markers 0
if {[file exists $out_dir/6_3_eco_violations.rpt]} {
  set handle [open $out_dir/6_3_eco_violations.rpt]
  set markers [regexp -all -line {violation type} [read $handle]]
  close $handle
}
puts "eco: $markers violations after detailed routing"

# Repair antennas on the routed wires
# The wires of the second route differ from the guides that the diodes of the
# global-route stage were placed for, and each reroute can break another net,
# so repair and routing repeat until the check is clean, at most four times.
hold_clock_cells LOCKED
for {set round 1} {$round <= 4} {incr round} {
  set violations [check_antennas]
  puts "eco: round $round, $violations nets break an antenna rule"
  if {$violations == 0} break
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  detailed_route -output_drc $out_dir/6_3_eco_violations.rpt -droute_end_iter 20 -verbose 1
  set handle [open $out_dir/6_3_eco_violations.rpt]
  set markers [regexp -all -line {violation type} [read $handle]]
  close $handle
  puts "eco: $markers violations after antenna repair"
}

# Size up the gates on nets that the rounds leave broken
# On run P21 an inv_1 input kept a ratio of 615 against 400 through four
# rounds with four diodes on its net. The same cell at twice the drive has
# twice the gate area on the same footprint, which brought that net under the
# limit. Only nets that carry diodes are checked, since the rounds give every
# net that they repair at least one.
if {[check_antennas] > 0} {
  set sized 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set diodes [lmap iterm [$net getITerms] { expr {[string match *__diode_* [[[$iterm getInst] getMaster] getName]] ? 1 : [continue]} }]
    if {[llength $diodes] == 0 || [check_antennas -net [$net getName]] == 0} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![regexp {^(sky130_fd_sc_hd__\w+)_1$} [$master getName] -> base]} continue
      set larger [[ord::get_db] findMaster ${base}_2]
      if {$larger eq "NULL" || [$larger getWidth] != [$master getWidth]} continue
      $inst swapMaster $larger
      foreach pin [$inst getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net ne "NULL" && ![$pin_net isSpecial] && [$pin_net getWire] ne "NULL"} {
          odb::dbWire_destroy [$pin_net getWire]
        }
      }
      incr sized
    }
  }
  puts "eco: $sized gates sized up on nets that still break an antenna rule"
  detailed_route -output_drc $out_dir/6_3_eco_violations.rpt -droute_end_iter 20 -verbose 1
  set handle [open $out_dir/6_3_eco_violations.rpt]
  set markers [regexp -all -line {violation type} [read $handle]]
  close $handle
  puts "eco: $markers violations after sizing"
}
hold_clock_cells PLACED
puts "eco: [check_antennas] nets break an antenna rule after the last round"
report_held_wire eco

# The tie cells' padding applies to legalization only; fill may abut them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Write the final database, netlist and DEF before extraction, which drops the router's patches
write_db $out_dir/6_final.odb
write_verilog $out_dir/6_final.v
write_verilog -include_pwr_gnd $out_dir/6_final_pg.v
write_def $out_dir/6_final.def
write_sdc $out_dir/6_final.sdc

# Time the result on extracted wires
foreach {corner rules} {ss max ff min} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $out_dir/6_final_$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/6_final_$corner.spef
}
report_stage_timing eco $out_dir/6_final_timing.rpt
