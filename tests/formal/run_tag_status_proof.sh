#!/usr/bin/env bash
# Proof of the AXI4-Lite port across the status patch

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
work_root=build/formal_tag_status
unit=ime_axil_port
view=tests/formal/axil_status_view.sv
view_top=axil_status_view
expected_top=axil_status_expected

# Compare on cfg_clk from one edge with cfg_rst high
export FORMAL_CLOCK=cfg_clk
export FORMAL_RESET=cfg_rst
export FORMAL_CORES=4
export FORMAL_BUDGET_S=${FORMAL_BUDGET_S:-120}
wall=${TAG_STATUS_PROOF_WALL_S:-240}

passed=0
failed=0
result() {
  echo "RESULT $1"
  case $1 in
    *" PASS "*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
}

# Check both copies of the sources and the view
missing=0
for file in "$golden_rtl/$unit.sv" "$golden_rtl/ime_clock_gate.sv" \
  "$candidate_rtl/$unit.sv" "$candidate_rtl/ime_clock_gate.sv" "$view"; do
  if [ ! -s "$file" ]; then
    echo "run_tag_status_proof: missing $file"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

# Run one comparison
# Arguments: name, top, expectation, and the change to the candidate's
# copy if any. A proof passes only on a proof, a changed copy only on a
# difference with a trace.
prove() {
  local name=$1 top=$2 expect=$3
  shift 3
  local work_dir=$work_root/$name
  local candidate=$candidate_rtl/$unit.sv
  local golden_extra=() candidate_extra=()
  rm -rf "$work_dir"
  mkdir -p "$work_dir/src"

  echo "run_tag_status_proof: $name, $top, expecting $expect"
  if [ "$#" -gt 0 ]; then
    candidate=$work_dir/src/changed.sv
    if ! python3 tests/formal/mutate.py "$candidate_rtl/$unit.sv" "$candidate" --module "$unit" "$@" 2>&1; then
      result "$name FAIL (change not applied)"
      return
    fi
  fi

  # Pick the view of each side
  # The expected values are built around release 1.6 alone, so release
  # 1.8's port is renamed to the same top and compared as it stands.
  case $top in
    "$view_top")
      golden_extra=("$view")
      candidate_extra=("$view")
      ;;
    "$expected_top")
      golden_extra=("$view")
      if ! python3 tests/formal/mutate.py "$candidate" "$work_dir/src/$unit.sv" --module "$unit" \
        --replace "module $unit #(" "module $expected_top #(" 2>&1; then
        result "$name FAIL (port not renamed)"
        return
      fi
      candidate=$work_dir/src/$unit.sv
      ;;
  esac
  printf '%s\n' "$golden_rtl/$unit.sv" "$golden_rtl/ime_clock_gate.sv" "${golden_extra[@]}" > "$work_dir/golden.f"
  printf '%s\n' "$candidate" "$candidate_rtl/ime_clock_gate.sv" "${candidate_extra[@]}" > "$work_dir/candidate.f"

  local start=$SECONDS status=0
  timeout --kill-after=10 "$wall" bash tools/formal.sh "$work_dir/check" "$top" \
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
    echo "run_tag_status_proof: the two copies must differ in $unit.sv alone, found:"
    echo "${changes:-no difference}" | sed 's/^/  /'
    result "tag_status_port FAIL (sources)"
  else
    prove tag_status_port "$view_top" proved
    prove tag_status_values "$expected_top" proved
  fi
else
  # Compare the unchanged copies without the view
  prove unmasked "$unit" differs

  # Set STATUS bit 5 from the counter as well
  prove status_bit_five "$view_top" differs --line 303 \
    --replace "{27'd0, unknown_tag_count != 16'd0," "{26'd0, unknown_tag_count != 16'd0, unknown_tag_count != 16'd0,"

  # Change bit 3 of VERSION as well
  prove version_bit_three "$view_top" differs --line 53 \
    --replace "32'h0001_0004" "32'h0001_000c"

  # Answer a STATUS read with a slave error
  prove status_rresp "$view_top" differs --line 364 \
    --replace "read_slave_error <= 1'b0;" "read_slave_error <= (read_word == WORD_STATUS);"

  # Change bits that are masked on the other word only
  prove status_bit_zero "$view_top" differs --line 303 \
    --replace "core_ready};" "!core_ready};"
  prove version_bit_four "$view_top" differs --line 53 \
    --replace "32'h0001_0004" "32'h0001_0014"

  # Set bit 4 of another word from the counter
  prove features_bit_four "$view_top" differs --line 304 \
    --replace "read_value = FEATURES;" "read_value = FEATURES | {27'd0, unknown_tag_count != 16'd0, 4'd0};"

  # Leave bit 4 of the read data set by cfg_rst
  prove reset_bit_four "$view_top" differs --line 354 \
    --replace "axil_rdata <= 32'd0;" "axil_rdata <= 32'h0000_0010;"

  # Change masked bits alone, which the expected values must catch
  prove values_status_counter "$expected_top" differs --line 303 \
    --replace "{27'd0, unknown_tag_count != 16'd0," "{27'd0, invalid_slot_count != 16'd0,"
  prove values_version "$expected_top" differs --line 53 \
    --replace "32'h0001_0004" "32'h0001_0007"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
