#!/usr/bin/env bash
# AES round unit test

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
work_dir=$repo/build/units/round/unit_test
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

cd "$repo"
mkdir -p "$work_dir"

# List the sources
# The clock gate wrapper instantiates the kit's ICG cell, so the kit's cell
# models are read for it.
sources=(
  rtl/ime_aes_tower_inverse.sv
  rtl/ime_aes_sbox.sv
  rtl/ime_aes_inv_sbox.sv
  rtl/ime_aes_mix_columns.sv
  rtl/ime_aes_inv_mix_columns.sv
  rtl/ime_aes_enc_unit.sv
  rtl/ime_aes_dec_unit.sv
  rtl/ime_clock_gate.sv
  "$cell_models"
  tests/unit/ime_aes_unit_tb.sv
)
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "run_aes_unit: missing $source"
    exit 1
  fi
done
printf '%s\n' "${sources[@]}" > "$work_dir/files.f"

# Run one simulator and read its summary
status=0
for mode in simulator verilator; do
  echo "run_aes_unit: $mode, seed $seed"
  log=$work_dir/$mode.log
  tools/unit_sim.sh "$mode" "$work_dir/files.f" ime_aes_unit_tb "$seed" "$work_dir/$mode" 2>&1 \
    | tee "$log" | awk '/^phase/ { print; fflush() } /^FAIL/ && shown++ < 20 { print; fflush() }'
  exit_code=${PIPESTATUS[0]}
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ "$exit_code" -ne 0 ] || [ -z "$summary" ] || ! [[ "$summary" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
    echo "run_aes_unit: $mode FAILED (exit $exit_code, summary '${summary:-none}', log $log)"
    status=1
  else
    echo "run_aes_unit: $mode passed ($summary)"
  fi
done

if [ "$status" -eq 0 ]; then
  echo "run_aes_unit: PASS"
else
  echo "run_aes_unit: FAIL"
fi
exit "$status"
