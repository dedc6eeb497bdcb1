# Electrical repair

source flow/setup.tcl
read_views
read_db $out_dir/4_3_stitch.odb
read_sdc constraints/occ_func.sdc
set_estimate_rc
set_dont_use $dont_use_cells

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length 800

write_db $out_dir/4_4_resize.odb
