#!/usr/bin/env bash
# Reset edge test

set -uo pipefail

usage() {
  echo "usage: $0 [--rtl DIR] [--rule record|check] [--version HEX] [--reset core|cfg|both|together|all] [--phases 1|2] [SEED]" >&2
  echo "  DIR: RTL folder to simulate, default build/eco/src/rtl (release 1.1, made by make eco-source)" >&2
  echo "  record: report what happens around the acting edge, releases 1.0 to 1.2 (default)" >&2
  echo "  check: hold the ports to release 1.3's reset rule (handshakes, ready levels, staging reads after cfg_rst_n)" >&2
  echo "  HEX: expected VERSION value, default 0x0001_0001" >&2
  echo "  both: each reset alone (default with record), together: both at one instant, all: the three (default with check)" >&2
  echo "  work folder: RESET_EDGE_WORK_DIR, default build/h_reset" >&2
  exit 2
}

repo=$(cd "$(dirname "$0")/../.." && pwd)

# Read the arguments
rtl_dir=
rule=record
version=0x0001_0001
reset=
phases=2
seed=1
while [ "$#" -gt 0 ]; do
  case "$1" in
    --rtl)
      [ "$#" -ge 2 ] || usage
      rtl_dir=$2
      shift 2
      ;;
    --rule)
      [ "$#" -ge 2 ] || usage
      rule=$2
      shift 2
      ;;
    --version)
      [ "$#" -ge 2 ] || usage
      version=$2
      shift 2
      ;;
    --reset)
      [ "$#" -ge 2 ] || usage
      reset=$2
      shift 2
      ;;
    --phases)
      [ "$#" -ge 2 ] || usage
      phases=$2
      shift 2
      ;;
    *)
      [[ "$1" =~ ^[0-9]+$ ]] || usage
      seed=$1
      shift
      ;;
  esac
done
case "$rule" in
  record) reset=${reset:-both} ;;
  check) reset=${reset:-all} ;;
  *) usage ;;
esac
case "$reset" in
  core | cfg | both | together | all) ;;
  *) usage ;;
esac
version_hex=${version#0x}
version_hex=${version_hex//_/}
[[ "$version_hex" =~ ^[0-9a-fA-F]{1,8}$ ]] || usage
[[ "$phases" =~ ^[12]$ ]] || usage

fail() {
  echo "run_reset_edge: $1"
  echo "run_reset_edge: FAIL"
  echo "0 passed, 1 failed"
  exit 1
}

cd "$repo"
work_dir=${RESET_EDGE_WORK_DIR:-$repo/build/h_reset}
mkdir -p "$work_dir"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
cell_models=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
kit_key_ram=$platform/verilog/fakeram_256x128.v

# Make release 1.1's sources unless a folder was named
if [ -z "$rtl_dir" ]; then
  echo "run_reset_edge: make eco-source"
  make --no-print-directory eco-source > "$work_dir/eco_source.log" 2>&1 \
    || { tail -n 20 "$work_dir/eco_source.log"; fail "make eco-source failed"; }
  rtl_dir=build/eco/src/rtl
fi
[ -f "$rtl_dir/ruhr_ime.sv" ] || fail "no ruhr_ime.sv in $rtl_dir"

# Correct the kit's key memory model
# The kit's model ORs a write into the old word, so a reload after the wipe
# would keep old bits. The copy replaces the word, as the macro does.
[ -f "$kit_key_ram" ] || fail "missing $kit_key_ram"
key_ram_model=$work_dir/fakeram_256x128.v
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit_key_ram" > "$key_ram_model"
grep -q 'mem\[addr_in\] <= wd_in;' "$key_ram_model" || fail "could not correct the write in $kit_key_ram"

# List the sources
sources=("$cell_models" "$key_ram_model" rtl/macros/*.sv "$rtl_dir"/*.sv tests/directed/reset_edge_tb.sv)
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "missing $source"
done
{
  printf '%s\n' "${sources[@]}"
  echo "+reset=$reset"
  echo "+phases=$phases"
  echo "+rule=$rule"
  echo "+version=$version_hex"
} > "$work_dir/files.f"

# Run the bench and show its progress
log=$work_dir/simulation.log
echo "run_reset_edge: simulator, RTL from $rtl_dir, rule $rule, VERSION 0x$version_hex, resets $reset, $phases phase(s), log $log"
start=$(date +%s)
timeout 3000 tools/unit_sim.sh simulator "$work_dir/files.f" reset_edge_tb "$seed" "$work_dir/sim" 2>&1 \
  | tee "$log" | grep --line-buffered -E '^(reset_edge|FAIL|summary)|^case .*: FAIL'
exit_code=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

# Read the closing line
closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ "$exit_code" -ne 0 ] || [ -z "$closing" ] || ! [[ "$closing" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
  echo "run_reset_edge: FAIL in ${seconds} s (exit $exit_code, '${closing:-no closing line}')"
  echo "${closing:-0 passed, 1 failed}"
  exit 1
fi
echo "run_reset_edge: PASS in ${seconds} s"
echo "$closing"
exit 0
