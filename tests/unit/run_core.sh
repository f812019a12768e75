#!/usr/bin/env bash
# Core datapath unit test
#
# Usage: tests/unit/run_core.sh [SEED] [simulator|verilator]...
# Runs the core testbench through ruhr_ime in both simulators by default.
# ROUND_UNITS in the environment (1 to 3, default 2) sets the slice size.

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
shift || true
modes=("$@")
if [ "${#modes[@]}" -eq 0 ]; then
  modes=(simulator verilator)
fi
units=${ROUND_UNITS:-2}
work_dir=$repo/build/units/core/unit_test_$units
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cell_models=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_key_ram=$platform/verilog/fakeram_256x128.v

cd "$repo"
mkdir -p "$work_dir"

# Correct the kit's key memory model
# The kit's model ORs a write into the old word, so the wipe and a reload
# would leave old bits behind. The copy replaces the word, as the macro does.
key_ram_model=$work_dir/fakeram_256x128.v
if [ ! -f "$kit_key_ram" ]; then
  echo "run_core: missing $kit_key_ram"
  echo "0 passed, 1 failed"
  exit 1
fi
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit_key_ram" > "$key_ram_model"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$key_ram_model"; then
  echo "run_core: could not correct the write in $kit_key_ram"
  echo "0 passed, 1 failed"
  exit 1
fi

# List the sources
sources=("$cell_models" "$key_ram_model" rtl/macros/*.sv rtl/*.sv tests/unit/ime_core_tb.sv)
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "run_core: missing $source"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
{
  echo "-DCORE_ROUND_UNITS=$units"
  printf '%s\n' "${sources[@]}"
} > "$work_dir/files.f"

# Run each simulator and read its summary
status=0
for mode in "${modes[@]}"; do
  echo "run_core: $mode, seed $seed, ROUND_UNITS $units"
  log=$work_dir/$mode.log
  timeout 1800 tools/unit_sim.sh "$mode" "$work_dir/files.f" ime_core_tb "$seed" "$work_dir/$mode" > "$log" 2>&1
  exit_code=$?
  grep -E '^(phase|FAIL)' "$log" | head -n 60
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ "$exit_code" -ne 0 ] || [ -z "$summary" ] || ! [[ "$summary" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
    echo "run_core: $mode FAILED (exit $exit_code, summary '${summary:-none}', log $log)"
    status=1
  else
    echo "run_core: $mode passed ($summary)"
  fi
done

if [ "$status" -eq 0 ]; then
  echo "run_core: PASS"
else
  echo "run_core: FAIL"
fi
exit "$status"
