# Reference synthesis, IHP SG13G2

yosys -import

set out_dir [expr {[info exists ::env(IHP_OUT_DIR)] ? $::env(IHP_OUT_DIR) : "build/occ_ihp"}]
set period_ps 13333

# Read the kit views as black boxes
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib -ignore_miss_func $cell_lib
read_liberty -lib $sram_lib

# Read the RTL named by the design file
set rtl_files [exec python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv\[1\]))\['files'\]))" designs/occ_ihp.json]
puts "ihp_synth: reading [llength $rtl_files] RTL files"
read_slang --keep-hierarchy --top occ {*}$rtl_files
hierarchy -check -top occ

# Keep every unit as its own module until mapping, for the per-module count
foreach module {occ_decoder occ_config occ_data_cost occ_trans_cost occ_acs occ_row_ctrl occ_traceback occ_label_fifo occ_label_out occ_sram_512x32} {
  setattr -mod -set keep_hierarchy 1 $module*
}

# Map adders to log-depth carry chains
synth -top occ -flatten -run :fine
synth -top occ -run fine:check -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Map flops and logic for the slow corner
puts "ihp_synth: mapping at slow_1p08V_125C, $period_ps ps"
set dont_use {-dont_use *sdf* -dont_use *lgcp* -dont_use *slgcp* -dont_use *sighold* -dont_use *antenna*}
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_2"
puts $handle "set_load 0.02"
close $handle
abc -D $period_ps -liberty $cell_lib -constr $constraints {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Count cells per module, then flatten
tee -q -o $out_dir/1_synth_modules.rpt stat -liberty $cell_lib -top occ
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -q -o $out_dir/1_synth_stat.rpt stat -liberty $cell_lib
check -assert -mapped -noinit

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
puts "ihp_synth: wrote $out_dir/1_synth.v"
