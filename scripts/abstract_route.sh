#!/usr/bin/env bash
# Trial top level routed to the block's abstract

set -uo pipefail
cd "$(dirname "$0")/.."

out_dir=${OUT_DIR:-build/occ}
database=${1:-$out_dir/6_final.odb}
views_dir=${2:-$out_dir/views}
work=build/abstract_route
log=$work/abstract_route.log
start=$SECONDS

fail() {
  echo "abstract_route: FAIL, $1"
  exit 1
}

# Check the inputs
[ -s "$database" ] || fail "no database at $database"
[ -s "$views_dir/occ.lef" ] || fail "no occ.lef in $views_dir"
[ -s signoff/occ_supply.toml ] || fail "no feed points in signoff/occ_supply.toml"
rm -rf "$work"
mkdir -p "$work"
echo "abstract_route: routing a top level around $views_dir/occ.lef, log in $log"

# Build, route and check the top
VIEWS_DIR=$views_dir WORK_DIR=$work BLOCK_ODB=$database SUPPLY_TOML=signoff/occ_supply.toml \
  openroad -exit -no_init -threads 2 scripts/abstract_route.tcl > "$log" 2>&1
status=$?
grep -E '^abstract_route: |^\[ERROR|^Error|PSM-0040|DRT-0199|^\[WARNING DRT-[0-9]+\] .*u_occ/' "$log"
echo "abstract_route: session took $((SECONDS - start)) s"

# Read the router's word on the block's pins
# A warning that names a block pin means the router reached it only in a way
# that a denser top level may not allow, such as off its track.
problems=()
access=$(grep -E '^#macro' "$log" | tr -s ' ' | sed 's/^#//' | paste -sd ',' | sed 's/,/, /g')
[ -n "$access" ] || problems+=("no pin access summary in the log")
echo "abstract_route: access points on the block, $access"
grep -Eq '^#macroNoAp *= *0$' "$log" || problems+=("block pins without an access point")
pin_warnings=$(grep -Ec '^\[(WARNING|ERROR) DRT-[0-9]+\] .*u_occ/' "$log")
[ "$pin_warnings" -eq 0 ] || problems+=("the router warned $pin_warnings times on the block's pins")

# Take the session's verdict
if grep -q '^abstract_route: checks passed' "$log"; then
  [ $status -eq 0 ] || problems+=("the session passed its checks but ended with status $status")
elif grep -q '^abstract_route: check failed, ' "$log"; then
  while read -r line; do
    problems+=("$line")
  done < <(sed -n 's/^abstract_route: check failed, //p' "$log")
else
  problems+=("the session ended with status $status before its verdict")
fi

if [ ${#problems[@]} -gt 0 ]; then
  fail "$(IFS=';'; echo "${problems[*]}" | sed 's/;/; /g')"
fi
echo "abstract_route: PASS, $(grep -Eo 'checks passed, .*' "$log" | sed 's/^checks passed, //')"
