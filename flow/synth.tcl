# Synthesis, sky130hd

yosys -import

set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "designs/occ.json"}]
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/occ"}]
set period_ps 13333

# Read the kit views as black boxes
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty -lib -ignore_miss_func $cell_lib
read_liberty -lib $sram_lib

# Read the RTL named by the design file
set rtl_files [exec python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv\[1\]))\['files'\]))" $design_json]
puts "synth: reading [llength $rtl_files] RTL files from $design_json"
read_slang --keep-hierarchy --top occ {*}$rtl_files
hierarchy -check -top occ

# Keep every unit as its own module until mapping, for the per-module count
foreach module {occ_decoder occ_config occ_data_cost occ_trans_cost occ_acs occ_row_ctrl occ_traceback occ_label_fifo occ_label_out occ_sram_512x32} {
  setattr -mod -set keep_hierarchy 1 $module*
}

# Map adders to log-depth carry chains, since ripple carries miss the ACS loop
synth -top occ -flatten -run :fine
synth -top occ -run fine:check -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Map flops and logic for the slow corner
# Logic is mapped once, by a delay script, since the stock area pass inside
# synth left ripple-carry chains in the multipliers.
puts "synth: mapping at ss_100C_1v60, $period_ps ps"
set dont_use {-dont_use *probe* -dont_use *lpflow* -dont_use *sdf* -dont_use *sedf* -dont_use *dlclkp* -dont_use *sdlclkp* -dont_use *_0 -dont_use *edf*}
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $handle "set_load 0.02"
close $handle
abc -D $period_ps -script flow/abc_delay.script -liberty $cell_lib -constr $constraints {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO

# Count cells per module, then flatten
tee -q -o $out_dir/1_synth_modules.rpt stat -liberty $cell_lib -top occ
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -q -o $out_dir/1_synth_stat.rpt stat -liberty $cell_lib
check -assert -mapped -noinit

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
puts "synth: wrote $out_dir/1_synth.v"
