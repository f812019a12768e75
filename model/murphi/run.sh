#!/bin/bash
# Ordering model runs

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
repo_dir=$(cd "$model_dir/../.." && pwd)
work_dir=${MODEL_WORK_DIR:-$repo_dir/build/model/murphi}
time_limit=300
threads=4
failures=0

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "run.sh: FAIL $tool is not installed"
    exit 1
  fi
done
mkdir -p "$work_dir" || exit 1
echo "run.sh: models in $model_dir, outputs in $work_dir"

# Build a model copy with optional constant overrides
build_model() {
  local source=$1 name=$2
  shift 2
  cp "$model_dir/$source.m" "$work_dir/$name.m" || return 1
  local change
  for change in "$@"; do
    local before=${change%%=*} after=${change#*=}
    if ! grep -q "^  $before;" "$work_dir/$name.m"; then
      echo "run.sh: FAIL $name cannot set '$after', no line '$before' in $source.m"
      return 1
    fi
    sed -i "s/^  $before;/  $after;/" "$work_dir/$name.m"
  done
  rumur --threads "$threads" "$work_dir/$name.m" -o "$work_dir/$name.c" >"$work_dir/$name.rumur.log" 2>&1 \
    || { echo "run.sh: FAIL $name does not translate, see $name.rumur.log"; return 1; }
  cc -O2 -mcx16 -o "$work_dir/$name" "$work_dir/$name.c" -lpthread >"$work_dir/$name.cc.log" 2>&1 \
    || { echo "run.sh: FAIL $name does not compile, see $name.cc.log"; return 1; }
}

# Run a verifier and keep its log
run_model() {
  local name=$1
  local start=$SECONDS
  timeout "$time_limit" "$work_dir/$name" >"$work_dir/$name.log" 2>&1
  local status=$?
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$work_dir/$name.log" | tail -1)
  echo "run.sh:   $name exit $status after $((SECONDS - start)) s, ${states:-no state count}"
  return $status
}

# Every model must pass as written
check_pass() {
  local source=$1 name=$2
  shift 2
  echo "run.sh: checking $name"
  build_model "$source" "$name" "$@" || { failures=$((failures + 1)); return; }
  if run_model "$name" && grep -q "No error found" "$work_dir/$name.log"; then
    echo "run.sh: PASS $name"
  else
    echo "run.sh: FAIL $name, see $work_dir/$name.log"
    failures=$((failures + 1))
  fi
}

# Each rule turned off must give its counterexample
check_fail() {
  local source=$1 name=$2 expected=$3
  shift 3
  echo "run.sh: checking that $name finds '$expected'"
  build_model "$source" "$name" "$@" || { failures=$((failures + 1)); return; }
  run_model "$name"
  local status=$?
  if [ "$status" -eq 1 ] && grep -q "$expected" "$work_dir/$name.log"; then
    echo "run.sh: PASS $name fails as it must"
  else
    echo "run.sh: FAIL $name did not report '$expected', see $work_dir/$name.log"
    failures=$((failures + 1))
  fi
}

check_pass messages messages
check_pass pipeline pipeline

# One more request, about two minutes
check_pass messages messages_four_requests \
  "REQUESTS: 3=REQUESTS: 4" "MEDIA_ENTRIES: 6=MEDIA_ENTRIES: 8"
check_pass pipeline pipeline_four_requests \
  "REQUESTS: 3=REQUESTS: 4" "MEDIA_ENTRIES: 4=MEDIA_ENTRIES: 6"

check_fail messages messages_no_read_wait "write reached media before an older read" \
  "WRITE_WAITS_FOR_READ: true=WRITE_WAITS_FOR_READ: false"
check_fail messages messages_wait_on_younger "deadlock" \
  "WAIT_ON_OLDER_ONLY: true=WAIT_ON_OLDER_ONLY: false"
check_fail messages messages_few_tags "deadlock" \
  "TAGS: 3=TAGS: 2"
check_fail pipeline pipeline_no_read_wait "write reached media before an older read" \
  "WRITE_WAITS_FOR_READ: true=WRITE_WAITS_FOR_READ: false"
check_fail pipeline pipeline_no_capture_bypass "deadlock" \
  "CAPTURE_BYPASS: true=CAPTURE_BYPASS: false"

if [ "$failures" -ne 0 ]; then
  echo "run.sh: FAIL $failures check(s) failed"
  exit 1
fi
echo "run.sh: PASS all model checks"
