# Detailed placement and placed timing

source flow/setup.tcl
read_views
read_db $out_dir/4_4_resize.odb
read_sdc constraints/occ_func.sdc
set_estimate_rc

# Legalize
# conb_1 beside some cells breaks npc.2, so it gets a site of space each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at ss 1.60 V 100 C, ideal clocks, with derates and uncertainty
estimate_parasitics -placement
set report $out_dir/4_place_timing.rpt
set handle [open $report w]
dict for {clock slack} [worst_slack_by_clock] {
  puts $handle "setup $clock [format %.3f $slack]"
  puts "place: worst setup slack on $clock [format %.3f $slack] ns"
}
close $handle
report_tns -digits 3 >> $report
foreach clock {clk vclk} {
  report_checks -path_delay max -to [all_registers -clock $clock] -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
}
report_checks -path_delay max -to [all_outputs] -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $out_dir/4_5_place.odb
