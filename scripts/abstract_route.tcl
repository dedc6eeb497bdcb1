# Abstract routing trial

source flow/setup.tcl
set_thread_count 2
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(WORK_DIR)
set failures {}

proc fail {message} {
  puts "abstract_route: FAIL, $message"
  exit 1
}

# Read the kit and the abstract
read_lef $tech_lef
read_lef $cell_lef
read_lef $views_dir/occ.lef
set master [[ord::get_db] findMaster occ]
if {$master eq "NULL"} {
  fail "occ.lef holds no macro occ"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# Group the signal pins by edge and layer
set groups [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  if {$box eq ""} {
    fail "pin $name has no shape in occ.lef"
  }
  set gaps [list west [$box xMin] east [expr {$width - [$box xMax]}] south [$box yMin] north [expr {$height - [$box yMax]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
  set along [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
  dict lappend groups "$side [[$box getTechLayer] getName]" [list $along $name]
  dict set directions $name [string tolower [$mterm getIoType]]
}

# Choose every n-th pin of each group, its last pin and both clocks
# About twelve pins a group reach both ends and the middle of every pin row
# without routing all of them.
set chosen {}
dict for {group pins} $groups {
  set pins [lsort -integer -index 0 $pins]
  set step [expr {max(1, int(ceil([llength $pins] / 12.0)))}]
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    lappend chosen [lindex $pins $i 1]
  }
  lappend chosen [lindex $pins end 1]
  puts "abstract_route: [llength $pins] pins on the $group edge, one in $step taken"
}
foreach clock {clk vclk} {
  if {![dict exists $directions $clock]} {
    fail "occ.lef has no clock pin $clock"
  }
  lappend chosen $clock
}
set chosen [lsort -unique $chosen]
puts "abstract_route: [llength $chosen] of [dict size $directions] signal pins chosen: [join $chosen {, }]"

# Write the top with one instance of occ
# Bus bits that are not chosen go to open wires, because a bus port takes a
# whole concatenation.
set ports {}
set declarations {}
set wires {}
set connections {}
set buses [dict create]
foreach name [lsort -dictionary [dict keys $directions]] {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } elseif {$name in $chosen} {
    lappend ports $name
    lappend declarations "  [dict get $directions $name] $name;"
    lappend connections ".$name\($name\)"
  }
}
dict for {bus bits} $buses {
  set msb [tcl::mathfunc::max {*}$bits]
  set pieces {}
  for {set bit $msb} {$bit >= 0} {incr bit -1} {
    if {"$bus\[$bit\]" in $chosen} {
      lappend ports ${bus}_$bit
      lappend declarations "  [dict get $directions $bus\[$bit\]] ${bus}_$bit;"
      lappend pieces ${bus}_$bit
    } else {
      lappend pieces "${bus}_open\[$bit\]"
    }
  }
  lappend wires "  wire \[$msb:0\] ${bus}_open;"
  lappend connections ".$bus\({[join $pieces {, }]}\)"
}
set netlist $work_dir/occ_top.v
set handle [open $netlist w]
puts $handle "module occ_top ([join $ports {, }]);"
puts $handle [join [concat $declarations $wires] \n]
puts $handle "  occ u_occ ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $netlist
link_design occ_top
set block [ord::get_db_block]

# Make the die with the block 156.4 um in from every edge
# The margin is twice 78.2 um, the least common multiple of the track pitches
# of every layer, so the block's pins stay on the top's tracks.
set margin 156.4
set block_x1 [expr {$margin + $width / double($dbu)}]
set block_y1 [expr {$margin + $height / double($dbu)}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 [expr {$block_x1 + $margin}] [expr {$block_y1 + $margin}]] \
  -core_area [list $margin $margin $block_x1 $block_y1]

# Lay the tracks as the block's floorplan does
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Place the block as a fixed macro
set instance [$block findInst u_occ]
$instance setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setOrient R0
$instance setPlacementStatus FIRM
lassign [$instance getOrigin] origin_x origin_y
puts "abstract_route: die [format %.2f [expr {$block_x1 + $margin}]] x [format %.2f [expr {$block_y1 + $margin}]] um,\
block at ($margin, $margin)"

# Place the top pins on the north and south edges
# With none on the west and east edges, routes to the block's side pins turn
# and change layer in the margin instead of running straight in.
place_pins -hor_layers met3 -ver_layers met2 -min_distance 4 -exclude left:* -exclude right:*

# Connect the supplies
add_global_connection -net VPWR -inst_pattern u_occ -pin_pattern {^VPWR$} -power
add_global_connection -net VGND -inst_pattern u_occ -pin_pattern {^VGND$} -ground
global_connect
set_voltage_domain -power VPWR -ground VGND

# Run met5 straps over the block with vias onto its met4 straps
# The strap centres are the integration notes' (VPWR from 55.88 um, VGND 90 um
# above it, each every 180 um), where the block's IR-drop check puts its feed
# points. The offset counts from the core edge, which the rows snap upward.
set strap_width 1.6
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set offset [expr {$margin + 55.88 - $strap_width / 2 - $core_y}]
define_pdn_grid -name top -pins met5 -starts_with POWER
add_pdn_stripe -grid top -layer met5 -width $strap_width -pitch 180 -spacing [expr {90 - $strap_width}] \
  -offset [format %.3f $offset] -extend_to_boundary
define_pdn_grid -macro -name block -instances u_occ -starts_with POWER
add_pdn_connect -grid block -layers {met4 met5}
pdngen

# Route
set_routing_layers -signal met2-met5
global_route -verbose
detailed_route -output_drc $work_dir/drc.rpt -verbose 1
write_db $work_dir/occ_top.odb
set violations [drt::detailed_route_num_drvs]
puts "abstract_route: detailed routing ends with $violations violations"
if {$violations != 0} {
  lappend failures "$violations detailed-routing violations, listed in $work_dir/drc.rpt"
}

# Collect the routed shapes of a net as layer, rectangle and via number
# Patches (RECT) are left out, because the decoder returns them only through
# reference arguments. A net then fails only if a patch is its sole link.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  set via_count 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set half [expr {[$layer getWidth] / 2}]
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension $half
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {$last ne ""} {
        lassign $last last_x last_y last_extension
        if {$x == $last_x} {
          lassign [expr {$y > $last_y ? [list $last_y $last_extension $y $extension] : [list $y $extension $last_y $last_extension]}] \
            low low_extension high high_extension
          lappend shapes [list [$layer getName] [expr {$x - $half}] [expr {$low - $low_extension}] \
            [expr {$x + $half}] [expr {$high + $high_extension}] -1]
        } else {
          lassign [expr {$x > $last_x ? [list $last_x $last_extension $x $extension] : [list $x $extension $last_x $last_extension]}] \
            low low_extension high high_extension
          lappend shapes [list [$layer getName] [expr {$low - $low_extension}] [expr {$y - $half}] \
            [expr {$high + $high_extension}] [expr {$y + $half}] -1]
        }
      }
      set last [list $x $y $extension]
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $last x y
      incr via_count
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $via_count]
      }
      set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
    }
  }
  rename $decoder ""
  return $shapes
}

