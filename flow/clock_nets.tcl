# Clock net queries

# Estimate clock wire as routed
# The upper tree's nets are routed on met3 and met4 at double spacing. Release
# 1.0's tree, routed again so, extracted with the max rules at 0.42 ohm and
# 0.156 fF per um of routed wire. Per um of estimated wire the capacitance is
# taken as 0.165 fF, which takes in the router's detours and put the latest
# sink of that layout within 10 ps of its extraction. The met3 figures of
# set_estimate_rc (0.239 fF/um) read that sink 0.5 ns late.
proc set_clock_wire_rc {} {
  set_wire_rc -clock -resistance 4.2e-04 -capacitance 1.65e-04
}

# Hold the upper tree's nets to met3 and met4
# The global router applies the clock layers to clock nets that drive no
# register, which are the upper tree's. Leaf nets use every signal layer.
proc set_held_routing_layers {} {
  global max_routing_layer
  set_routing_layers -signal met1-$max_routing_layer -clock met3-$max_routing_layer
}

# Set the placement status of every cell that drives a clock net
# Legalization that moves a clock cell puts its nets back into the router's
# incremental pass, which may leave met3 and met4, so the tree's cells stay
# LOCKED while the repairs legalize and return to PLACED after.
proc hold_clock_cells {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        $inst setPlacementStatus $status
        break
      }
    }
  }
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
