#!/usr/bin/env bash
# Proofs of the surviving mutants

set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
set_name=${1:-}
work_root=$repo/build/formal
cd "$repo"
export FORMAL_CORES=4

if [ "$set_name" != positive ] && [ "$set_name" != negative ]; then
  echo "usage: $0 positive|negative" >&2
  exit 2
fi

enc_sources="rtl/ime_aes_tower_inverse.sv rtl/ime_aes_sbox.sv rtl/ime_aes_mix_columns.sv rtl/ime_clock_gate.sv tests/formal/enc_unit_view.sv"
return_sources="rtl/ime_alpha_step.sv rtl/ime_clock_gate.sv"

# Run one proof
# Arguments: name, top, changed unit, expectation, mutation options.
# A positive proof passes only on a proof, a negative one only on a
# difference with a trace.
passed=0
failed=0
prove() {
  local name=$1 top=$2 unit=$3 expect=$4
  shift 4
  local work_dir=$work_root/$name
  local others=$enc_sources
  [ "$unit" = ime_read_return ] && others=$return_sources
  rm -rf "$work_dir"
  mkdir -p "$work_dir/src"

  echo "run_proofs: $name, $top, expecting $expect"
  if ! python3 tests/formal/mutate.py "rtl/$unit.sv" "$work_dir/src/$unit.sv" --module "$unit" "$@"; then
    echo "RESULT $name FAIL (mutation not applied)"
    failed=$((failed + 1))
    return
  fi
  for file in $others; do
    [ -f "$file" ] || { echo "RESULT $name FAIL (missing $file)"; failed=$((failed + 1)); return; }
  done
  printf '%s\n' "rtl/$unit.sv" $others > "$work_dir/golden.f"
  printf '%s\n' "$work_dir/src/$unit.sv" $others > "$work_dir/candidate.f"

  local start=$SECONDS status=0
  bash tools/formal.sh "$work_dir/check" "$top" "$work_dir/golden.f" "$work_dir/candidate.f" > "$work_dir/run.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  grep '^formal: ' "$work_dir/run.log" | sed 's/^/  /'

  local outcome=error
  [ "$status" -eq 0 ] && outcome=proved
  [ "$status" -eq 1 ] && outcome=differs
  if { [ "$expect" = proved ] && [ "$outcome" = proved ]; } || { [ "$expect" = differs ] && [ "$outcome" = differs ]; }; then
    echo "RESULT $name PASS ($outcome, ${seconds} s)"
    passed=$((passed + 1))
  else
    echo "RESULT $name FAIL ($outcome, expected $expect, ${seconds} s, log build/formal/$name/run.log)"
    failed=$((failed + 1))
  fi
}

if [ "$set_name" = positive ]; then
  # Release 1.5 mutant 13 and release 1.0 mutant 11
  prove enc_round_tag enc_unit_view ime_aes_enc_unit proved \
    --line 156 --invert-register round_tag:2

  # Release 1.0 mutant 21
  prove return_last_load ime_read_return ime_read_return proved \
    --line 218 --operand loaded_next:1:stuck1 --context "loaded_next == 4'b1111"
else
  # Invert the tag where it reaches done_tag once
  prove enc_done_tag enc_unit_view ime_aes_enc_unit differs \
    --invert-register done_tag:2
  prove enc_load_tag enc_unit_view ime_aes_enc_unit differs \
    --operand load_tag:2:invert --context "load_valid ? load_tag : half_tag"

  # Read the tag of mutant 13 without done_valid
  prove enc_round_tag_raw enc_unit_raw ime_aes_enc_unit differs \
    --line 156 --invert-register round_tag:2

  # End the line without block 2
  prove return_block_two ime_read_return ime_read_return differs \
    --operand loaded_next:2:stuck1 --context "loaded_next == 4'b1111"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
