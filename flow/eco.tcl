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

# Extract both corners and keep the router's wires
# Extraction rewrites each wire in driver order and joins its segments into
# paths that turn at points with a wire extension. The detailed router reads
# such a turn as one diagonal segment and stops (DRT-1010), so every wire is
# copied before extraction and put back after it.
proc extract_corners {prefix} {
  set block [ord::get_db_block]
  set copies {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend copies $net $copy
  }
  foreach {corner rules} {ss max ff min} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef ${prefix}_$corner.spef
  }
  foreach {net copy} $copies {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setWireOrdered 0
  }
  foreach corner {ss ff} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Count the violation markers of the last detailed route
proc count_markers {} {
  global out_dir
  if {![file exists $out_dir/6_3_eco_violations.rpt]} { return 0 }
  set handle [open $out_dir/6_3_eco_violations.rpt]
  set markers [regexp -all -line {violation type} [read $handle]]
  close $handle
  return $markers
}

# Count the nets that carry no wire
proc count_open_nets {} {
  set open 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr open
    }
  }
  return $open
}

# Extract the routed database
define_process_corner -ext_model_index 0 X
extract_corners $out_dir/6_3_eco
report_stage_timing eco_start $out_dir/6_3_eco_start_timing.rpt

# Record the cells before the repairs
remove_fillers
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Pad the leaves that the routed tree clocks early
# The tree stage pads on placement estimates. A leaf far from its tap can
# still come out early once routed: on run P29 the read gate of u_bp1 sat
# 1 mm below its tap and clocked its SRAM 0.608 ns before the latest
# register. Here the arrivals come from the extracted wires, and delay cells
# go in front of each leaf whose first sink is more than the goal ahead of
# the latest sink. The goal leaves 0.15 ns of the 0.6 ns limit for the
# routing that follows, and a leaf short by less than 0.14 ns gets none.
set skew_goal 0.45
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.48
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.35
  sky130_fd_sc_hd__clkbuf_2 0.19
}
set leaves {}
set latest 0.0
foreach sink [clock_sinks [[$block findBTerm clk] getNet] 1] {
  if {[string match *__diode_* [[[$sink getInst] getMaster] getName]]} continue
  set arrival [pin_arrival $sink]
  dict lappend leaves [[[[$sink getNet] getFirstOutput] getInst] getName] $arrival
  set latest [expr {max($latest, $arrival)}]
}
set pads 0
dict for {name arrivals} $leaves {
  set first [tcl::mathfunc::min {*}$arrivals]
  set needed [expr {min($latest - $skew_goal + 0.05 - $first, $latest - [tcl::mathfunc::max {*}$arrivals])}]
  if {$needed < 0.14} continue
  set leaf [$block findInst $name]
  set input [lindex [lmap iterm [$leaf getITerms] { expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]} }] 0]
  if {[regexp {^clk_(node|line|root)} $name] || $input eq ""} {
    puts "eco: FAIL, leaf $name arrives at [format %.3f $first] ns and can't be padded"
    exit 1
  }
  lassign [pin_location $input] x y
  set count 0
  foreach {master delay} $delay_cells {
    while {$needed >= $delay - 0.05} {
      add_clock_cell $master ${name}_eco_pad_$count [$input getNet] [list $input] [expr {$x - 3}] $y
      set needed [expr {$needed - $delay}]
      incr count
    }
  }
  puts "eco: leaf $name, first sink at [format %.3f $first] ns of [format %.3f $latest], $count delay cells"
  incr pads $count
}
puts "eco: $pads delay cells in front of early leaves"

# Repair slew, capacitance, setup and hold on the extracted wires
# The margins lift the few endpoints under 0.40 ns of setup and 0.05 ns of
# hold. With a 0.03 ns hold margin, trial E6 ended at 0.038 ns on vclk at ff.
repair_design -max_wire_length 800 -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 0.40
repair_timing -hold -hold_margin 0.05

# Repair the new nets on placement estimates
# Nets that the repairs add have no extracted wires, and on wire-load models
# (EST-0027) a clkbuf_1 was left driving 577 um (105 fF, 1.9 ns of slew).
estimate_parasitics -placement
repair_design -max_wire_length 800 -slew_margin 15 -cap_margin 10

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $places $name]} continue
  if {[[$inst getMaster] getName] eq [lindex [dict get $places $name] 0]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count the changes
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr added
    continue
  }
  lassign [dict get $places $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  } elseif {[$inst getLocation] ne $location} {
    incr moved
  }
}
set removed 0
dict for {name place} $places {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "eco: $added buffers added, $resized cells resized, $moved moved, $removed removed"

# Route globally only the nets that the repairs changed
# The router takes every wire left in the database as used track and frees a
# net's track only when it reroutes that net itself. Wires taken up by the
# script beforehand stay counted, which is how the previous ECO overflowed
# (GRT-0232), so every unchanged wire is kept and the router clears the rest.
set_held_routing_layers
global_route -end_incremental -congestion_report_file $out_dir/6_3_eco_congestion.rpt
set rerouted [count_open_nets]
puts "eco: $rerouted nets to route again, every other net keeps its wires"
report_held_wire eco_grt

# Route the changed nets
detailed_route -output_drc $out_dir/6_3_eco_violations.rpt -droute_end_iter 20 -verbose 1
puts "eco: [count_markers] violations after detailed routing, [count_open_nets] nets without wires"

# Repair antennas on the routed wires
# Each reroute can break another net, so repair and routing repeat until
# the check is clean, at most four times.
hold_clock_cells LOCKED
for {set round 1} {$round <= 4} {incr round} {
  set violations [check_antennas]
  puts "eco: round $round, $violations nets break an antenna rule"
  if {$violations == 0} break
  set clock_rules [release_clock_rules]
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  restore_clock_rules $clock_rules
  detailed_route -output_drc $out_dir/6_3_eco_violations.rpt -droute_end_iter 20 -verbose 1
  puts "eco: [count_markers] violations after antenna repair"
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
  puts "eco: [count_markers] violations after sizing"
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
