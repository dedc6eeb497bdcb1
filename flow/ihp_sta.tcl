# Pre-layout timing, IHP SG13G2

set out_dir [expr {[info exists ::env(IHP_OUT_DIR)] ? $::env(IHP_OUT_DIR) : "build/occ_ihp"}]
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the slow corner and the netlist
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $out_dir/1_synth.v
link_design occ
read_sdc constraints/occ_ihp_func.sdc

# Setup at slow_1p08V_125C, ideal clocks, no wires
set report $out_dir/2_sta.rpt
set handle [open $report w]
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  set clock [expr {[$path target_clk] eq "NULL" ? "max_delay" : [get_name [$path target_clk]]}]
  if {![dict exists $worst $clock] || [sta::time_sta_ui [$path slack]] < [dict get $worst $clock]} {
    dict set worst $clock [sta::time_sta_ui [$path slack]]
  }
}
dict for {clock slack} $worst {
  puts $handle "setup $clock [format %.3f $slack]"
  puts "ihp_sta: worst setup slack on $clock [format %.3f $slack] ns"
}
close $handle
report_checks -path_delay max -group_path_count 3 -digits 3 >> $report
report_checks -path_delay min -digits 3 >> $report
report_check_types -violators >> $report

# Fail on a missed clock
dict for {clock slack} $worst {
  if {$slack < 0} {
    puts "ihp_sta: $clock misses 13.333 ns by [format %.3f [expr {-$slack}]] ns"
    exit 1
  }
}
