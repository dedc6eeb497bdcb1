# Power grid

source flow/setup.tcl
read_db $out_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Strap pitch from the macro columns
# Fourteen strap pairs per macro column, with nine and a half across a macro,
# put a VPWR strap as near west of every macro as a VGND strap is east of it,
# with no strap of the other net in between. The stubs into the macro's ring
# start from these two straps.
set sram_width 416.54
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set west_edges [lsort -real -unique [lmap inst $macros { expr {[[$inst getBBox] xMin] / double($dbu)} }]]
set column_pitch [expr {[lindex $west_edges 1] - [lindex $west_edges 0]}]
set pitch [expr {round($column_pitch / 14.0 / 0.01) * 0.01}]
set strap_width 1.6
set stub_distance [expr {(9.5 * $pitch - $sram_width) / 2}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first_strap [expr {[lindex $west_edges 0] - $stub_distance - $core_x}]
set offset [expr {round(fmod($first_strap, $pitch) / 0.005) * 0.005}]
puts "pdn: strap pitch [format %.3f $pitch] um, stubs start [format %.2f $stub_distance] um from the macros"

# Core grid: met1 rails, met4 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch [format %.3f $pitch] \
  -spacing [format %.3f [expr {$pitch / 2 - $strap_width}]] -offset [format %.3f $offset] -starts_with POWER
add_pdn_connect -grid core -layers {met1 met4}

pdngen

# Stubs into the SRAM rings
# The kit's abstract walls the rings in, and only met5 reaches them. Each macro
# gets two met4 stubs from the VPWR strap west of it across its vssd1 met3
# stripe onto its vccd1 met3 stripe, and two from the VGND strap east of it
# onto its vssd1 met3 stripe, through the openings of the run-time abstract.
# Stub positions are along the macro's own x axis; the openings match them.
set vpwr_stubs {22.0 652.0}
set vgnd_stubs {32.0 666.0}
set met4 [[ord::get_db_tech] findLayer met4]
set via3 [[ord::get_db_tech] findVia M3M4_PR]

proc add_stub {net x_from x_to y_center via_x} {
  global met4 via3 dbu
  set swire [odb::dbSWire_create $net ROUTED]
  set half [expr {round(0.8 * $dbu)}]
  set y [expr {round($y_center * $dbu)}]
  odb::dbSBox_create $swire $met4 [expr {round(min($x_from, $x_to) * $dbu)}] [expr {$y - $half}] \
    [expr {round(max($x_from, $x_to) * $dbu)}] [expr {$y + $half}] STRIPE
  foreach dx {-0.4 0.0 0.4} {
    foreach dy {-0.4 0.0 0.4} {
      odb::dbSBox_create $swire $via3 [expr {round(($via_x + $dx) * $dbu)}] [expr {$y + round($dy * $dbu)}] STRIPE
    }
  }
}

set vpwr [$block findNet VPWR]
set vgnd [$block findNet VGND]
foreach inst $macros {
  set box [$inst getBBox]
  set west [expr {[$box xMin] / double($dbu)}]
  set east [expr {[$box xMax] / double($dbu)}]
  set south [expr {[$box yMin] / double($dbu)}]
  set north [expr {[$box yMax] / double($dbu)}]
  foreach along $vpwr_stubs {
    set y [expr {[$inst getOrient] eq "R270" ? $north - $along : $south + $along}]
    add_stub $vpwr [expr {$west - $stub_distance - $strap_width / 2}] [expr {$west + 6.5}] $y [expr {$west + 5.63}]
  }
  foreach along $vgnd_stubs {
    set y [expr {[$inst getOrient] eq "R270" ? $north - $along : $south + $along}]
    add_stub $vgnd [expr {$east + $stub_distance + $strap_width / 2}] [expr {$east - 3.1}] $y [expr {$east - 2.23}]
  }
}
puts "pdn: [expr {4 * [llength $macros]}] stubs into the SRAM rings"

# Check the grid
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $out_dir/3_pdn.odb
