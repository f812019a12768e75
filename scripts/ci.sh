#!/usr/bin/env bash
# Continuous integration steps

set -uo pipefail
cd "$(dirname "$0")/.."

ci_dir=build/ci
results=$ci_dir/results.tsv
mkdir -p "$ci_dir"
: > "$results"

# List the steps with the step each needs
# Release 1.1's function checks left CI for release 1.3's, to keep CI within
# its time; they run in make signoff, in release 1.1's sign-off run.
steps=(
  "model-test||make model-test"
  "vector-check||make vector-check"
  "function||make function"
  "flow||make place image"
  "power-sources|flow|make power-sources-check"
  "equivalence|flow|make equivalence"
  "early|flow|make early"
  "check-floorplan|flow|make check-floorplan"
  "pin-table|flow|make pin-table-check PIN_TABLE_LAYOUT=build/flow/6_place.def"
  "eco-source||make eco-source"
  "eco-unit-tests|eco-source|make eco-unit-tests"
  "reset-edge-eco|eco-source|make reset-edge-eco"
  "edge-source||make edge-source"
  "edge-function|edge-source|make edge-function"
  "edge-unit-tests|edge-source|make edge-unit-tests"
  "reset-edge|edge-source|make reset-edge"
  "reset-edge-negative|eco-source|make reset-edge-negative"
)
for script in tests/unit/run_*.sh; do
  [ -e "$script" ] || continue
  name=$(basename "$script" .sh)
  steps+=("unit-${name#run_}||bash $script")
done

declare -A outcome

# Run each step with its log
for step in "${steps[@]}"; do
  IFS='|' read -r name needs command <<< "$step"
  log=$ci_dir/$name.log
  if [ -n "$needs" ] && [ "${outcome[$needs]:-}" != pass ]; then
    echo "ci: $name not run, since $needs did not pass"
    printf '%s\tfail\t0\tnot run, %s did not pass\n' "$name" "$needs" >> "$results"
    outcome[$name]=fail
    continue
  fi
  echo "ci: $name started ($command)"
  start=$(date +%s)
  bash -c "$command" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  if [ "$status" -eq 0 ]; then
    outcome[$name]=pass
    echo "ci: $name passed in ${seconds} s"
    printf '%s\tpass\t%s\t%s\n' "$name" "$seconds" "$log" >> "$results"
  else
    outcome[$name]=fail
    tail -n 15 "$log" | sed 's/^/  | /'
    echo "ci: $name FAILED in ${seconds} s (exit $status, log $log)"
    printf '%s\tfail\t%s\texit %s, log %s\n' "$name" "$seconds" "$status" "$log" >> "$results"
  fi
done

bash scripts/ci_summary.sh "$results"
