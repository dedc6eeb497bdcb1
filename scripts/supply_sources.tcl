# Supply feed points for the IR-drop check

source flow/setup.tcl
read_db $::env(SOURCES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cross the met4 straps with the top level's met5 straps
# The top level is assumed to run met5 straps of each net every 180 um, the two
# nets 90 um apart. Each crossing with a block strap of the same net feeds it.
set met5_pitch 180.0
set first_y [expr {[$core yMin] / double($dbu) + 45.0}]
set handle [open $::env(SOURCES_TOML) w]
puts $handle "# Supply feed points of the IR-drop check, written by scripts/supply_sources.tcl from the power grid"
puts $handle "\[power\]"
foreach net_name {VPWR VGND} offset {0.0 90.0} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met4" || [$box getWireShapeType] ne "STRIPE"} continue
      if {[$box getDY] < [$box getDX]} continue

      # Skip the short pieces between the core stripes and the SRAM rings
      # The abstract writes them as obstructions rather than supply pins, so a
      # top level can't feed them. Each is about 30 um long, and the stripes
      # that run through the core are more than four times the strap pitch.
      if {[$box getDY] < $met5_pitch * $dbu} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set y [expr {$first_y + $offset}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + $met5_pitch}]} {
        if {$y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} {
          lappend points [format {["met4", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if {[llength $points] < 100} {
    error "supply_sources: only [llength $points] feed points on $net_name"
  }
  puts $handle "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  puts "supply_sources: [llength $points] feed points on $net_name"
}
close $handle
