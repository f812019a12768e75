#!/usr/bin/env bash
# Core datapath unit test

set -uo pipefail

usage() {
  echo "usage: $0 [--units N] [SEED] [simulator|verilator]..." >&2
  echo "  sizes: --units N, else ROUND_UNITS from the environment, else 1 and 2" >&2
  echo "  simulators: both unless named, simulator (four-state) and verilator" >&2
  echo "  work folder: CORE_WORK_DIR, default build/units/core" >&2
  exit 2
}

repo=$(cd "$(dirname "$0")/../.." && pwd)

# Read the arguments
seed=1
seed_given=0
sizes=()
modes=()
while [ "$#" -gt 0 ]; do
  case "$1" in
    --units)
      [ "$#" -ge 2 ] || usage
      sizes+=("$2")
      shift 2
      ;;
    --units=*)
      sizes+=("${1#--units=}")
      shift
      ;;
    simulator | verilator)
      modes+=("$1")
      shift
      ;;
    *)
      if [[ "$1" =~ ^[0-9]+$ ]] && [ "$seed_given" -eq 0 ]; then
        seed=$1
        seed_given=1
        shift
      else
        usage
      fi
      ;;
  esac
done
if [ "${#sizes[@]}" -eq 0 ]; then
  if [ -n "${ROUND_UNITS:-}" ]; then
    sizes=("$ROUND_UNITS")
  else
    sizes=(1 2)
  fi
fi
for units in "${sizes[@]}"; do
  if ! [[ "$units" =~ ^[123]$ ]]; then
    echo "run_core: ROUND_UNITS must be 1, 2 or 3, not '$units'"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
if [ "${#modes[@]}" -eq 0 ]; then
  modes=(simulator verilator)
fi

work_root=${CORE_WORK_DIR:-$repo/build/units/core}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cell_models=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_key_ram=$platform/verilog/fakeram_256x128.v

cd "$repo"
mkdir -p "$work_root"

# Correct the kit's key memory model
# The kit's model ORs a write into the old word, so the wipe and a reload
# would leave old bits behind. The copy replaces the word, as the macro does.
key_ram_model=$work_root/fakeram_256x128.v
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

# Check the sources
sources=("$cell_models" "$key_ram_model" rtl/macros/*.sv rtl/*.sv tests/unit/ime_core_tb.sv)
for source in "${sources[@]}"; do
  if [ ! -f "$source" ]; then
    echo "run_core: missing $source"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Run every size in every simulator and read its summary
status=0
results=()
for units in "${sizes[@]}"; do
  work_dir=$work_root/unit_test_$units
  mkdir -p "$work_dir"
  {
    echo "-DCORE_ROUND_UNITS=$units"
    printf '%s\n' "${sources[@]}"
  } > "$work_dir/files.f"

  for mode in "${modes[@]}"; do
    echo "run_core: $mode, seed $seed, ROUND_UNITS $units"
    log=$work_dir/$mode.log
    start=$(date +%s)
    timeout 3600 tools/unit_sim.sh "$mode" "$work_dir/files.f" ime_core_tb "$seed" "$work_dir/$mode" > "$log" 2>&1
    exit_code=$?
    seconds=$(( $(date +%s) - start ))
    grep -E '^(phase|FAIL)' "$log" | head -n 60
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
    throughput=$(grep -E '^phase throughput:' "$log" | tail -n 1 | sed 's/^phase throughput: //')
    if [ "$exit_code" -ne 0 ] || [ -z "$summary" ] || ! [[ "$summary" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
      echo "run_core: ROUND_UNITS $units, $mode FAILED in ${seconds} s (exit $exit_code, summary '${summary:-none}', log $log)"
      results+=("ROUND_UNITS $units, $mode: FAIL in ${seconds} s, ${summary:-no summary}, ${throughput:-no throughput figure}")
      status=1
    else
      echo "run_core: ROUND_UNITS $units, $mode passed in ${seconds} s ($summary)"
      results+=("ROUND_UNITS $units, $mode: pass in ${seconds} s, $summary, $throughput")
    fi
  done
done

# Sum up
printf 'run_core: %s\n' "${results[@]}"
if [ "$status" -eq 0 ]; then
  echo "run_core: PASS"
else
  echo "run_core: FAIL"
fi
exit "$status"
