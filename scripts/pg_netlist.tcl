# Netlist or database connection dump

source flow/setup.tcl
set_thread_count 1

set source $::env(PG_SOURCE)
set label [file tail $source]
set check_supplies $::env(PG_CHECK_SUPPLIES)

proc fail {message} {
  puts "pg_netlist: $::label FAIL, $message"
  exit 1
}

# Read the database, or link the netlist against the cell and SRAM abstracts
if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $cell_lef_extra
  read_lef $sram_lef
  read_verilog $source
  if {[catch {link_design occ} message]} {
    fail "does not link: $message"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "holds no block"
}
set insts [$block getInsts]
puts "pg_netlist: $label, [llength $insts] instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"

# Find the supply nets through the block's own ports
set supply_net [dict create]
if {$check_supplies} {
  foreach {port type} {VPWR POWER VGND GROUND} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      fail "no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      fail "port $port has no net"
    }
    if {[llength [$net getBTerms]] != 1} {
      fail "net [$net getName] of port $port reaches [llength [$net getBTerms]] ports"
    }
    dict set supply_net $type $net
  }
  if {[dict get $supply_net POWER] eq [dict get $supply_net GROUND]} {
    fail "VPWR and VGND are one net"
  }
}

# Write the ports and the pin types of every master in use
set dump [open $::env(PG_DUMP) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $dump [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
}
set masters [dict create]
foreach inst $insts {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  set line [list master [$master getName] [$master getType]]
  set power 0
  set ground 0
  foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    lappend line [$mterm getName] $type
    if {$type eq "POWER"} { incr power }
    if {$type eq "GROUND"} { incr ground }
  }
  # Stop on a master without supply pins, since its instances would pass unchecked
  if {$check_supplies && ($power == 0 || $ground == 0)} {
    fail "master [$master getName] has $power power and $ground ground pins"
  }
  puts $dump [join $line \t]
}

# Write every pin connection and check the supply pins on the way
set supply_pins 0
set macro_supply_pins 0
set signal_pins 0
set to_power 0
set to_ground 0
set open {}
set crossed {}
set signal_on_supply {}
foreach inst $insts {
  set line [list inst [$inst getName] [[$inst getMaster] getName]]
  set is_macro [expr {[[$inst getMaster] getType] eq "BLOCK"}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set type [$mterm getSigType]
    set net [$iterm getNet]
    lappend line [$mterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {!$check_supplies} continue
    if {$type in {POWER GROUND}} {
      incr supply_pins
      if {$is_macro} { incr macro_supply_pins }
      if {$net eq "NULL"} {
        lappend open "[$inst getName]/[$mterm getName]"
      } elseif {$net ne [dict get $supply_net $type]} {
        lappend crossed "[$inst getName]/[$mterm getName] ($type) on [$net getName]"
      } elseif {$type eq "POWER"} {
        incr to_power
      } else {
        incr to_ground
      }
    } else {
      incr signal_pins
      if {$net ne "NULL" && $net in [dict values $supply_net]} {
        lappend signal_on_supply "[$inst getName]/[$mterm getName] on [$net getName]"
      }
    }
  }
  puts $dump [join $line \t]
}
puts $dump "end\t[llength $insts]"
close $dump

# Report the supply connections
if {$check_supplies} {
  puts "pg_netlist: $label, $supply_pins supply pins ($macro_supply_pins on macros), $to_power on VPWR, $to_ground on VGND,\
[llength $open] open, [llength $crossed] on another net"
  puts "pg_netlist: $label, $signal_pins signal pins, [llength $signal_on_supply] of them on VPWR or VGND"
  foreach item [concat [lrange $open 0 9] [lrange $crossed 0 9] [lrange $signal_on_supply 0 9]] {
    puts "pg_netlist: $label,   $item"
  }
  # Fail on a signal pin held at a supply, because the flow ties constants through conb_1 cells
  if {[llength $open] || [llength $crossed] || [llength $signal_on_supply]} {
    fail "[llength $open] supply pins open, [llength $crossed] on the wrong net, [llength $signal_on_supply] signal pins on a supply"
  }
}
puts "pg_netlist: $label, wrote [llength $insts] instances: DONE"
