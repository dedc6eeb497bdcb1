# Clock latency behind a timing view

source flow/setup.tcl
set_thread_count 2
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)

# Load this corner alone, as the view session did
set cell_libs {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib tt sky130_fd_sc_hd__tt_025C_1v80.lib}
read_liberty $kit_dir/sky130_fd_sc_hd/lib/[dict get $cell_libs $corner]
read_liberty $sram_lib
read_db $::env(CHECK_ODB)
puts "views_arcs: $corner, read [file tail $::env(CHECK_ODB)] with [file tail [dict get $cell_libs $corner]]"

# Copy the kit constraints without the board drive
set handle [open constraints/occ_sky130.sdc]
set kit_constraints [read $handle]
close $handle
set view_constraints [regsub -all -line {^[ \t]*set_driving_cell\M.*$} $kit_constraints ""]
if {[string match *set_driving_cell* $view_constraints]} {
  puts "views_arcs: FAIL, set_driving_cell left in the copy of constraints/occ_sky130.sdc"
  exit 1
}
set kit_copy $work/occ_sky130_$corner.sdc
set handle [open $kit_copy w]
puts $handle $view_constraints
close $handle

# Read the functional mode on that copy
set ::clock_tree_built 1
set occ_kit_sdc $kit_copy
read_sdc constraints/occ_func.sdc
file delete $kit_copy

# Read the view's parasitics
read_spef $::env(CHECK_SPEF)
puts "views_arcs: $corner, read [file tail $::env(CHECK_SPEF)]"

# Remove the derates
# write_timing_model sets the derates aside while it writes the view, so the
# latency is reported without them to compare like with like.
unset_timing_derate

# Report both clocks
set_cmd_units -time ns
report_units
puts "views_arcs: report begins"
report_clock_latency -clocks {clk vclk} -include_internal_latency -digits 6
puts "views_arcs: report ends"
