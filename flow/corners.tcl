# Corners and stage reports

# Load the slow and fast corners
# The SRAM has a typical view only, so both corners take the same copy.
proc read_corner_views {} {
  global kit_dir sram_lib
  define_corners ss ff
  read_liberty -corner ss $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner ss $sram_lib
  read_liberty -corner ff $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
  read_liberty -corner ff $sram_lib
}

# Write slack per clock and corner, clock latency and skew, and electrical misses
proc report_stage_timing {stage report} {
  set handle [open $report w]
  foreach corner {ss ff} {
    foreach delay {max min} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set worst {}
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100 -endpoint_path_count 1] {
        set clock [expr {[$path target_clk] eq "NULL" ? "unclocked" : [get_name [$path target_clk]]}]
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
          dict set worst $clock $slack
        }
      }
      dict for {clock slack} $worst {
        puts $handle "$check $corner $clock [format %.3f $slack]"
        puts "$stage: $check slack $corner $clock [format %.3f $slack] ns"
      }
    }
  }
  foreach corner {ss ff} {
    foreach clock {clk vclk} {
      sta::redirect_string_begin
      report_clock_latency -clocks $clock -scenes $corner -digits 3
      set latency [sta::redirect_string_end]
      if {[regexp {(\S+)\s+(\S+)\s+latency\s*\n\s*(\S+)\s+skew} $latency -> low high skew]} {
        puts $handle "latency $corner $clock $low $high skew $skew"
        puts "$stage: $clock at $corner, insertion delay $low to $high ns, skew $skew ns"
      }
      puts $handle $latency
    }
  }
  close $handle
  report_tns -digits 3 >> $report
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
