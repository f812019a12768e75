#!/usr/bin/env bash
# Continuous integration summary

set -uo pipefail

results=${1:-build/ci/results.tsv}
if [ ! -s "$results" ]; then
  echo "ci_summary: no results in $results"
  echo "ci: 0 passed, 1 failed"
  exit 1
fi

# Print one row per step
passed=0
failed=0
total_seconds=0
printf '%-22s %-6s %8s  %s\n' step result seconds note
while IFS=$'\t' read -r name result seconds note; do
  printf '%-22s %-6s %8s  %s\n' "$name" "$result" "$seconds" "$note"
  total_seconds=$((total_seconds + seconds))
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done < "$results"
echo "total ${total_seconds} s"

# Close on the plain count
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
