# Clock net queries

# Estimate clock wire as routed
# The figures apply to clock nets that drive no register: the upper tree, the
# gate copies and the delay cells. Leaf nets keep the signal figures. Release
# 1.0's tree, routed again with those nets on met3 and met4, extracted with the
# max rules at 0.42 ohm and 0.156 fF per um of routed wire. Per um of
# estimated wire the capacitance is taken as 0.165 fF, which takes in the
# router's detours and put the latest sink of that layout within 10 ps of its
# extraction. The met3 figures of set_estimate_rc (0.239 fF/um) read that sink
# 0.5 ns late. Global-route estimates use the layer figures instead.
proc set_clock_wire_rc {} {
  set_wire_rc -clock -resistance 4.2e-04 -capacitance 1.65e-04
}

# Hold the clock nets above the leaves to met3 and met4
# The global router applies the clock layers to every clock net without a
# register clock pin: the upper tree from the port buffer to the taps, the
# gate copies' nets and the delay cells' nets. Leaf nets and the SRAM gates'
# nets use every signal layer.
proc set_held_routing_layers {} {
  global max_routing_layer
  set_routing_layers -signal met1-$max_routing_layer -clock met3-$max_routing_layer
}

# Take the upper tree's double spacing off for a repair pass
# The incremental global router can find no path at double spacing for an
# upper clock net among the diodes that antenna repair brings, and stops with
# GRT-0183 (heap underflow). The rules come off for the incremental passes and
# go back on before each full global route, each detailed route and each
# report of the held wire, which finds the upper tree by its rule.
proc release_clock_rules {} {
  set released {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    lappend released $net $rule
    $net setNonDefaultRule NULL
  }
  return $released
}

# Put back the rules that release_clock_rules took off
proc restore_clock_rules {released} {
  foreach {net rule} $released {
    $net setNonDefaultRule $rule
  }
}

# Keep the clock tree's cells in place while repairs legalize
# Legalization that moves a clock cell puts its nets back into the router's
# incremental pass, which has laid such nets on met1 and met2. The diodes on
# clock nets are held too: on run P25 one moved by a row and took
# clk_node_3_9_net's guides to 50% on met3 and met4. Only cells that are
# PLACED are locked, and only those return to PLACED.
proc hold_clock_cells {status} {
  if {$status eq "PLACED"} {
    foreach inst $::held_clock_cells {
      $inst setPlacementStatus PLACED
    }
    set ::held_clock_cells {}
    return
  }
  set ::held_clock_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set diode [string match *__diode_* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {($diode || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        $inst setPlacementStatus LOCKED
        lappend ::held_clock_cells $inst
        break
      }
    }
  }
}

# Record the guides of every clock net and the places of its cells
proc save_clock_guides {} {
  set saved [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set guides [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]
    }]
    set places [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getInst] getLocation] }]
    dict set saved [$net getName] [list $guides $places]
  }
  return $saved
}

# Put back the guides of clock nets whose cells did not move
# The incremental router reroutes nets around the congestion that new cells
# bring, clock nets among them, and such a reroute does not keep them on met3
# and met4: on run P26 the last repair pass took clk_node_3_12_net from 80%
# to 19% there without any change to its cells. Their guides from the full
# route still fit their pins, so they are put back.
proc restore_clock_guides {saved} {
  set block [ord::get_db_block]
  set restored 0
  dict for {name entry} $saved {
    lassign $entry guides places
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set now [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getInst] getLocation] }]
    if {$now ne $places} continue
    set current [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]
    }]
    if {$current eq $guides} continue
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
      lassign $guide layer via_layer x_min y_min x_max y_max to_term
      set box [odb::Rect]
      $box init $x_min $y_min $x_max $y_max
      set created [odb::dbGuide_create $net $layer $via_layer $box 0]
      $created setIsConnectedToTerm $to_term
    }
    incr restored
  }
  puts "clock guides: $restored nets put back to their guides before the pass"
}

# Report how much of the upper tree lies on met3 and met4
# The upper tree's nets are those with the double-spacing rule. The share is
# taken from the routed wires when there are any, else from the guides. Nets
# under 90% are listed.
proc report_held_wire {stage} {
  set total 0.0
  set held 0.0
  set count 0
  set low {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set lengths [dict create]
    if {[$net getWire] ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $paths begin [$net getWire]
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} continue
          dict incr lengths [[$shape getTechLayer] getName] [expr {abs([$shape getDX] - [$shape getDY])}]
        }
      }
    } else {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
      }
    }
    set net_total [tcl::mathop::+ 0 {*}[dict values $lengths]]
    set net_held [expr {[dict exists $lengths met3] ? [dict get $lengths met3] : 0}]
    set net_held [expr {$net_held + ([dict exists $lengths met4] ? [dict get $lengths met4] : 0)}]
    set total [expr {$total + $net_total}]
    set held [expr {$held + $net_held}]
    incr count
    set share [expr {$net_total > 0 ? 100.0 * $net_held / $net_total : 0.0}]
    if {$share < 90.0} {
      lappend low "[$net getName] [format %.0f $share]%"
    }
  }
  puts "$stage: $count upper clock nets, [format %.1f [expr {$total > 0 ? 100.0 * $held / $total : 0.0}]]% on met3 and met4,\
[llength $low] under 90%[expr {[llength $low] ? ": [join $low {, }]" : ""}]"
}

# Return the clock sink pins behind a net, through buffers and inverters
# Gates count as sinks unless through_gates is set.
proc clock_sinks {net {through_gates 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set repeater [regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf4s\d+)_\d+$} $master]
    set gate [string match *dlclkp* $master]
    if {$repeater || ($gate && $through_gates)} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet] $through_gates]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Return the STA name of an instance pin
proc pin_path {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Add a clock cell between a net and some of its loads
# The cell is placed at x, y (um) and legalized later.
proc add_clock_cell {master_name name net loads x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output_net
  }
  set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  $input connect $net
  $output connect $output_net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output_net
}

# Return the latest rising arrival at a pin, in ns
proc pin_arrival {iterm} {
  return [get_property [get_pins [pin_path $iterm]] arrival_max_rise]
}

# Return the location of an instance pin in microns
proc pin_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
