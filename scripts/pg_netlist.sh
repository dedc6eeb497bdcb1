#!/usr/bin/env bash
# Power-aware netlist read back

set -uo pipefail
cd "$(dirname "$0")/.."

export OUT_DIR=${OUT_DIR:-build/occ}
database=${1:-$OUT_DIR/6_final.odb}
views_dir=${2:-$OUT_DIR/views}
sram_lef=$OUT_DIR/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
start=$SECONDS

fail() {
  echo "pg_netlist: FAIL, $1"
  exit 1
}

for file in "$views_dir/occ_pg.v" "$views_dir/occ.v" "$database" "$sram_lef"; do
  [ -s "$file" ] || fail "no $file"
done
for tool in openroad python3; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done

# Dump one netlist or database in an OpenROAD session of its own
session() {
  local name=$1 source=$2 supplies=$3
  PG_SOURCE=$source PG_DUMP=$work/$name.dump PG_CHECK_SUPPLIES=$supplies \
    openroad -exit -no_init -threads 1 scripts/pg_netlist.tcl > "$work/$name.log" 2>&1
}

# Check what a session printed
# Two warnings are expected: a LEF master has no Liberty cell, because no timing
# view is read, and the kit's LEF uses an obsolete statement. Any other warning
# may stand for a dropped pin.
verdict() {
  local name=$1 status=$2
  grep -E "^pg_netlist:" "$work/$name.log"
  if grep -E "^\[(ERROR|WARNING)" "$work/$name.log" | grep -v -e "^\[WARNING ORD-2011\]" -e "^\[WARNING ODB-0220\] WARNING (LEFPARS-2008)" > "$work/$name.unexpected"; then
    head -n 10 "$work/$name.unexpected"
    fail "the $name session printed $(wc -l < "$work/$name.unexpected") unexpected errors or warnings"
  fi
  if [ "$status" -ne 0 ] || ! grep -q "^pg_netlist: .*: DONE" "$work/$name.log"; then
    grep -q "^pg_netlist: .* FAIL," "$work/$name.log" || tail -n 5 "$work/$name.log"
    fail "the $name session ended with $status before its dump was complete"
  fi
}

# Link both netlists side by side, then dump the database
echo "pg_netlist: linking $views_dir/occ_pg.v and $views_dir/occ.v"
session occ_pg.v "$views_dir/occ_pg.v" 1 &
power_pid=$!
session occ.v "$views_dir/occ.v" 0 &
signal_pid=$!
wait $power_pid
power_status=$?
wait $signal_pid
signal_status=$?
verdict occ_pg.v $power_status
verdict occ.v $signal_status
echo "pg_netlist: reading $database"
session 6_final.odb "$database" 1
verdict 6_final.odb $?

# Compare the connections
python3 scripts/pg_netlist.py "$work/occ_pg.v.dump" "$work/occ.v.dump" "$work/6_final.odb.dump" \
  || fail "the comparison ended with $?"
echo "pg_netlist: PASS, occ_pg.v links with every supply pin on its own rail and matches occ.v and the database in $((SECONDS - start)) s"
