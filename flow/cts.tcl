# Clock tree

source flow/setup.tcl
source flow/corners.tcl
source flow/clock_nets.tcl
read_corner_views
read_db $out_dir/4_5_place.odb
read_sdc constraints/occ_func.sdc
set_estimate_rc
set_clock_wire_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the mean location of some pins
proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Split pins into compact groups
# Each cut halves a group at the median across the longer side of its box,
# until no group holds more than count pins or spans more than span um.
proc split_pins {iterms count span} {
  set points [lmap iterm $iterms { list $iterm {*}[pin_location $iterm] }]
  set done {}
  set open [list $points]
  while {[llength $open]} {
    set group [lindex $open 0]
    set open [lrange $open 1 end]
    set xs [lmap point $group { lindex $point 1 }]
    set ys [lmap point $group { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] <= $count && $width + $height <= $span} {
      lappend done [lmap point $group { lindex $point 0 }]
      continue
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $group]
    set half [expr {[llength $sorted] / 2}]
    lappend open [lrange $sorted 0 $half-1] [lrange $sorted $half end]
  }
  return $done
}

# Find the root gates and the free-running sinks of the core clock
set root_buffer [$block findInst clk_root_buffer]
set root_net [[$root_buffer findITerm X] getNet]
set gates {}
set free_sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend free_sinks $iterm
  }
}
puts "cts: [llength $gates] root gates, [llength $free_sinks] free-running sinks"

# Partition the core clock's sinks into regions
# Cuts at the median, each across the longer side of its box, give regions of
# equal register count, one for each tap. A gate with a single sink (an SRAM
# clock pin) counts at its sink.
set tree_levels 4
set points {}
foreach gate $gates {
  foreach sink [clock_sinks [[$gate findITerm GCLK] getNet]] {
    lappend points [list $sink {*}[pin_location $sink]]
  }
}
foreach sink $free_sinks {
  lappend points [list $sink {*}[pin_location $sink]]
}

proc partition {points levels} {
  if {$levels == 0} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [partition [lrange $sorted 0 $half-1] [expr {$levels - 1}]] \
    [partition [lrange $sorted $half end] [expr {$levels - 1}]]]
}
set regions [partition $points $tree_levels]

# Make the regions compact
# A median cut can leave a sparse region long and thin, and its tap then
# drives 1.5 mm of wire. Ten rounds of k-means from the cut regions' centres
# move each sink to the nearest centre.
set centers [lmap region $regions { list [expr {[tcl::mathop::+ {*}[lmap point $region { lindex $point 1 }]] / [llength $region]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $region { lindex $point 2 }]] / [llength $region]}] }]
for {set round 0} {$round < 10} {incr round} {
  set members [lrepeat [llength $centers] {}]
  foreach point $points {
    lassign $point sink x y
    set best 0
    set best_distance 1e12
    foreach center $centers index [lsearch -all $centers *] {
      set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lset members $best [concat [lindex $members $best] [list $point]]
  }
  set centers [lmap region $members center $centers { expr {[llength $region] == 0 ? $center : [list \
    [expr {[tcl::mathop::+ {*}[lmap point $region { lindex $point 1 }]] / [llength $region]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $region { lindex $point 2 }]] / [llength $region]}]]} }]
}
# Pair the centres level by level into the tree
# Each level takes the pairing with the least sum of squared distances, so
# that siblings are neighbours. Median cuts of the centres had paired a tap
# 1.5 mm from its sibling on run P30, and the tree stage then padded 379
# leaves up to a latest sink of 3.65 ns.
proc pair_cost {nodes used} {
  global pairings
  if {[info exists pairings($used)]} {
    return $pairings($used)
  }
  set count [llength $nodes]
  set first 0
  while {$used & (1 << $first)} {
    incr first
  }
  set best [list 1e30 {}]
  lassign [lindex $nodes $first] first_x first_y
  for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
    if {$used & (1 << $second)} continue
    lassign [lindex $nodes $second] second_x second_y
    set distance [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
    set rest [expr {($used | (1 << $first) | (1 << $second)) == (1 << $count) - 1 ? [list 0.0 {}] \
      : [pair_cost $nodes [expr {$used | (1 << $first) | (1 << $second)}]]}]
    set total [expr {$distance * $distance + [lindex $rest 0]}]
    if {$total < [lindex $best 0]} {
      set best [list $total [concat [list $first $second] [lindex $rest 1]]]
    }
  }
  set pairings($used) $best
  return $best
}
set nodes [lmap center $centers index [lsearch -all $centers *] { list {*}$center [list $index] }]
while {[llength $nodes] > 1} {
  array unset pairings
  set pairs [lindex [pair_cost $nodes 0] 1]
  set nodes [lmap {first second} $pairs {
    lassign [lindex $nodes $first] first_x first_y first_order
    lassign [lindex $nodes $second] second_x second_y second_order
    list [expr {($first_x + $second_x) / 2}] [expr {($first_y + $second_y) / 2}] [concat $first_order $second_order]
  }]
}
set regions [lmap index [lindex $nodes 0 2] { lindex $members $index }]

