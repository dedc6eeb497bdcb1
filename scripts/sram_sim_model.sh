#!/usr/bin/env bash
# SRAM model for Icarus

# The kit's model has no timescale and uses its memory array before declaring
# it, which Icarus rejects. This writes a run-time copy with both added and
# with the per-access messages turned off.
set -eu
output=$1
model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
mkdir -p "$(dirname "$output")"

# Write the copy
{
  echo '// Run-time copy of the kit SRAM model, made by scripts/sram_sim_model.sh'
  echo '`timescale 1ns/1ps'
  sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e 's/^\( *parameter VERBOSE = \)1/\10/' \
      -e '/parameter T_HOLD/a\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' "$model"
} > "$output"

# Check that both edits took
grep -q '^  reg \[DATA_WIDTH-1:0\] mem' "$output"
grep -q 'parameter VERBOSE = 0' "$output"
