# Scan shift mode

if {![info exists occ_kit_sdc]} {
  set occ_kit_sdc constraints/occ_sky130.sdc
}
source $occ_kit_sdc

# Shift clocks
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name vclk -period 50.0 [get_ports vclk]
set_clock_uncertainty -setup 0.4 [get_clocks vclk]
set_clock_uncertainty -hold 0.05 [get_clocks vclk]

# Test controls
# Hold scan_mode high, so that every reset comes straight from its pin and no pattern bit clears a chain.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high, so that every clock gate is open and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Scan ports
# Bound the scan ports to one shift period, since the tester drives them and they have no board budget; the minimum delay keeps hold checked.
# The IHP reference netlist has no chains, so its wrapper sets occ_scan_chains to 0 and these ports stay unconnected.
if {![info exists occ_scan_chains] || $occ_scan_chains} {
  set_max_delay 50.0 -from [get_ports scan_in*]
  set_min_delay 0.0 -from [get_ports scan_in*]
  set_max_delay 50.0 -to [get_ports scan_out*]
  set_min_delay 0.0 -to [get_ports scan_out*]
}

# Functional ports
# Bound the functional ports to one shift period and skip hold, because they are held still while the chains shift and have no budget in this mode.
set functional_inputs [get_ports {in_valid in_cfg in_data[*] lbl_ready}]
set functional_outputs [get_ports {in_ready lbl_valid lbl_data[*]}]
set_max_delay 50.0 -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 50.0 -to $functional_outputs
set_false_path -hold -to $functional_outputs

# Asynchronous resets
# Bound the reset pins, which reach every flop directly in this mode, and skip hold, because they are held inactive while the chains shift.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n vrst_n}]
set_false_path -hold -from [get_ports {rst_n vrst_n}]

# Label FIFO crossing
# Bound each Gray pointer bit to a shift period and skip hold, because each pointer is sampled by a synchronizer, of three stages for the write pointer and two for the read pointer.
set write_pointer_sync [get_pins u_label_fifo.u_write_sync.first_stage*/D]
set read_pointer_sync [get_pins u_label_fifo.u_read_sync.first_stage*/D]
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks clk] -to $write_pointer_sync
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks vclk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks vclk] -to $read_pointer_sync
