#!/usr/bin/env bash
# Four-state check of the outputs after reset

set -u
cd "$(dirname "$0")/.."

# The RTL comes from designs/occ.json under the source root (default: this checkout)
source_root=${1:-.}
work=build/xcheck
mkdir -p "$work"
cell_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
  echo "xcheck: FAIL, $1"
  exit 1
}

# Collect the RTL
rtl=$(python3 -c "import json, sys; print(' '.join('$source_root/' + f for f in json.load(open(sys.argv[1]))['files']))" \
  "$source_root/designs/occ.json") || fail "can't read $source_root/designs/occ.json"
echo "xcheck: $(echo $rtl | wc -w) RTL files from $source_root/designs/occ.json"

# Copy the SRAM model for Icarus
scripts/sram_sim_model.sh "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v" || fail "can't copy the kit's SRAM model"

# Compile with the kit's functional cell models
echo "xcheck: compiling with $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY= \
  -o "$work/occ_xcheck.vvp" -s occ_xcheck_tb \
  "$cell_dir/primitives.v" -l "$cell_dir/sky130_fd_sc_hd.v" \
  "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v" $rtl tb/occ_xcheck_tb.sv > "$work/compile.log" 2>&1
status=$?
sensitivity_notes=$(grep -c 'sorry: constant selects in always_\* processes' "$work/compile.log")
echo "xcheck: $sensitivity_notes notes on always_comb sensitivity (harmless, see $work/compile.log)"
if [ $status -ne 0 ]; then
  grep -v 'sorry: constant selects in always_\* processes' "$work/compile.log" | head -n 40
  fail "Icarus rejected the sources (exit $status)"
fi

# Simulate
echo "xcheck: simulating"
start=$(date +%s)
timeout 1200 vvp -n "$work/occ_xcheck.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E '^xcheck: ' "$work/sim.log"
echo "xcheck: simulation took $(( $(date +%s) - start )) s, exit $status"
[ $status -eq 0 ] || fail "vvp stopped with exit $status (see $work/sim.log)"
grep -E '^xcheck: (PASS|FAIL)' "$work/sim.log" | tail -n 1 | grep -q '^xcheck: PASS' || fail "see $work/sim.log"
echo "xcheck: PASS"
