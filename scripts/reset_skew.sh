#!/usr/bin/env bash
# Core reset alone against the label output, with a delay on every reset pin

set -u
cd "$(dirname "$0")/.."

# The RTL comes from designs/occ.json under the source root (default: this checkout)
source_root=${1:-.}
work=${RESET_SKEW_DIR:-build/reset_skew}
seeds=${RESET_SKEW_SEEDS:-1 2 3}
mkdir -p "$work"
cell_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

fail() {
  echo "reset_skew: FAIL, $1"
  exit 1
}

# Flatten the RTL and split every register into single flops
rtl=$(python3 -c "import json, sys; print(' '.join('$source_root/' + f for f in json.load(open(sys.argv[1]))['files']))" \
  "$source_root/designs/occ.json") || fail "can't read $source_root/designs/occ.json"
echo "reset_skew: $(echo $rtl | wc -w) RTL files from $source_root/designs/occ.json"
cat > "$work/flatten.ys" <<YS
read_liberty -lib -ignore_miss_func $cell_lib
read_liberty -lib $sram_lib
read_slang --top occ $rtl
hierarchy -check -top occ
proc
flatten
opt_clean
memory -nomap
memory_map
opt_clean
simplemap t:\$*dff*
opt_clean
write_verilog -noattr $work/occ_flat.v
YS
yosys -q -l "$work/flatten.log" "$work/flatten.ys" > /dev/null 2>&1 || fail "Yosys could not flatten the RTL (see $work/flatten.log)"

# Copy the SRAM model for Icarus
scripts/sram_sim_model.sh "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v" || fail "can't copy the kit's SRAM model"

# One netlist and one simulation for each seed of the delays, side by side
pids=()
for seed in $seeds; do
  (
    python3 scripts/reset_skew.py "$work/occ_flat.v" "$work/occ_skew_$seed.v" --seed "$seed" > "$work/skew_$seed.log" 2>&1 \
      || { echo "reset_skew: seed $seed: FAIL, can't write the netlist"; exit 1; }
    iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o "$work/occ_skew_$seed.vvp" -s occ_reset_skew_tb \
      "$cell_dir/primitives.v" -l "$cell_dir/sky130_fd_sc_hd.v" "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
      "$work/occ_skew_$seed.v" tb/occ_reset_skew_tb.sv > "$work/compile_$seed.log" 2>&1 \
      || { echo "reset_skew: seed $seed: FAIL, Icarus rejected the sources (see $work/compile_$seed.log)"; exit 1; }
    timeout 1800 vvp -n "$work/occ_skew_$seed.vvp" > "$work/sim_$seed.log" 2>&1
    status=$?
    [ $status -eq 0 ] || { echo "reset_skew: seed $seed: FAIL, vvp stopped with exit $status (see $work/sim_$seed.log)"; exit 1; }
    grep -E '^reset_skew: ' "$work/sim_$seed.log" | sed "s/^reset_skew: /reset_skew: seed $seed: /"
    grep -E '^reset_skew: (PASS|FAIL)' "$work/sim_$seed.log" | tail -n 1 | grep -q '^reset_skew: PASS'
  ) &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
[ $status -eq 0 ] || fail "see $work/sim_*.log"
echo "reset_skew: PASS"
