# Scan chain stitching

source flow/setup.tcl
read_db $out_dir/4_2_gpl.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  while 1 {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { error "scan_stitch: no driver on clock net [$net getName]" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { error "scan_stitch: can't trace clock through [$inst getName]" }
  }
}

# Sort the scan flops of each domain
# Flops are taken in 40 um bands from south to north, west to east in even
# bands and back in odd ones, so that each link stays short.
set core_flops {}
set vector_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set band [expr {int($y / (40.0 * $dbu))}]
  set key [expr {$band % 2 ? -$x : $x}]
  set entry [list $band $key $inst]
  switch [clock_port [$inst findITerm CLK]] {
    clk { lappend core_flops $entry }
    vclk { lappend vector_flops $entry }
    default { error "scan_stitch: [$inst getName] has no known clock" }
  }
}
set core_flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $core_flops]] { lindex $entry 2 }]
set vector_flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $vector_flops]] { lindex $entry 2 }]

# Cut the core domain into seven balanced chains; chain 7 is the vector domain
set chains {}
set core_count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $core_count / 7}]
  set last [expr {($chain + 1) * $core_count / 7 - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains $vector_flops

# Stitch each chain from scan_in to scan_out
# A chain that would end on a synchronizer stage other than the last takes its
# last other flop to the end instead. Such a stage is a first stage, or a flop
# whose output feeds the data pin of another stage.
proc feeds_sync_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match *_stage* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set report [open $out_dir/4_3_chains.rpt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]
  set last [llength $flops]
  while {1} {
    set candidate [lindex $flops [incr last -1]]
    if {![string match *first_stage* [$candidate getName]] && ![feeds_sync_stage $candidate]} {
      break
    }
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
      [$inst findITerm Q] connect $previous
    }
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  $out_port disconnect
  $out_port connect $previous
  puts $report "chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  puts "scan_stitch: chain $chain with [llength $flops] flops"
}
close $report

write_db $out_dir/4_3_stitch.odb
