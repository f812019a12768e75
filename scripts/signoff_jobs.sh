#!/usr/bin/env bash
# Sign-off job count

set -uo pipefail

usage="usage: signoff_jobs.sh --peak-gb GB --margin FACTOR --threads N --releases N [--meminfo FILE] [--cores N]"
peak_gb=""
margin=""
threads=""
releases=""
meminfo=/proc/meminfo
cores=""

fail() {
  echo "signoff_jobs: $*" >&2
  exit 1
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || fail "$1 needs a value ($usage)"
  case $1 in
    --peak-gb) peak_gb=$2 ;;
    --margin) margin=$2 ;;
    --threads) threads=$2 ;;
    --releases) releases=$2 ;;
    --meminfo) meminfo=$2 ;;
    --cores) cores=$2 ;;
    *) fail "unknown option $1 ($usage)" ;;
  esac
  shift 2
done

# Check the arguments
number='^[0-9]+([.][0-9]+)?$'
count='^[1-9][0-9]*$'
[[ $peak_gb =~ $number ]] && awk -v x="$peak_gb" 'BEGIN { exit !(x > 0) }' \
  || fail "--peak-gb must be a positive number, not '$peak_gb'"
[[ $margin =~ $number ]] && awk -v x="$margin" 'BEGIN { exit !(x >= 1) }' \
  || fail "--margin must be a number of at least 1, not '$margin'"
[[ $threads =~ $count ]] || fail "--threads must be a positive whole number, not '$threads'"
[[ $releases =~ $count ]] || fail "--releases must be a positive whole number, not '$releases'"
if [ -z "$cores" ]; then
  cores=$(nproc) || fail "nproc failed"
fi
[[ $cores =~ $count ]] || fail "core count must be a positive whole number, not '$cores'"

# Read the memory available now
[ -r "$meminfo" ] || fail "cannot read $meminfo"
available_kb=$(awk '$1 == "MemAvailable:" && $3 == "kB" && $2 ~ /^[0-9]+$/ { print $2; found = 1; exit }
  END { exit !found }' "$meminfo") || fail "no MemAvailable line in kB in $meminfo"
[ "$available_kb" -gt 0 ] || fail "MemAvailable is 0 in $meminfo"

# Fit whole runs into memory and cores
memory_jobs=$(awk -v kb="$available_kb" -v peak="$peak_gb" -v margin="$margin" \
  'BEGIN { printf "%d", kb / 1048576 / (peak * margin) }')
core_jobs=$((cores / threads))
jobs=$memory_jobs
[ "$core_jobs" -lt "$jobs" ] && jobs=$core_jobs
[ "$releases" -lt "$jobs" ] && jobs=$releases
[ "$jobs" -ge 1 ] || jobs=1

awk -v kb="$available_kb" -v peak="$peak_gb" -v margin="$margin" -v memory_jobs="$memory_jobs" \
  'BEGIN { printf "signoff_jobs: %.1f GiB available fits %d runs of %.1f GiB x %.2f\n", kb / 1048576, memory_jobs, peak, margin }' >&2
echo "signoff_jobs: $cores cores fit $core_jobs runs of $threads threads, $releases releases, so $jobs at a time" >&2
if [ "$memory_jobs" -lt 1 ]; then
  echo "signoff_jobs: one run may not fit into the memory available, running one at a time" >&2
fi
echo "$jobs"
