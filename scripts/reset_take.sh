#!/usr/bin/env bash
# Held label taken across a core reset alone

set -u
cd "$(dirname "$0")/.."

# The RTL comes from designs/occ.json under the source root (default: this checkout)
source_root=${1:-.}
work=${RESET_TAKE_DIR:-build/reset_take}
mkdir -p "$work"
start=$(date +%s)

fail() {
  echo "reset_take: FAIL, $1"
  exit 1
}

# Find the tools and the kit
for tool in iverilog vvp python3 awk timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
[ -f "$cell_dir/sky130_fd_sc_hd.v" ] || fail "no cell models under $cell_dir"

# Collect the RTL
rtl=$(python3 -c "import json, sys; print(' '.join('$source_root/' + f for f in json.load(open(sys.argv[1]))['files']))" \
  "$source_root/designs/occ.json") || fail "can't read $source_root/designs/occ.json"
echo "reset_take: $(echo $rtl | wc -w) RTL files from $source_root/designs/occ.json"

# Copy the SRAM model for Icarus
scripts/sram_sim_model.sh "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v" || fail "can't copy the kit's SRAM model"

# Compile with the kit's functional cell models
echo "reset_take: compiling with $(iverilog -V 2>&1 | head -n 1)"
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY= \
  -o "$work/occ_reset_take.vvp" -s occ_reset_take_tb \
  "$cell_dir/primitives.v" -l "$cell_dir/sky130_fd_sc_hd.v" \
  "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v" $rtl tb/occ_reset_take_tb.sv > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v 'sorry: constant selects in always_\* processes' "$work/compile.log" | head -n 40
  fail "Icarus rejected the sources (exit $status, see $work/compile.log)"
fi

# List the cases
# The sweep runs to the sixth vclk edge after rst_n rises, so its length
# follows from the phase. Each edge runs at two of the three phases, in
# rotation, which keeps the run near a minute.
vclk_period_ns=14.993
reset_ns=60.0
phases=(1.0 7.5 14.0)
lasts=()
for phase in "${phases[@]}"; do
  lasts+=($(awk -v t=$vclk_period_ns -v p="$phase" -v r=$reset_ns 'BEGIN { n = 0; while ((n + 1) * t - p < r) n++; print n + 6 }'))
done
last_edge=$(printf '%s\n' "${lasts[@]}" | sort -n | tail -n 1)
cases=()
for edge in $(seq 1 "$last_edge"); do
  for i in "${!phases[@]}"; do
    if [ $(( (edge + i) % 3 )) -ne 0 ] && [ "$edge" -le "${lasts[$i]}" ]; then
      cases+=("${phases[$i]}/$edge")
    fi
  done
done

# Share the cases out over the cores
# A case costs one row of traffic and a fresh start costs another, so each
# simulation runs a few cases in turn.
cores=$(nproc)
per_run=$(( (${#cases[@]} + cores - 1) / cores ))
runs=()
for (( first = 0; first < ${#cases[@]}; first += per_run )); do
  list="${cases[*]:$first:$per_run}"
  runs+=("${list// /,}")
done
echo "reset_take: ${#cases[@]} cases, e1 to e$last_edge, rst_n falls ${phases[0]}, ${phases[1]} or ${phases[2]} ns after a vclk edge," \
  "${#runs[@]} simulations"

# Run the simulations side by side and show each verdict as it comes
rm -f "$work"/sim_*.log
limit_s=$(( 120 + 60 * per_run ))
run_sim() {
  local log="$work/sim_$2.log"
  local status
  echo "+cases=$1" > "$log"
  timeout $limit_s vvp -n "$work/occ_reset_take.vvp" +cases="$1" 2>&1 | tee -a "$log" \
    | grep --line-buffered -E '^reset_take: .*: (PASS|FAIL)'
  status=${PIPESTATUS[0]}
  if [ "$status" -eq 124 ]; then
    echo "reset_take: cases $1: timed out after $limit_s s" | tee -a "$log"
  elif [ "$status" -ne 0 ]; then
    echo "reset_take: cases $1: vvp stopped with exit $status" | tee -a "$log"
  fi
}

pids=()
for i in "${!runs[@]}"; do
  run_sim "${runs[$i]}" "$((i + 1))" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# Gather one verdict for every case
passed=0
first_reason=""
for case in "${cases[@]}"; do
  phase=${case%/*}
  edge=${case#*/}
  name="fall $phase ns after a vclk edge, take at e$edge"
  verdict=$(cat "$work"/sim_*.log | grep -F "reset_take: $name: " | grep -E ': (PASS|FAIL)' | tail -n 1)
  if [[ $verdict == *": PASS, "* ]]; then
    passed=$((passed + 1))
  elif [ -z "$first_reason" ]; then
    if [ -n "$verdict" ]; then
      first_reason="$name: ${verdict#*: FAIL, }"
    else
      first_reason="$name did not run to a verdict (see $work/sim_*.log)"
    fi
  fi
done
echo "reset_take: $passed of ${#cases[@]} cases passed in $(( $(date +%s) - start )) s"
[ $passed -eq ${#cases[@]} ] || fail "$first_reason, $(( ${#cases[@]} - passed )) of ${#cases[@]} cases failed"
echo "reset_take: PASS"
