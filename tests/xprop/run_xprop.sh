#!/usr/bin/env bash
# Four-state reset check of the RTL and netlists

set -uo pipefail

if [ "$#" -lt 3 ]; then
  echo "usage: $0 KEY_RAM_MODEL WORK_DIR RTL_DIR [NETLIST...]" >&2
  echo "0 passed, 1 failed"
  exit 1
fi

key_ram=$1
work_dir=$2
rtl_dir=$3
shift 3
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
passed=0
failed=0
mkdir -p "$work_dir"

fail() {
  echo "xprop: FAIL $1"
  failed=$((failed + 1))
}

# Run one design and read its verdict
run_design() {
  local name=$1
  local file_list=$2
  local log=$work_dir/$name.log
  local start=$SECONDS
  echo "xprop: $name"
  rm -f "$log"
  tools/dft_sim.sh sim "$file_list" xprop_tb "$log" "+design=$name" > /dev/null
  local status=$?
  touch "$log"
  grep '^xprop_tb:' "$log" | sed 's/^/  /'
  if [ "$status" -eq 0 ] && grep -q "^xprop_tb: pass $name," "$log"; then
    echo "xprop: pass $name in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    grep -v '^xprop_tb:' "$log" | tail -n 10 | sed 's/^/  /'
    fail "$name, status $status, log in $log"
  fi
}

# Check the inputs
missing=0
for path in "$key_ram" "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$@"; do
  if [ ! -f "$path" ]; then
    fail "missing $path"
    missing=1
  fi
done
if ! ls "$rtl_dir"/*.sv > /dev/null 2>&1; then
  fail "no RTL in $rtl_dir"
  missing=1
fi
if [ "$missing" -ne 0 ]; then
  echo "$passed passed, $failed failed"
  exit 1
fi

# RTL
{
  echo "-v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  echo "-v $key_ram"
  ls "$rtl_dir"/macros/*.sv "$rtl_dir"/*.sv
  echo tests/xprop/xprop_tb.sv
} > "$work_dir/rtl.f"
run_design rtl "$work_dir/rtl.f"

# Netlists with the kit's cell models
for netlist in "$@"; do
  name=$(basename "$netlist" .v)
  {
    for library in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
      echo "-v $kit/asap7sc7p5t_$library.v"
    done
    echo "-v $kit/empty.v"
    echo "-v $key_ram"
    echo "-v $rtl_dir/macros/fakeram7_64x256.sv"
    echo "-v $rtl_dir/macros/fakeram7_128x64.sv"
    echo "$netlist"
    echo tests/xprop/xprop_tb.sv
  } > "$work_dir/$name.f"
  run_design "$name" "$work_dir/$name.f"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
