#!/usr/bin/env bash
# ============================================================================
# kit_models.sh  Kit simulation models for netlist checks
# ============================================================================

set -u

out=${1:?usage: kit_models.sh OUTPUT_FOLDER}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for path in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -f "$path" ]; then
    echo "kit_models.sh: $path not found" >&2
    exit 2
  fi
done
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Standard cells, with a flop delay
# ----------------------------------------------------------------------------
# The kit's models have no delays, so behind a clock tree or a clock gate a
# flop can take its neighbour's new Q in the same time step and a shifted
# bit is lost. The run-time copy gives every flop primitive 0.1 ns from the
# clock to Q and is otherwise unchanged.
flop_pattern='^\([[:space:]]*\)\(ihp_dff[a-z0-9_]*\) ('
expected=$(grep -c "$flop_pattern" "$cells/sg13g2_stdcell.v")
sed "s/$flop_pattern/\1\2 #0.1 (/" "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
changed=$(grep -c '^[[:space:]]*ihp_dff[a-z0-9_]* #0.1 (' "$out/sg13g2_stdcell.v")
if [ "$expected" -eq 0 ] || [ "$changed" -ne "$expected" ]; then
  echo "kit_models.sh: $changed of $expected flop primitives delayed" >&2
  exit 2
fi

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
{
  echo "$out/sg13g2_stdcell.v"
  echo "$cells/sg13g2_udp.v"
  for size in 512x32 512x64 64x64 256x48; do
    echo "$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
  done
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
} > "$out/kit.f"
for path in $(cat "$out/kit.f"); do
  if [ ! -f "$path" ]; then
    echo "kit_models.sh: $path not found" >&2
    exit 2
  fi
done
