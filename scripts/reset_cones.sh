#!/usr/bin/env bash
# Reset cones between the core and vector resets

set -u
cd "$(dirname "$0")/.."

# The RTL comes from designs/occ.json under the source root (default: this checkout)
source_root=${1:-.}
work=${RESET_CONES_DIR:-build/reset_cones}
mkdir -p "$work"
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
start=$SECONDS

fail() {
  echo "reset_cones: FAIL, $1"
  exit 1
}

# Collect the RTL and the functional constraints
design=$source_root/designs/occ.json
rtl=$(python3 -c "import json, sys; print(' '.join('$source_root/' + f for f in json.load(open(sys.argv[1]))['files']))" \
  "$design") || fail "can't read $design"
sdc=$(python3 -c "import json, sys; print(' '.join('$source_root/' + f for f in json.load(open(sys.argv[1]))['flow']['sdc']))" \
  "$design") || fail "can't read the constraint list of $design"
echo "reset_cones: $(echo $rtl | wc -w) RTL files from $design"

# Flatten to single-bit gates and flops
# Memories become flops so that their write ports are sorted with the rest.
# opt_dff is left out, because it would fold a functional clear into a sync
# reset pin, and the sync resets are found by evaluation instead.
cat > "$work/flatten.ys" <<YS
read_liberty -lib -ignore_miss_func $cell_lib
read_liberty -lib $sram_lib
read_slang --keep-hierarchy --top occ $rtl
hierarchy -check -top occ
tee -q -o $work/ports.txt select -list */x:*
proc
flatten
chformal -remove
delete t:\$print
opt_clean
memory -nomap
memory_map
opt_clean
techmap
opt_clean
write_json $work/occ_gates.json
YS
rm -f "$work/occ_gates.json" "$work/ports.txt"
yosys -q -l "$work/flatten.log" "$work/flatten.ys" > /dev/null 2>&1 || fail "Yosys could not flatten the RTL (see $work/flatten.log)"
echo "reset_cones: flattened in $((SECONDS - start)) s"

# Classify the flops and trace their cones
python3 scripts/reset_cones.py "$work/occ_gates.json" "$design" "$work/ports.txt" $(for file in $sdc; do echo "--sdc $file"; done)
status=$?
echo "reset_cones: done in $((SECONDS - start)) s"
exit $status
