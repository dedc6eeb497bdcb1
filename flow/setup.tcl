# Flow settings, sky130hd

set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/occ"}]
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref

# Views
set tech_lef $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
# The cell abstract is the run-time copy that flow/kit_views.py writes, whose
# diodes have no gate area
set cell_lef $out_dir/cells/sky130_fd_sc_hd.lef
set cell_lef_extra $kit_dir/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef
set cell_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lef $out_dir/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
set sram_lib $out_dir/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Timing views, read by every stage after the floorplan
proc read_views {} {
  global cell_lib sram_lib
  read_liberty $cell_lib
  read_liberty $sram_lib
}

# Worst setup slack of each capturing clock, as a list of clock and slack
proc worst_slack_by_clock {} {
  set worst {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set clock [expr {[$path target_clk] eq "NULL" ? "max_delay" : [get_name [$path target_clk]]}]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
  }
  return $worst
}

# Cells the flow may not add
set dont_use_cells {*probe* *lpflow* *_0 *dlygate* *clkdlybuf*}

# Routing stops at met4; met5 belongs to the top level
set max_routing_layer met4

set_thread_count 8

# Wire estimates before extraction
# Per-micron values for the max corner, about 11% above the kit's nominal
# extraction rules, so that placed timing leans toward the slow corner.
proc set_estimate_rc {} {
  set_layer_rc -layer li1 -resistance 7.97e-02 -capacitance 1.66e-04
  set_layer_rc -layer met1 -resistance 9.91e-04 -capacitance 1.91e-04
  set_layer_rc -layer met2 -resistance 9.91e-04 -capacitance 1.51e-04
  set_layer_rc -layer met3 -resistance 1.74e-04 -capacitance 2.39e-04
  set_layer_rc -layer met4 -resistance 1.74e-04 -capacitance 1.64e-04
  set_layer_rc -via mcon -resistance 1.03e-02
  set_layer_rc -via via -resistance 5.00e-03
  set_layer_rc -via via2 -resistance 3.74e-03
  set_layer_rc -via via3 -resistance 4.18e-04
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
}