# Place a tap at the mean of each region and each node midway between its two children
set region_of [dict create]
set taps {}
foreach region $regions index [lsearch -all $regions *] {
  foreach point $region {
    dict set region_of [lindex $point 0] $index
  }
  lappend taps [list [expr {[tcl::mathop::+ {*}[lmap point $region { lindex $point 1 }]] / [llength $region]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $region { lindex $point 2 }]] / [llength $region]}]]
}
set levels [list $taps]
while {[llength [lindex $levels 0]] > 2} {
  set nodes [lmap {first second} [lindex $levels 0] { list [expr {([lindex $first 0] + [lindex $second 0]) / 2}] [expr {([lindex $first 1] + [lindex $second 1]) / 2}] }]
  set levels [linsert $levels 0 $nodes]
}
lassign [lindex $levels 0] first second
set hub [list [expr {([lindex $first 0] + [lindex $second 0]) / 2}] [expr {([lindex $first 1] + [lindex $second 1]) / 2}]]

# Detach the root buffer's loads
set root_loads [lmap iterm [$root_net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
foreach iterm $root_loads {
  $iterm disconnect
}

# Run the line from the port buffer to the hub
# The line's clkinv_16 stand evenly from the port to the hub, at most 1,100 um
# apart, so that none drives much more than 0.3 pF, and there are as many as
# make the count of inversions down to the taps even. The last one drives the
# two nodes of the first level.
lassign [pin_location [$root_buffer findITerm X]] port_x port_y
lassign $hub hub_x hub_y
set line_length [expr {abs($hub_x - $port_x) + abs($hub_y - $port_y)}]
set line_count [expr {max(1, int(ceil($line_length / 1100.0)))}]
if {($line_count + [llength $levels]) % 2} {
  incr line_count
}
set net $root_net
for {set index 0} {$index < $line_count} {incr index} {
  set fraction [expr {$line_count == 1 ? 0.0 : double($index) / ($line_count - 1)}]
  set x [expr {$port_x + 15 + $fraction * ($hub_x - $port_x - 15)}]
  set y [expr {$port_y + $fraction * ($hub_y - $port_y)}]
  set net [add_clock_cell sky130_fd_sc_hd__clkinv_16 clk_line_$index $net {} $x $y]
}

# Build the balanced tree from the hub to the taps
set parents [list $net]
foreach nodes $levels depth [lsearch -all $levels *] {
  set nets {}
  foreach node $nodes index [lsearch -all $nodes *] {
    lappend nets [add_clock_cell sky130_fd_sc_hd__clkinv_16 clk_node_${depth}_$index [lindex $parents [expr {$index / 2}]] {} {*}$node]
  }
  set parents $nets
}
set tap_nets $parents

# Space the upper tree's wires
# Every net from the port buffer to the taps carries 700 to 1,300 um of wire,
# whose capacitance sets its stage's delay, and most of that capacitance is
# to the neighbouring wires at minimum spacing. Double spacing takes a part
# of it away. Width stays at the minimum, since wire resistance costs about
# 20 ps per mm here.
create_ndr -name clock_double_spacing -spacing {*2} -width {*1}
set spaced 0
foreach net [$block getNets] {
  if {[regexp {^clk_(line|node)_} [$net getName]] || $net eq $root_net} {
    assign_ndr -ndr clock_double_spacing -net [$net getName]
    incr spaced
  }
}
puts "cts: $spaced nets of the upper tree at double spacing"
puts "cts: line of $line_count inverters over [format %.0f $line_length] um from ([format %.1f $port_x], [format %.1f $port_y]) um,\
hub at ([format %.1f $hub_x], [format %.1f $hub_y]) um, [llength $tap_nets] taps"

# Copy the gates into the regions
# Each region's share of a gate's registers is cut into groups of at most 32
# registers within 180 um, and each group gets its own copy of the gate with
# the same GATE and SCE inputs. The copy drives leaf buffers of at most 16
# registers within 120 um, two or three of them, so its load stays near 60 fF. A gate with a single
# sink (an SRAM clock pin) stays one leaf beside its sink.
proc add_leaves {net sinks prefix} {
  global block dbu
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set count 0
  foreach group [split_pins $sinks 16 120] {
    lassign [centroid $group] x y
    set leaf [odb::dbInst_create $block $master ${prefix}_leaf_$count]
    set leaf_net [odb::dbNet_create $block ${prefix}_leaf_${count}_net]
    $leaf_net setSigType CLOCK
    foreach sink $group {
      $sink disconnect
      $sink connect $leaf_net
    }
    [$leaf findITerm X] connect $leaf_net
    [$leaf findITerm A] connect $net
    $leaf setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $leaf setPlacementStatus PLACED
    incr count
  }
  return $count
}
set copies 0
set leaves 0
foreach gate $gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set sinks [clock_sinks $gate_net]
  if {[llength $sinks] == 1} {
    lassign [pin_location [lindex $sinks 0]] x y
    $gate setLocation [expr {round(($x - 4) * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [lindex $tap_nets [dict get $region_of [lindex $sinks 0]]]
    continue
  }
  set by_region [dict create]
  foreach sink $sinks {
    dict lappend by_region [dict get $region_of $sink] $sink
  }
  set name [$gate getName]
  set count 0
  dict for {region members} $by_region {
    foreach group [split_pins $members 32 180] {
      lassign [centroid $group] x y
      if {$count == 0} {
        set copy $gate
        set copy_net $gate_net
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] ${name}_copy_$count]
        set copy_net [odb::dbNet_create $block ${name}_copy_${count}_net]
        $copy_net setSigType CLOCK
        foreach pin {GATE SCE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $copy_net
        foreach sink $group {
          $sink disconnect
          $sink connect $copy_net
        }
        incr copies
      }
      $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $copy setPlacementStatus PLACED
      [$copy findITerm CLK] connect [lindex $tap_nets $region]
      incr leaves [add_leaves $copy_net $group [string map {. _} [$copy getName]]]
      incr count
    }
  }
}
puts "cts: $copies gate copies, $leaves leaves behind them"

# Root the free-running registers at the taps
# They are few and spread wide, so their leaves hang on the taps directly and
# the padding below makes up for the gate that they lack.
set free_by_region [dict create]
foreach sink $free_sinks {
  dict lappend free_by_region [dict get $region_of $sink] $sink
}
set free_leaves 0
dict for {region members} $free_by_region {
  incr free_leaves [add_leaves [lindex $tap_nets $region] $members clk_free_$region]
}
puts "cts: $free_leaves free-running leaves"

# Build the tree of the vclk domain
# The tree builder moves the root buffer to the centre of its tree, which left
# the vclk pin with 700 um of wire, so the buffer goes back beside its pin.
set vclk_buffer [$block findInst vclk_root_buffer]
set vclk_location [$vclk_buffer getLocation]
set vclk_net [[$vclk_buffer findITerm X] getNet]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
clock_tree_synthesis -clk_nets [list [$vclk_net getName]] -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_16} -sink_clustering_enable -sink_clustering_size 16 \
  -sink_clustering_max_diameter 60 -apply_ndr none -dont_use_dummy_load
$vclk_buffer setLocation {*}$vclk_location
detailed_placement

# Time the tree with the port budgets counted from it
set ::clock_tree_built 1
read_sdc constraints/occ_func.sdc
estimate_parasitics -placement

# Pad the early leaves
# Every cell that drives clock pins directly is a leaf. Where a leaf's first
# sink arrives more than the skew goal before the latest sink of the core
# clock, delay cells go in front of it, as far as the latest sink behind it
# allows. Three rounds absorb the error of the delay estimates. The goal sits
# 0.25 ns inside the 0.6 ns limit, because a leaf short by less than the
# smallest cell's 0.19 ns gets none.
set skew_goal 0.35
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.85
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.48
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.35
  sky130_fd_sc_hd__clkbuf_2 0.19
}
proc sink_arrivals {} {
  global root_net
  set leaves {}
  set latest 0.0
  set earliest 1e9
  foreach sink [clock_sinks $root_net 1] {
    set arrival [pin_arrival $sink]
    set driver [[[$sink getNet] getFirstOutput] getInst]
    dict lappend leaves [$driver getName] $arrival
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  return [list $leaves $earliest $latest]
}
for {set round 1} {$round <= 3} {incr round} {
  lassign [sink_arrivals] leaves earliest latest
  puts "cts: round $round, core clock sinks arrive [format %.3f $earliest] to [format %.3f $latest] ns"
  set padded 0
  set pads 0
  dict for {name arrivals} $leaves {
    set leaf [$block findInst $name]
    set output [lindex [lmap iterm [$leaf getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set behind [lmap sink [clock_sinks [$output getNet] 1] { pin_arrival $sink }]
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$behind]
    set needed [expr {min($latest - $skew_goal + 0.05 - $first, $latest - $last)}]
    if {$needed < 0.1} continue
    set input [lindex [lmap iterm [$leaf getITerms] { expr {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]} }] 0]
    lassign [pin_location $input] x y
    set count 0
    foreach {master delay} $delay_cells {
      while {$needed >= $delay - 0.05} {
        add_clock_cell $master ${name}_pad_${round}_$count [$input getNet] [list $input] [expr {$x - 3}] $y
        set needed [expr {$needed - $delay}]
        incr count
      }
    }
    if {$count > 0} {
      incr padded
      incr pads $count
    }
  }
  puts "cts: round $round put $pads delay cells in front of $padded leaves"
  if {$padded == 0} break
  detailed_placement
  estimate_parasitics -placement
}
lassign [sink_arrivals] leaves earliest latest
puts "cts: after padding, core clock sinks arrive [format %.3f $earliest] to [format %.3f $latest] ns, skew [format %.3f [expr {$latest - $earliest}]] ns"

# Repair the data paths around the tree
# The gate copies load the scan_en tree, which the mode's case analysis hides
# from repair, so it is lifted for the repair, as in the resize stage.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -max_wire_length 800 -slew_margin 15 -cap_margin 10
read_sdc constraints/occ_func.sdc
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