# Tell whether two shapes touch on one layer
proc touches {first second} {
  lassign $first layer_a ax0 ay0 ax1 ay1
  lassign $second layer_b bx0 by0 bx1 by1
  expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Follow a shape to the first shape of its group
proc find_root {parents index} {
  while {[lindex $parents $index] != $index} {
    set index [lindex $parents $index]
  }
  return $index
}

# Collect the pin shapes of a net's terminals
# The block is placed in R0, so its pin shapes move by the origin alone.
proc terminal_shapes {net} {
  set terminals {}
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend terminals [$bterm getName] $shapes
  }
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getOrigin] x y
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
    lappend terminals [$iterm getName] $shapes
  }
  return $terminals
}

# Check that every chosen net joins its top pin to the block's pin
set open_nets {}
set checked_nets 0
foreach iterm [$instance getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] == 0} continue
  set shapes [wire_shapes $net]
  set count [llength $shapes]
  set parents [lsearch -all [lrepeat $count x] x]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set via_i [lindex $shapes $i 5]
      if {($via_i >= 0 && $via_i == [lindex $shapes $j 5]) || [touches [lindex $shapes $i] [lindex $shapes $j]]} {
        lset parents [find_root $parents $j] [find_root $parents $i]
      }
    }
  }
  set common ""
  set first 1
  foreach {terminal boxes} [terminal_shapes $net] {
    set roots {}
    foreach box $boxes {
      for {set i 0} {$i < $count} {incr i} {
        if {[touches $box [lindex $shapes $i]]} {
          lappend roots [find_root $parents $i]
        }
      }
    }
    if {$first} {
      set common $roots
      set first 0
    } else {
      set common [lmap root $common { if {$root ni $roots} continue; set root }]
    }
  }
  if {[llength $common] == 0} {
    lappend open_nets [$net getName]
  }
  incr checked_nets
}
puts "abstract_route: [expr {$checked_nets - [llength $open_nets]}] of $checked_nets chosen nets join their top pin to the block's pin"
if {$checked_nets != [llength $chosen]} {
  lappend failures "only $checked_nets of [llength $chosen] chosen pins have a top pin"
}
if {[llength $open_nets]} {
  lappend failures "[llength $open_nets] chosen nets are open: [lrange $open_nets 0 9]"
}

