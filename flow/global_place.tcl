# Global placement

source flow/setup.tcl
read_views
read_db $out_dir/4_1_scan.odb
read_sdc constraints/occ_func.sdc
set_estimate_rc
set_dont_use $dont_use_cells

# Place at the density that the channels and middle band can route
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

write_db $out_dir/4_2_gpl.odb
