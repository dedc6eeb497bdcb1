#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist

set -u
cd "$(dirname "$0")/.."

database=${1:-build/occ/4_5_place.odb}
chains_report=${2:-$(dirname "$database")/4_3_chains.rpt}
work=build/scan_shift
mkdir -p "$work"
cell_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
  echo "scan_shift: FAIL, $1"
  exit 1
}

# Read the chain lengths from the stitching report
[ -f "$chains_report" ] || fail "no chain report at $chains_report"
lengths=$(sed -n 's/^chain \([0-7]\): \([0-9]*\) flops.*/+chain\1=\2/p' "$chains_report")
[ "$(echo "$lengths" | grep -c .)" -eq 8 ] || fail "$chains_report does not list eight chains"
echo "scan_shift: chain lengths" $(echo "$lengths" | sed 's/+chain[0-7]=//')

# Write the netlist
[ -f "$database" ] || fail "no database at $database"
echo "scan_shift: writing the netlist of $database"
cat > "$work/write_netlist.tcl" <<EOF
read_db $database
write_verilog $work/occ.v
EOF
openroad -exit -no_init -threads 4 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || fail "OpenROAD could not write the netlist (see $work/write_netlist.log)"
echo "scan_shift: $(grep -c 'sky130_fd_sc_hd__sdf' "$work/occ.v") scan flops in the netlist"

# Copy the SRAM model for Icarus
scripts/sram_sim_model.sh "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v" || fail "can't copy the kit's SRAM model"

# Compile with the kit's functional cell models
# Every flop and latch gets a 1 ns clock-to-output delay (UNIT_DELAY), because
# gated and buffered clocks reach their flops a few delta cycles apart and
# with zero delay a link of the chain could take the new bit.
echo "scan_shift: compiling"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$work/occ_scan.vvp" -s occ_scan_tb \
  "$cell_dir/primitives.v" -l "$cell_dir/sky130_fd_sc_hd.v" \
  "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$work/occ.v" tb/occ_scan_tb.sv > "$work/compile.log" 2>&1
status=$?
echo "scan_shift: compile took $(( $(date +%s) - start )) s, exit $status"
if [ $status -ne 0 ]; then
  head -n 40 "$work/compile.log"
  fail "Icarus rejected the netlist (exit $status)"
fi

# Shift at 20 MHz
echo "scan_shift: simulating"
start=$(date +%s)
timeout 3600 vvp -n "$work/occ_scan.vvp" $lengths > "$work/sim.log" 2>&1
status=$?
grep -E '^scan_shift: ' "$work/sim.log"
echo "scan_shift: simulation took $(( $(date +%s) - start )) s, exit $status"
[ $status -eq 0 ] || fail "vvp stopped with exit $status (see $work/sim.log)"
grep -E '^scan_shift: (PASS|FAIL)' "$work/sim.log" | tail -n 1 | grep -q '^scan_shift: PASS' || fail "see $work/sim.log"
echo "scan_shift: PASS"
