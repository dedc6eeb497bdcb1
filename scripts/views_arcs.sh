#!/usr/bin/env bash
# Clock-tree arcs of the timing views

set -uo pipefail
cd "$(dirname "$0")/.."

out_dir=${OUT_DIR:-build/occ}
database=${1:-$out_dir/6_final.odb}
views_dir=${2:-${VIEWS_DIR:-$out_dir/views}}
work=build/views_arcs
mkdir -p "$work"

fail() {
  echo "views_arcs: FAIL, $1"
  exit 1
}

# Check the inputs
[ -s "$database" ] || fail "no database at $database"
sram_lib=$out_dir/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
[ -s "$sram_lib" ] || fail "no SRAM timing view at $sram_lib"
for corner in ss tt ff; do
  for view in occ_$corner.lib occ_$corner.spef; do
    [ -s "$views_dir/$view" ] || fail "no $view in $views_dir"
  done
done

# Report the clock latency, one session a corner
for corner in ss tt ff; do
  log=$work/$corner.log
  rm -f "$log"
  begin=$SECONDS
  OUT_DIR=$out_dir CHECK_CORNER=$corner CHECK_WORK=$work CHECK_ODB=$database CHECK_SPEF=$views_dir/occ_$corner.spef \
    openroad -exit -no_init -threads 2 scripts/views_arcs.tcl > "$log" 2>&1
  status=$?
  grep -E '^views_arcs: ' "$log" | grep -v -E 'report (begins|ends)$'
  [ $status -eq 0 ] || fail "the $corner session ended with $status, see $log"
  echo "views_arcs: $corner session took $((SECONDS - begin)) s"
done

# Compare the arcs with the reports
python3 scripts/views_arcs.py --views "$views_dir" --reports "$work"
