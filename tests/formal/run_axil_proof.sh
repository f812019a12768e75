#!/usr/bin/env bash
# Proof of the AXI4-Lite port across the ready patch

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"

if [ "$#" -ne 3 ] || { [ "$1" != positive ] && [ "$1" != negative ]; }; then
  echo "usage: $0 positive|negative GOLDEN_RTL CANDIDATE_RTL" >&2
  exit 2
fi
set_name=$1
golden_rtl=$2
candidate_rtl=$3
work_root=build/formal_axil
unit=ime_axil_port

# Compare on cfg_clk from one edge with cfg_rst high
# Each comparison has its own budget, and the whole proof a wall time on
# top of it, so that a hang in synthesis fails as well.
export FORMAL_CLOCK=cfg_clk
export FORMAL_RESET=cfg_rst
export FORMAL_CORES=4
export FORMAL_BUDGET_S=${FORMAL_BUDGET_S:-120}
wall=${AXIL_PROOF_WALL_S:-240}

passed=0
failed=0
result() {
  echo "RESULT $1"
  case $1 in
    *" PASS "*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
}

# Check the two copies of the sources
for rtl in "$golden_rtl" "$candidate_rtl"; do
  for file in $unit.sv ime_clock_gate.sv; do
    if [ ! -s "$rtl/$file" ]; then
      echo "run_axil_proof: missing $rtl/$file"
      echo "0 passed, 1 failed"
      exit 1
    fi
  done
done

# Run one proof
# Arguments: name, expectation, and the change to the candidate's copy if
# any. A proof passes only on a proof, a negative copy only on a difference
# with a trace.
prove() {
  local name=$1 expect=$2
  shift 2
  local work_dir=$work_root/$name
  local candidate=$candidate_rtl/$unit.sv
  rm -rf "$work_dir"
  mkdir -p "$work_dir/src"

  echo "run_axil_proof: $name, expecting $expect"
  if [ "$#" -gt 0 ]; then
    candidate=$work_dir/src/$unit.sv
    if ! python3 tests/formal/mutate.py "$candidate_rtl/$unit.sv" "$candidate" --module "$unit" "$@" 2>&1; then
      result "$name FAIL (change not applied)"
      return
    fi
  fi
  printf '%s\n' "$golden_rtl/$unit.sv" "$golden_rtl/ime_clock_gate.sv" > "$work_dir/golden.f"
  printf '%s\n' "$candidate" "$candidate_rtl/ime_clock_gate.sv" > "$work_dir/candidate.f"

  local start=$SECONDS status=0
  timeout --kill-after=10 "$wall" bash tools/formal.sh "$work_dir/check" "$unit" \
    "$work_dir/golden.f" "$work_dir/candidate.f" > "$work_dir/run.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  grep '^formal: ' "$work_dir/run.log" | sed 's/^/  /'

  local outcome=error
  case $status in
    0) outcome=proved ;;
    1) outcome=differs ;;
    124 | 137) outcome="stopped after the wall time of $wall s" ;;
  esac
  if [ "$outcome" = "$expect" ]; then
    result "$name PASS ($outcome, ${seconds} s)"
  else
    result "$name FAIL ($outcome, expected $expect, ${seconds} s, log $work_dir/run.log)"
  fi
}

if [ "$set_name" = positive ]; then
  # Check that the port is all that the patch changes
  changes=$(diff -rq "$golden_rtl" "$candidate_rtl")
  if [ "$changes" != "Files $golden_rtl/$unit.sv and $candidate_rtl/$unit.sv differ" ]; then
    echo "run_axil_proof: the two copies must differ in $unit.sv alone, found:"
    echo "${changes:-no difference}" | sed 's/^/  /'
    result "axil_port FAIL (sources)"
  else
    prove axil_port proved
  fi
else
  # Raise arready while a read response waits
  prove arready_waiting differs --line 371 \
    --replace "axil_arready <= axil_rready && !cfg_rst_next;" "axil_arready <= !cfg_rst_next;"

  # Raise awready at the edge that takes the held write
  prove awready_taken differs --line 122 \
    --replace "axil_awready <= 1'b0;" "axil_awready <= !cfg_rst_next;"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
