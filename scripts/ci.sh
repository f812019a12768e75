#!/usr/bin/env bash
# Continuous integration steps

set -uo pipefail
cd "$(dirname "$0")/.."

ci_dir=build/ci

# Give each sign-off step eight threads
# CI runs its steps one at a time, and release 1.9's two function checks run
# side by side in one step, so each may use eight of the cores.
export SIGNOFF_THREADS=${SIGNOFF_THREADS:-8}
results=$ci_dir/results.tsv
mkdir -p "$ci_dir"
: > "$results"

# List the steps with the step each needs
# CI keeps within its time by running the function checks of the current
# release, release 1.9, at 900 MHz and at two units, the derivative's flow
# through placement and early sign-off, and of release 1.6 the power-up reset
# check on a few seeds and the reset-edge check. The function checks of
# releases 1.0 to 1.8 and of release 1.9 at 1 GHz, the 1 GHz grade's placement
# and early sign-off, the reset-edge record and negative runs, the reset-edge
# checks and unit testbenches of the patched copies, the power-up reset check
# on every seed, the mutant and port proofs, and all of release 1.7 (its
# placement and early sign-off, the spare check and table) are in make
# signoff.
steps=(
  "model-test||make model-test"
  "vector-check||make vector-check"
  "flow||make place image"
  "power-sources|flow|make power-sources-check"
  "equivalence|flow|make equivalence"
  "early|flow|make early"
  "check-floorplan|flow|make check-floorplan"
  "pin-table|flow|make pin-table-check PIN_TABLE_LAYOUT=build/flow/6_place.def"
  "eco-source||make eco-source"
  "eco-unit-tests|eco-source|make eco-unit-tests"
  "edge-source||make edge-source"
  "edge-unit-tests|edge-source|make edge-unit-tests"
  "reset-edge|edge-source|make reset-edge"
  "host-read-function||make -j 2 --output-sync=target hr-function hrtu-function"
  "two-units-source||make tu-source"
  "two-units-flow|two-units-source|make tu-place"
  "two-units-early|two-units-flow|make tu-early"
  "two-units-power-sources|two-units-flow|make tu-power-sources-check"
  "two-units-check-floorplan|two-units-flow|make tu-check-floorplan"
  "two-units-pin-table|two-units-flow|make pin-table-check PIN_TABLE_LAYOUT=build/two_units/layout/6_place.def PIN_TABLE=pins/ruhr_ime_two_units_pin_table.csv PIN_TABLE_TARGET=tu-pin-table"
  "power-up-source||make pu-source"
  "power-up-reset|power-up-source|make power-up-reset-ci"
  "power-up-reset-edge|power-up-source|make pu-reset-edge"
)
# Run the core at one unit here; make signoff runs it at two units in the
# derivative's copy
for script in tests/unit/run_*.sh; do
  [ -e "$script" ] || continue
  name=$(basename "$script" .sh)
  options=""
  [ "$name" = run_core ] && options=" --units 1"
  steps+=("unit-${name#run_}||bash $script$options")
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
