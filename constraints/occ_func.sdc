# Functional mode

if {![info exists occ_kit_sdc]} {
  set occ_kit_sdc constraints/occ_sky130.sdc
}
source $occ_kit_sdc

# Core clock
create_clock -name clk -period 13.333 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Vector clock
create_clock -name vclk -period 14.993 [get_ports vclk]
set_clock_uncertainty -setup 0.4 [get_clocks vclk]
set_clock_uncertainty -hold 0.05 [get_clocks vclk]

# Test controls
# Hold scan_mode low, so that every reset comes through its synchronizer.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low, so that the clock gates follow their enables and the flops take functional data.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# Input stream
set core_arrival [at_mean_arrival clk]
set_input_delay {*}$core_arrival -max 6.8 [get_ports {in_valid in_cfg in_data[*]}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {in_valid in_cfg in_data[*]}]
set_output_delay {*}$core_arrival -max 6.0 [get_ports in_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports in_ready]

# Label output
set vector_arrival [at_mean_arrival vclk]
set_input_delay {*}$vector_arrival -max 6.0 [get_ports lbl_ready]
set_input_delay {*}$vector_arrival -min 0.0 [get_ports lbl_ready]
set_output_delay {*}$vector_arrival -max 5.3 [get_ports {lbl_valid lbl_data[*]}]
set_output_delay {*}$vector_arrival -min 0.0 [get_ports {lbl_valid lbl_data[*]}]

# Scan ports
# Bound the scan ports to one core period, since the tester drives them and they have no board budget; the minimum delay keeps hold checked.
# The IHP reference netlist has no chains, so its wrapper sets occ_scan_chains to 0 and these ports stay unconnected.
if {![info exists occ_scan_chains] || $occ_scan_chains} {
  set_max_delay 13.333 -from [get_ports scan_in*]
  set_min_delay 0.0 -from [get_ports scan_in*]
  set_max_delay 13.333 -to [get_ports scan_out*]
  set_min_delay 0.0 -to [get_ports scan_out*]
}

# Asynchronous resets
# Bound the reset pins to the synchronizers' first stages and skip hold, because release is taken up by two flops on each clock.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n vrst_n}]
set_false_path -hold -from [get_ports {rst_n vrst_n}]

# Label FIFO crossing
# Bound each Gray pointer bit to the shorter period and skip hold, because each pointer is sampled by a synchronizer, of three stages for the write pointer and two for the read pointer.
set write_pointer_sync [get_pins u_label_fifo.u_write_sync.first_stage*/D]
set read_pointer_sync [get_pins u_label_fifo.u_read_sync.first_stage*/D]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks clk] -to $write_pointer_sync
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks vclk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks vclk] -to $read_pointer_sync
# Bound the FIFO words to the output register and skip hold, because a word is read at least three vector-clock cycles after it is written.
set fifo_words [get_cells u_label_fifo.storage*]
set_max_delay 13.333 -ignore_clock_latency -from $fifo_words -to [get_clocks vclk]
set_false_path -hold -from $fifo_words -to [get_clocks vclk]
