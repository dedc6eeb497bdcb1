# Hand-off views at a top level

set views_dir $::env(VIEWS_DIR)
set corner $::env(CHECK_CORNER)
set top_netlist $::env(TOP_NETLIST)
set netlist_ports $::env(NETLIST_PORTS)

# Return the entries of each list that the other lacks
proc list_difference {first second} {
  set only {}
  foreach item $first { if {$item ni $second} { lappend only "$item (first only)" } }
  foreach item $second { if {$item ni $first} { lappend only "$item (second only)" } }
  return $only
}

proc fail {message} {
  puts "views_link: $::corner FAIL, $message"
  exit 1
}

# Read the technology, the abstract, the timing view and the top
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $views_dir/occ.lef
read_liberty $views_dir/occ_$corner.lib
read_verilog $top_netlist
if {[catch {link_design occ_top} message]} {
  fail "occ_top does not link: $message"
}

# Compare the pins of the three views
set handle [open $netlist_ports]
set from_netlist [lsort [split [string trim [read $handle]] \n]]
close $handle
set master [[ord::get_db] findMaster occ]
if {$master eq "NULL"} {
  fail "occ.lef holds no macro occ"
}
set from_lef {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
    continue
  }
  lappend from_lef "[string tolower [$mterm getIoType]] [$mterm getName]"
}
set from_lef [lsort $from_lef]
set cell [get_lib_cells occ_$corner/occ]
# Leave out the bus names, since the view lists each bus and then its bits
set lib_pins [get_lib_pins -of_objects $cell]
set lib_names [lmap pin $lib_pins { get_property $pin name }]
set from_lib {}
foreach pin $lib_pins name $lib_names {
  if {$name in $supplies || "$name\[0\]" in $lib_names} continue
  lappend from_lib "[get_property $pin direction] $name"
}
set from_lib [lsort $from_lib]
if {$from_lef ne $from_netlist} {
  fail "occ.lef and occ.v differ in [llength [list_difference $from_lef $from_netlist]] pins: [lrange [list_difference $from_lef $from_netlist] 0 5]"
}
if {$from_lib ne $from_netlist} {
  fail "occ_$corner.lib and occ.v differ in [llength [list_difference $from_lib $from_netlist]] pins: [lrange [list_difference $from_lib $from_netlist] 0 5]"
}
puts "views_link: $corner, occ.lef, occ_$corner.lib and occ.v name the same [llength $from_netlist] signal pins with the same directions,\
supplies [join [lsort $supplies] {, }]"

# Time the top with zero port delays
# The two test controls are constant in both modes and carry no arcs.
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name vclk -period 14.993 [get_ports vclk]
set_clock_groups -asynchronous -group clk -group vclk
foreach clock {clk vclk} {
  set_input_delay 0 -clock $clock -add_delay [get_ports -filter "direction == input"]
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
set constants {scan_en scan_mode}
set_case_analysis 0 [get_ports $constants]
report_wns -digits 3

# Find signal pins without a timing path
set untimed {}
set checked 0
foreach line $from_netlist {
  lassign $line direction name
  if {$name in {clk vclk} || $name in $constants} continue
  set pin [get_pins "u_occ/$name"]
  if {$direction eq "input"} {
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    lappend untimed $name
  }
  incr checked
}
if {[llength $untimed]} {
  fail "[llength $untimed] of $checked signal pins carry no timing path: [lrange $untimed 0 9]"
}

# Print the view's figures
set worst_setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -group_path_count 1] 0] slack]]
set worst_hold [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -group_path_count 1] 0] slack]]
puts "views_link: $corner, $checked signal pins each carry a timing path, worst setup [format %.3f $worst_setup] ns and hold\
[format %.3f $worst_hold] ns with zero port delays: PASS"