# Read the feed points of the block's IR-drop check
set handle [open $::env(SUPPLY_TOML)]
set feed_points [dict create VPWR {} VGND {}]
set net_name ""
foreach line [split [read $handle] \n] {
  if {[regexp {^sources\.(\w+)} $line -> net_name]} continue
  if {[regexp {^\s*\["met4",\s*([\d.]+),\s*([\d.]+)\]} $line -> x y]} {
    dict lappend feed_points $net_name [list $x $y]
  }
}
close $handle

# Check each supply from the met5 straps down to the block's pins
# A via counts only where it sits on a pin shape of its own net, and every feed
# point needs one. pdngen drops a strap that meets no pin, so a misplaced strap
# shows as unfed feed points rather than as a strap without vias.
set unfed_points {}
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  set iterm [$instance findITerm $net_name]
  if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net} {
    lappend failures "the block's $net_name pin is not on the net $net_name"
    continue
  }
  set pins {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pins [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
        [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
    }
  }
  set landed {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach pin $pins {
          lassign $pin x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend landed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            break
          }
        }
      } elseif {[[$box getTechLayer] getName] eq "met5"} {
        lappend straps $box
      }
    }
  }
  set unfed 0
  foreach point [dict get $feed_points $net_name] {
    lassign $point x y
    set x [expr {$origin_x + round($x * $dbu)}]
    set y [expr {$origin_y + round($y * $dbu)}]
    set fed 0
    foreach via $landed {
      lassign $via x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set fed 1
        break
      }
    }
    if {!$fed} {
      lappend unfed_points [list $net_name {*}$point]
      incr unfed
    }
  }
  set feed_count [llength [dict get $feed_points $net_name]]
  puts "abstract_route: $net_name, [llength $straps] met5 straps, [llength $landed] vias on the block's pins,\
[expr {$feed_count - $unfed}] of $feed_count feed points fed"
  if {[llength $straps] == 0} {
    lappend failures "no met5 strap on $net_name"
  }
  if {$feed_count == 0} {
    lappend failures "no feed points of $net_name in $::env(SUPPLY_TOML)"
  } elseif {$unfed} {
    lappend failures "$unfed of $feed_count feed points of $net_name have no via onto a $net_name pin"
  }
  if {![check_power_grid -net $net_name]} {
    lappend failures "the $net_name grid is not connected"
  }
}

# Compare the abstract with the block's database
set block_db [odb::dbDatabase_create]
odb::read_db $block_db $::env(BLOCK_ODB)
set layout [[$block_db getChip] getBlock]
set die [$layout getDieArea]
if {[$die dx] != $width || [$die dy] != $height} {
  lappend failures "occ.lef is [expr {$width / double($dbu)}] by [expr {$height / double($dbu)}] um, the database\
[expr {[$die dx] / double($dbu)}] by [expr {[$die dy] / double($dbu)}] um"
}
set moved {}
foreach name [concat $chosen VPWR VGND] {
  set from_lef {}
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend from_lef [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set from_layout {}
  set bterm [$layout findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend from_layout [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[lsort $from_lef] ne [lsort $from_layout]} {
    lappend moved $name
  }
}
puts "abstract_route: [expr {[llength $chosen] + 2 - [llength $moved]}] of [expr {[llength $chosen] + 2}] chosen and\
supply pins have the same shapes in occ.lef and the database"
if {[llength $moved]} {
  lappend failures "[llength $moved] pins differ between occ.lef and the database: [join $moved {, }]"
}

# Show where the first unfed feed points lie in the block's database
foreach point [lrange $unfed_points 0 11] {
  lassign $point net_name x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set in_pin 0
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set in_pin 1
      }
    }
  }
  set pin_text [expr {$in_pin ? "inside a $net_name pin of occ.lef" : "outside every $net_name pin of occ.lef"}]
  set where "on no met4 shape of $net_name in the database, $pin_text"
  foreach swire [[$layout findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met4"} continue
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set where "on a met4 [string tolower [$box getWireShapeType]] from y =\
[format %.2f [expr {[$box yMin] / double($dbu)}]] to [format %.2f [expr {[$box yMax] / double($dbu)}]] um in the database,\
$pin_text"
      }
    }
  }
  puts "abstract_route: feed point $net_name ([format %.2f [expr {$x / double($dbu)}]], [format %.2f [expr {$y / double($dbu)}]])\
lies $where"
}
if {[llength $unfed_points] > 12} {
  puts "abstract_route: [expr {[llength $unfed_points] - 12}] more unfed feed points not shown"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "abstract_route: check failed, $failure"
  }
  exit 1
}
puts "abstract_route: checks passed, $checked_nets nets routed without violations, both supplies fed at every feed point"
